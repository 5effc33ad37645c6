Top on the 53% bank, and the port's skid buffers under pointers
=================================================================

This record covers the top's first placement on the bank whose core is
sized for 53% of its placed design (bank-final-w), an RTL change in the
port that the sign-off slack report of top-final-v6 called for, and the
placements that judged it. The figures of each run are in
``runs/runs.csv`` under the run's name. Placement slack is the flow's,
with ideal clocks and estimated parasitics, so it is an estimate; each
endpoint list below comes from a probe session on the placed database
(``find_timing_paths``, one path an endpoint, the flow's constraints).

The top on the 53% bank, RTL unchanged
--------------------------------------

``make top-place NUM_CORES=8`` on the floorplan of top-floorplan-v7 (RTL
``35837d5``, bank-final-w's ideal-clock views) took 52 minutes
(top-place-v7). From ``3_place_summary.txt``::

   worst_setup_slack_ps -61.9
   total_negative_slack_ps -14707.2
   worst_hold_slack_ps -101.1
   cells 52008
   cell_area_um2 9552.6
   utilization_pct 67.84

The v6 placement on the 53.72% bank had read -67.5 ps and -13.6 ns. Of
the 678 endpoints under zero in the probe, 153 are the ports' write
select copies (-56.5 ps), 122 bank 0's write data inputs from the
broadcast data registers (-53.0 ps), and the rest spread over some 30
register groups of the scoreboard, broadcast and ports.

Why the port changed
--------------------

In sign-off's setup report on top-final-v6 (top-signoff-v6-timing, SS,
``func``), the worst path runs from a released count
(``u_scoreboard.entry[26].core[3].released_q[4]``) through the
released-count lookup (0.79 to 0.99 ns), the carry-save compare of the
write check (to 1.18 ns) and the send decision (1.22 ns), and then
through eight buffers of the decision's fanout to the load enables of the
write head's registers (1.22 to 1.59 ns): some 330 ps of the path is that
fanout. Of the 621 endpoints that miss setup there, 348 in the probe of
the tree's database are the write select copies, and the read heads,
second entries and the input paths from ``c<k>_wr_valid`` end behind the
same load enables.

Each skid buffer now holds its two requests in two entries, the head
being the entry under an out pointer, and an entry is written from the
inputs whenever the buffer has room, as the write data already was since
``1d1f622`` (*Camogli-MFS specification*, sections Port and RTL freeze).
The send decision moves only the pointers. Cycle timing and the
interface are unchanged. Three steps:

* ``c52db8c``: the entries and pointers. Placement (top-place-v8a, 12
  threads with another run beside it): -73.2 ps, -6.9 ns, 316 endpoints
  under zero; the write and read selects are gone from the list. The
  worst path starts at the write out pointer, which synthesis had merged
  into the first reader's select copy, so one register drove the head's
  fields, the 128-bit data select and a lookup select, and runs through
  the head's bank and the send decision into the broadcast address
  (``u_broadcast.req_addr``, 40 endpoints, -73.2 ps).
* ``8c747d1``: own, kept copies of the out pointers for the head's
  fields, the write data and the read head's select. Placement
  (top-place-v8b): -73.4 ps, -10.1 ns, 430 endpoints. The worst path now
  starts at a reader's pointer copy, whose 64 multiplexer selects lie in
  front of the released-count lookup, and again ends at the broadcast
  address (-73.4 ps); and 160 endpoints are the write entries' select
  copies behind the inputs ``c2_wr_column`` and ``c3_wr_column``
  (-47.7 ps), each input bit decoding into 256 select bits of two
  entries and four copies.
* the third step: each entry holds its slot and column one-hot (12 bits
  in place of 32), and the head's entry select is their AND behind the
  pointer's select, so a pointer copy drives 12 multiplexers and an input
  bit 96 loads.

Sign-off's design, bench, coverage and mutant checks pass at the top on
each step: on ``c52db8c`` 483 of 483 lines, 173 of 173 branches, 30 of 30
and 20 of 20 mutants (top-function-e); on ``8c747d1`` 495 of 495 lines,
179 of 179 branches, 30 of 30 and 20 of 20 mutants (top-function-f); 4.00
accesses per cycle and read latency 8 on both. The new assertions (the
pointers stand as far apart as the buffer's count, and every pointer copy
equals its pointer) were each seen to fail in the bench on an RTL copy
with a wrong pointer update (scratch copies, not committed). The
four-state simulation passes on ``c52db8c``'s synthesized top netlist (6
passed, 0 failed).

The third step at placement
---------------------------

``make top-place NUM_CORES=12`` at ``56f1519``'s RTL (synthesis to
placement in 46 minutes, sign-off's function checks beside it;
top-place-v8c). From ``3_place_summary.txt``::

   worst_setup_slack_ps -46.4
   total_negative_slack_ps -3859.0
   worst_hold_slack_ps -100.9
   cells 55222
   cell_area_um2 9837.2
   utilization_pct 68.00
   vt_SL_pct 15.5

Against the unchanged RTL on the same bank and floorplan
(top-place-v7): worst setup -61.9 to -46.4 ps, total negative slack
-14.7 to -3.9 ns, for 2.9% more cell area (9,552.6 to 9,837.2 um2) and
3,214 more cells; synthesis gives 10,184 flip-flops where the unchanged
RTL gave 10,416 (the write selects' 32-bit copies are now 12 bits an
entry), and 63,229 um2 in all against 62,984. Hold before the tree is
the same (-101 ps at input ports, which the tree stage repairs). The
probe's endpoint list was not taken on this placement, since the tree
stage was started on it at once at 14 threads.

Sign-off's design, bench, coverage and mutant checks pass on
``56f1519``: 496 of 496 lines, 179 of 179 branches, 30 of 30 and 20 of
20 mutants, 4.00 accesses per cycle, read latency 8 (top-function-g).

The tree on the new RTL
-----------------------

``make top-cts NUM_CORES=14`` on top-place-v8c (scan stitching and the
tree stage in 21 minutes; v6's tree stage took 2 h 34 min, nearly all of
it in setup repair; top-cts-v8c). The stage's setup repair ended at
-54.3 ps on 309 endpoints, the worst into ``u_broadcast.req_addr``. From
``4_cts_summary.txt``::

   worst_setup_slack_slow_ps -55.0
   worst_hold_slack_slow_ps 21.5
   worst_hold_slack_fast_ps 9.0
   total_negative_slack_ps -4179.3
   mean_clock_arrival_slow_ps 656.5
   cells 61798
   clock_buffers 1680
   hold_buffers 2637

v6's tree stage had read -63.9 ps and -24.3 ns.

``make top-grt NUM_CORES=12`` on it took 25 minutes (v6: 2 h 06 min at
10 threads) and routed without overflow or congestion marker
(top-grt-v8c): -61.9 ps setup at SS and -2.9 ns in all, +14.6 ps hold at
SS and +10.4 ps at FF (v6 at global route: -77.0 ps and -23.4 ns). Its
worst endpoints are the broadcast address and valid registers behind the
send decision (``u_broadcast.req_addr[23]``, -61.9 ps). Detailed route on it
(``make top-route NUM_CORES=14``, about 65 minutes, 29.0 GB at its peak;
top-route-v8c) ends with 2 router violations, where v6's ended with none;
the ECO stage's route, the final stage and sign-off follow. Whether the gain holds after extraction is not known
yet; top-final-v6 had read -67.5 ps at placement and -58.1 ps at
sign-off.
