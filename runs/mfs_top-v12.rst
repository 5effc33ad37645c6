Row progress without hangs, the reset path in one cycle, and the sensor's earliest output
=======================================================================================

This record covers one change of the RTL, the top's constraints and the
sensor's views, and the new layout of both levels that it needed: three
sequences in which cores that keep every rule stopped the store for good,
a reset path to the ready outputs that no check bounded to the cycle, and
a sensor hold check that could not fail. The machine was new, so the bank
was rebuilt as well. The figures of each run are in ``runs/runs.csv``
under the run's name. Slack before routing is the flow's, with estimated
parasitics, so it is an estimate.

The three hangs
---------------

The bench gained one run for each sequence (``commit_other_slot``,
``commit_out_of_order`` and ``release_full_queue``), driven at the cycles
of the sequences and failing with what is stuck after 200 cycles without
progress. On the RTL before the change (``ff60d9a``) each fails, at
``QUEUE_DEPTH`` 6 and 2 alike (hang-runs-old)::

   BENCH ERROR cycle 249 (table cycle 224): commit_other_slot: c3_rd pair 300 tag 2 slot 0 column 0 row 0 (transferred in table cycle 23) has not returned after 200 more cycles
   BENCH ERROR cycle 266 (table cycle 241): commit_out_of_order: c2_rd pair 20 tag 2 slot 0 column 1 row 0 (transferred in table cycle 41) has not returned after 200 more cycles
   BENCH ERROR cycle 250 (table cycle 225): release_full_queue: c0_msg release slot 1 column 0 row 0, offered from table cycle 25, has not transferred after 200 more cycles (c0_msg_ready 0)

Causes, in ``mfs_scoreboard``: a commit's snapshot counted every write of
its core accepted before it, from its transfer on ``c<k>_wr_``, including
a write still waiting in the port for a release; only the head of a
core's commit queue could complete; and a full queue held the message
channel's ``ready`` low for every message type.

Fix (``e1a0f47``): the write counts start when a write leaves the port,
and an arriving commit also waits for the writes of its own row still in
the skid buffer, each of which joins its bank's count when it is sent.
Every queue entry keeps its own committed count and its compares in
registers and completes on its own. The port samples a waiting release in
every cycle and applies it, and a write dropped by a clear leaves its
buffer at once. In the same change each ``c<k>_ret_valid`` takes the
reset from its core's own inverter (see The reset path).

The protocol models after the change found two more ways to stop the
store (``make model``, run model-m): a release applied as it waits still
held the channel, so a second release behind it could wait for commits
that waited for it, and a clear could wait behind a full queue. The port
(``1d53ac7``) now raises ``ready`` for one cycle after it sees a message
other than a commit waiting, and since the core holds the fields, that
message transfers then; only a commit waits for room. Those two cases are
breaks of the message model now, which fail as listed in *Camogli-MFS
protocol models*. The models' remaining limit runs are in-order channels
of two cores that wait on each other's held-back rows, and a release held
across a clear of its slot. No finite design removes the first, so the
interface states both as rules for the cores.

Sign-off's mutant check on the changed RTL first caught 28 of 30 mutants
and 18 of 20 control mutants. The bench gained checks for each survivor
(a commit queue entry's bank count, a reader's released-count select, a
commit that reloads its count on every send, a queue entry's count bit,
and ready for a waiting message), and then caught all (top-mutants-d).

The reset path
--------------

With the constraints before the change, the bound of 1,886 ps from
``rst_n`` reached two endpoints only, the synchronizer's own pins, since
OpenSTA leaves out the set and clear arcs of a register unless they are
enabled. The paths from ``rst_n`` through the synchronizer to the ready
and ``c<k>_ret_valid`` outputs were not timed at all. Both modes now
enable those arcs, bound only the paths to registers by the two periods,
and leave each output path to the one-cycle check against its output
delay (444 ps for cores 2 and 3 and 534 ps for cores 0 and 1 in ``func``,
with ``rst_n``'s input delay of 1 ps, the least that sign-off's sdc check
takes). ``rst_n`` moved from the north edge to the south edge between the
pins of cores 2 and 3. ``c<k>_ret_valid`` took the reset from the
synchronizer's fanout to some 2,000 registers, three buffers deep, so it
now takes it from the core's own inverter, as the ready outputs do.

The sensor's earliest output
----------------------------

OpenSTA ignores ``retaining_rise`` and ``retaining_fall`` and merges a
second arc whose edges repeat another's, so each output of the sensor's
three Liberty views gained two arcs of 0 ps from ``clk`` (one rising, one
falling) beside the arc of 4 ns. In a timing session on the synthesized
spine, hold at ``u_sideband.sb_valid`` went from 3,626.5 ps of arrival to
26.5 ps (+4.5 ps of slack), and setup kept its 4,428.9 ps of arrival.

The bank
--------

``make bank-final NUM_CORES=4`` from an empty build folder (bank-final-y,
2 h 04 min, the ECO route in two starts) gave the figures of bank-final-x
to the digit, and a whole sign-off run on it with the bench's new runs
(bank-signoff-p, 41 minutes, ``--record``) reads SIGNOFF PASS with 27
checks passed and leaves ``runs/signoff.csv`` unchanged.

The top's layout v12
--------------------

``make top-place NUM_CORES=12`` from synthesis on bank-final-y's views
(51 min; top-place-v12) gave -87.4 ps of setup in the flow's estimate,
where a scratch placement of the first version of the change on the
bank's placed views had given -30.6 ps (top-place-try) and top-place-v9,
on the RTL before the change, -46.4 ps. The worst paths are those of v9:
the write check into the send decision and the broadcast valid registers,
now joined by the commit queue entries' flags. The reset paths to the
outputs met at placement (``c1_ret_valid`` +4.0 ps, ``c0_wr_ready``
+45.4 ps)::

   Endpoint: c0_wr_ready (output port clocked by clk)
      81.5   82.5 v rst_n (in)
      89.8  172.2 ^ u_reset_sync.u_second/QN (DFFASRHQNx1_ASAP7_75t_SL)
      81.3  430.7 v core[0].u_ready_reset/Y (INVx2_ASAP7_75t_R)
      51.5  482.2 v _85652_/Y (AND2x2_ASAP7_75t_SL)
             535.0   data required time
              45.4   slack (MET)

The tree stage (17 min; top-cts-v12) ended at -76.5 ps with hold met at
both corners, and the global route (30 min; top-grt-v12) at -91.5 ps with
no overflow. That is 30 ps worse than top-grt-v10; for lack of time for
another placement, detailed routing went ahead on it, and the ECO stage's
useful skew is left to take the misses in. The detailed route took
50 minutes at a peak of 31.8 GB and ended with 0 violations
(top-route-v12). The picture ``runs/mfs_top-route-v12.png`` is written from
the routed database by ``save_image``, as the final stage writes its own.

The ECO stage on v12
--------------------

On the extracted routed layout the stage read -103.7 ps of setup at SS and
9.06 ns of negative slack in all (``logs/5_1_eco.log``)::

   eco: before setup -103.7 ps (SS) 162.0 ps (FF), hold 16.7 ps (SS) -24.0 ps (FF), TNS -9061.8 ps
   eco: 157 registers clocked later through 279 buffers, 14 of them on port paths
   eco: after useful skew setup -103.7 ps (SS) 162.0 ps (FF), hold -23.9 ps (SS) -24.0 ps (FF), TNS -5364.7 ps

Useful skew took the total down but not the worst endpoint, the broadcast
valid register of core 0 for bank 2 behind the send decision, whose
launched paths to the bank left no room in the stage's estimate. Sizing then ended at -72.8 ps on
127 endpoints, and hold repair at +10.0 ps with 303 buffers.

The ECO route of the 2,534 changed nets, with every other wire kept,
stopped twice with DRT-1231 (a pin without an access point) in its third
pass, at pins of return-entry payload registers of the spine
(``u_return.bank[0].core[0].entry[0].payload_q[113]``, then
``u_return.bank[1].core[2].entry[0].payload_q[60]/SI``) that the repair
had not touched, each start some 35 minutes. The stage now destroys every
signal wire of the repaired layout and routes all nets again along their
global-route guides, with placement, guides and the clock tree as
repaired (``flow/scripts/top_eco_route.tcl``, ``1cb5582``). ``make
top-final NUM_CORES=12`` reran the ECO route alone from the saved repaired
database (top-eco-v12b): one start, 59 minutes in the router at a peak of
30.5 GB, 0 violations after the fifth pass (19,638, 2,582, 1,699, then 1
and 0). On the layout as extracted after it::

   eco: after setup -85.2 ps (SS) 161.2 ps (FF), hold 15.6 ps (SS) 3.7 ps (FF), TNS -3307.2 ps
   eco: 62617 more nets routed again from their guides

Rerouting every net cost 12 ps of setup against the repair's estimate
(-72.8 ps) and 6 ps of hold at FF against its 10 ps margin. The final
stage (8 minutes; top-final-v12) and the views (3 minutes) followed: 63,712
cells, 10,636.8 um2 of cells. The picture ``runs/mfs_top-final-v12.png``
is the final stage's.

Sign-off on v12
---------------

A whole sign-off run on top-final-v12 (top-signoff-v12, ``signoff run
signoff/mfs_top.toml -j 8 --record``, 82 minutes) reads::

   OPEN  slack        34 of 36 items passed, 2682 s
   OPEN  ir           1 of 3 items passed, 4369 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL mfs_top (not signed off): 26 passed; failed: levels; open: ir, slack; ...

DRC, LVS, routing, clocks (port skew 36.8 ps against 47.15 ps at SS),
electrical, crossings, the function checks on RTL and netlist, mutants
and equivalence pass. The levels check fails because the bank's report
predates the port change at ``1d53ac7``, which is among its recorded
inputs; the bank's layout does not contain the port. The slack check
fails in ``func`` at SS only:

.. list-table::
   :header-rows: 1

   * - item
     - top-final-v11 (RTL ``56f1519``)
     - top-final-v12 (RTL ``1d53ac7``)
   * - setup, ``func``, SS
     - -25.7 ps, 15 endpoints, 70.6 ps in all
     - -85.2 ps, 141 of 23,140 endpoints, 3.199 ns in all
   * - output setup, ``func``, SS
     - met
     - -13.7 ps, ``rst_n`` to ``c2_rd_ready``, 4 of 571 endpoints
   * - hold, FF
     - +4.2 ps
     - +3.7 ps (``u_broadcast.core[2].data_q[81]`` into bank 3)
   * - setup and hold, ``shift``
     - met
     - met (+250.5 ps, +3.7 ps)

The worst path runs from a port's write column copy through the
released-count lookup and the write check into the send decision and
``u_broadcast.core[0].bank[2].valid_q``. It starts at 703.6 ps of clock
latency and ends at a register clocked at 618.1 ps, 85 ps earlier, so the
tree takes as much from it as it misses by. The ECO stage left that
register at its clock (see Room for useful skew on v12). The four output misses are reset paths from ``rst_n`` to ready outputs
of core 2; at placement the reset paths to the outputs met, the worst at
+4.0 ps (``c1_ret_valid``).

The ir check's ``tool:`` row was tried again and reads what it read on v10
and v11, 2.13% (VDD) and 2.53% (VSS), each at a bank's centre. ``make
ir-spread`` on the power table of this run, with each bank's current fed
along its straps, reads 0.77% (VDD), 1.13% (VSS) and 0.05%
(``VDD_SENSOR``) and passes (top-ir-spread-v12).

Flat timing, scan shift and four-state
--------------------------------------

``make flat-timing NUM_CORES=3`` now counts the port budgets from the
reference pin that the top alone gives (an openroad session of the top
with the bank's views picks it, as sign-off does), where it counted them
from the mean arrival of every register, the banks' included, 19 ps later
at SS. It also fails when ``check_setup`` lists anything (top-flat-v12)::

   flat: func slow clk reference core[2].u_port.write_data_q[139]$_DFFE_PP_/CLK at 688.8 ps (top alone 688.8 ps)
   flat: func slow setup -85.2 ps hold 16.8 ps
   flat: func fast setup 163.7 ps hold 0.7 ps
   flat: shift slow check_setup: Warning: There are 19616 unconstrained endpoints.

Flat ``func`` reads sign-off's worst setup path and its worst input path
(-30.3 ps at ``c2_ret_ready``) to the digit; hold is met at FF (+0.7 ps,
where sign-off with the banks as views reads +3.7 ps). In ``shift`` the flat sessions leave 19,616 endpoints
untimed: OpenSTA passes no rising edge through a clock gate whose SE is
held at 1, so the registers behind the spine's and the banks' clock gates
and the chains through them have no clock there. The sessions of v10 and
v11 reported that as a pass. Sign-off times those registers in ``shift``
and meets setup and hold. The reference-pin check was seen to fail on a
database that is not one, on an SDC whose mean-arrival call it cannot
replace, and on a netlist without the chosen register.

``make scan-shift LEVEL=mfs_top`` shifts through all 24 chains of the
final netlist and passes (top-scan-v12). ``make four-state LEVEL=mfs_top``
passes on the synthesized netlist (6 of 6 controls known after reset) and
fails on the RTL, which Icarus Verilog 13 does not elaborate
(four-state-h). A text of the scoreboard's completion loop that reads the
queues' flags as single flat vectors elaborates in Icarus; yosys
``equiv_simple`` proves that scoreboard equal to the RTL's (6,994 of 6,994
equivalence points, scoreboard-equiv-a), the four-state run passes on it
(four-state-fs, 6 of 6) and sign-off's lock, design and bench checks pass
on it (top-bench-fs). It is not in the RTL, because it changes the
synthesized netlist (source line attributes and ABC's mapping), so the
routed top would not be the RTL's any more; it goes in with the next
layout.

Room for useful skew on v12
---------------------------

``make skew-room NUM_CORES=4`` on top-final-v12 (top-skew-room-v12, a
report) lists 124 registers that miss setup at SS, 90 of them with room
for a later clock that covers the miss, among them the worst,
``u_broadcast.core[0].bank[2].valid_q`` (96.8 ps of room, bounded by hold
at FF), which the ECO stage had left at its clock. The 34 without room
include port 0's write out-pointer and its copies (-57.5 to -70.6 ps),
whose own launched paths miss too (-32.2 to -59.3 ps)::

   register                                              in_setup out_setup in_hold_ff   room  verdict
   u_broadcast.core[0].bank[2].valid_q$_SDFF_PP0_           -85.2     463.0      96.8    96.8  fits
   core[0].u_port.write_out_pointer_copy[2]$_SDFFE_PP0P_     -70.6     -59.3      33.8   -59.3  short

A second round of useful skew could therefore bring the top to about
-70 ps at best; the send decision itself has to become shorter to close.

What was not run
----------------

No second ECO round was run on top-final-v12, and no new placement. The
bank's whole sign-off run was repeated at the RTL of this layout
(bank-signoff-q, SIGNOFF PASS, 27 checks, its figures unchanged), and the
top's levels check then passes in a run of its own (top-levels-v12); the
top's whole run was not repeated after it, so its recorded verdict keeps
the failed levels check.
