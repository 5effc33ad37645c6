Top layout v5: return payload gate, port budgets, bank resize tried
===================================================================

This record covers the runs after *Top closure after the RTL change*: the
sign-off ir check tried again, a reading of the 1,113 setup misses of
top-signoff-v4-timing, the RTL change that followed (``35837d5``), the
flow's port budgets (``2067c9f``), a bank outline resized to 53% placed
(tried and not taken), and the top's layout top-final-v5 on that RTL.
The figures of each run are in ``runs/runs.csv`` under the run's name.

IR drop, tried again at 1.6d
----------------------------

``signoff run signoff/mfs_top.toml --only ir -j 3`` on the layout of
top-final-v4, in a scratch out folder (top-ir-retry-d, sign-off 1.6d):

::

   PASS  ir           3 of 3 items passed, 1474 s
           note: static, with ideal supplies: VDD at the 544 points of power.sources; VSS at the 456 points of power.sources; VDD_SENSOR at the 12 points of power.sources
           note: nothing fails under the pending row mfs_top:ir in signoff 1.6d: remove the row if its fault is mended

   drop/VDD         0.70157 % (at most 1.5), 4.91 mV at clkbuf_6_13_0_clk_regs (155.952, 29.16)
   drop/VSS         1.146 % (at most 1.5), 8.02 mV at output49820 (0.513, 85.59)
   drop/VDD_SENSOR  0.045429 % (at most 1.5), 0.318 mV at u_sensor (156.112, 12.27)

The same layout read 2.25% (VDD) and 2.65% (VSS) at the banks' terminals
in top-signoff-v4-rest, with the banks' current fed at one column each.
The figures now lie near those of the project's check with the current
fed along the banks' straps (``make ir-spread``: 0.73% and 1.20%). The
``mfs_top:ir`` row is removed from ``signoff/pending``.

The setup misses of top-signoff-v4-timing
------------------------------------------

Sign-off's report lists the five worst paths of each group. To see every
miss, a timing session (OpenSTA, outside the repository) read that run's
own netlist (``layout/final.v``), its SS parasitics and its effective
constraints for ``func`` at SS, with the bank's slow view; it found the
same 1,113 failing endpoints and the same worst slack, -96.6 ps. Grouped
by register family (worst slack, 10 ps steps):

.. list-table::
   :header-rows: 1

   * - endpoints
     - family
     - worst
   * - 368
     - ``u_return.core[k].payload_q``, behind ``c<k>_ret_ready``
     - -90 ps
   * - 32, 16, 4, 2
     - ``u_return.core[k]`` select, grant, last, output valid
     - -90 ps
   * - 13, 24, 9
     - broadcast valid and address registers, port write slot
     - -100 ps
   * - 111, 43, 27, 64, 100, 26
     - the ports' write and read heads (select, fields, row)
     - -70 to -90 ps
   * - 48
     - broadcast return counters, behind ``c<k>_ret_ready``
     - -70 to -80 ps

The payload path from ``c3_ret_ready`` took 210 ps from the input buffer
to the register: six buffers carry the load to the 132 payload registers
of the core (121 ps), and the load select of each register is merged
into an OR5 that drives 18.5 fF (71 ps) and an OA21 (86 ps). The worst
register path starts at ``core[2].u_port.write_select[20]``, whose
clock-to-output meets four buffers (168 ps) before the first gate: each
select bit of the write head has 36 loads in the released-count lookups
of the four readers.

The same session showed the registers' clock arrivals balanced: the
5,744 return holding entries, behind their clock gates, average 651.7 ps
at SS, the 4,271 other spine registers 638.8 ps, all of them between 600
and 700 ps but one. The input paths lose about 117 ps between the
budget's reference (late arrival 695 ps) and the capturing register
(early arrival 578 ps), most of it the 5% derates on about 640 ps of
latency, which no common path credits for a port.

RTL change
----------

Commit ``35837d5``: the return payload register takes its load as the
enable of a clock gate of its own (``u_payload_gate``), so the ready
input meets one gate; and the write head's select is held in four copies,
one for each reader's lookup, kept apart in synthesis (``keep``). The
specification's section RTL freeze gives the reason and the sections
that changed. The top's synthesized netlist holds the 128 select
registers of each port and the four payload gates (top-final-v5).

``signoff run signoff/mfs_top.toml --only lock,design,bench,coverage,mutants
-j 4`` (top-function-d, at ``35837d5``):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  bench        16 of 16 items passed, 359 s
   PASS  coverage     3 of 3 items passed, 364 s
   PASS  mutants      2 of 2 items passed, 687 s
   figures: bench_accesses_per_cycle=4 bench_read_latency_cycles=8

   lines      100 % (at least 90), 487 of 487 covered
   branches   100 % (at least 90), 174 of 174 covered
   all        100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   control    100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Port budgets in the flow
------------------------

The same session, reading the flow's constraints (``flow.sdc``) on the
layout of top-final-v4 with both corners, showed where the flow and
sign-off part. The budgets count from the register that
``at_mean_arrival`` picks, nearest the mean clock arrival. The flow's
stages read the constraints before the parasitics, so the register was
chosen on unloaded wires (``u_scoreboard.core[0].queue_remaining[21]``);
with the layout's parasitics read it lies 37.7 ps after the mean at SS
and 33.4 ps at FF, while sign-off, reading the parasitics first, picks a
register at the mean (a return holding entry at 646.2 ps, SS). The flow
therefore read every input path 34 to 38 ps later than sign-off: the
return ready paths 36 ps worse in setup, and the input ports' hold that
much better, which left -14.0 ps (FF) and -16.0 ps (SS) at sign-off
after a hold repair that read +0.4 ps.

Commit ``2067c9f`` adds ``align_port_budgets`` to ``flow.sdc``; the
stages after the tree call it once their parasitics are read, and it
sets the budgets of ``func.sdc`` again, moved by the register's offset
from the mean (the smaller or larger offset of the two corners, whichever
is pessimistic for the check). On the layout of top-final-v4 the session
then read:

.. list-table::
   :header-rows: 1

   * - figure
     - flow constraints as read before
     - with align_port_budgets
     - sign-off (top-signoff-v4-timing)
   * - worst setup, SS
     - -126.6 ps (return payload)
     - -96.6 ps (write select to broadcast valid)
     - -96.6 ps
   * - hold ``c3_msg_type[1]``, FF
     - +17.8 ps
     - -19.8 ps
     - -14.0 ps
   * - hold ``scan_in[3]`` into ``u_bank0``, SS
     - +22.5 ps
     - -15.1 ps
     - -16.0 ps

The top's views now read the SPEF before the constraints as well.

Bank outline at 53% placed, tried
---------------------------------

The bank's core had been sized for 53% of the synthesized cells, and
placement left 53.72% (bank-final-r). Commit ``4fe9b87`` sized it for the
placed cell area (standard cells other than taps grow by 1.083 from
synthesis to placement): core 145.368 x 180.36 um, die 149.688 x
184.68 um. The bank rebuilt from that floorplan (bank-final-s, 6 threads)
placed at 53.04% and routed without a violation, but its extraction read
-11.8 ps of setup at SS (``6_final_summary.txt``):

::

   worst_setup_slack_slow_ps -11.8
   worst_hold_slack_slow_ps 20.8
   worst_setup_slack_fast_ps 237.9
   worst_hold_slack_fast_ps 10.3
   total_negative_slack_ps -40.5

The worst path runs from ``u_queue3.stored_q`` to ``u_sram0.u_ram/wd_in[84]``
through the route stage's hold buffers, one of which (``hold8749``,
BUFx2) drives 20.2 fF at 163.5 ps of slew. The signed-off layout meets
setup by 5.2 ps on the same scripts. A top started on this bank would
have carried a bank that misses timing, so the resize was reverted
(``c25bc9f``) and the bank's signed-off layout restored: the rebuilt
floorplan is byte-identical to that of bank-final-r, and no later bank
stage ran again. The resize stays open; it needs the route stage's hold
repair on the SRAM data pins to keep its buffers' slew, or a bank ECO
stage, and a new top.

Top layout v5
-------------

``make top-cts NUM_CORES=10`` and then ``make top-final NUM_CORES=14``
from the RTL of ``35837d5``, the flow of ``2067c9f`` (the ECO stage's
setup repair joined later, before that stage started) and the signed-off
bank (top-final-v5). Synthesis kept the 128 write select registers of
each port and the four payload clock gates. Placement (10 threads, 1 h
35 min; most of it in the timing repair after global placement), from
``3_place_summary.txt``, with estimated parasitics and ideal clocks:

.. list-table::
   :header-rows: 1

   * - figure
     - top-final-v4 (RTL ``8bbcfab``)
     - top-final-v5 (RTL ``35837d5``)
   * - worst setup
     - -68.7 ps
     - -67.5 ps
   * - total negative slack
     - -31.2 ns
     - -13.6 ns
   * - cells, cell area
     - 53,471; 9,773.3 um2
     - 52,026; 9,549.1 um2
   * - SLVT share
     - 11.1%
     - 15.5%

The tree stage read the budgets' reference register within 1 ps of the
mean at both corners once ``align_port_budgets`` ran, and balanced the
banks within 15 ps of the spine at SS. Its setup repair took about 19 s
a move, against a few seconds on v4, and had reached -80.9 ps after 210
of its 400 moves 40 minutes in. The stage took 2 h 48 min at 10 threads
and ended at -63.9 ps (SS) and -24.3 ns of total negative slack, hold
+4.1 ps (SS) and -12.8 ps (FF), with 1,724 clock and 2,669 hold buffers
in 58,568 cells (``4_cts_summary.txt``). The route stage's global route
and repair read -76.5 ps, hold +17.5 ps (SS) and +4.8 ps (FF), and no
congestion marker (``5_route_grt_summary.txt``, 1 h 25 min at 14
threads). The session that ran it stopped during detailed routing, and
``make top-final NUM_CORES=14`` ran the route stage again from the
tree's database; it gave the same global-route figures, and detailed
routing ended with no violation after its sixth pass.

The ECO stage's extraction read, before any repair (``5_1_eco.log``)::

   eco: before setup -78.5 ps (SS) 116.9 ps (FF), hold 1.6 ps (SS) -9.1 ps (FF), TNS -21546.4 ps
   eco: 0 of 10416 clock pins over 55 ps at SS, worst 42.953793 ps

against -126.7 ps and -13.8 ps on v4 in the same stage. Its setup repair
stopped at its first buffering move::

   [WARNING RSZ-0075] makeBufferedNet failed for driver wire37954/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout37947/Y' and net 'net37947' at grid (58995, 46455): found route to 1 pins, expected 3

Commit ``e4de70f`` keeps the repair to sizing (``-skip_buffering``) and
lets the stage go on should the repair stop. Run again, sizing took the
worst slack from -78.5 ps to -62.4 ps in its first twenty moves and then
worked down the total (460 cells resized, 337 of them Vt swaps, in about
45 minutes); hold repair added 10 buffers, and 1,303 nets lost their
wires. The ECO route then stopped 3.5 minutes in::

   [ERROR DRT-1231] Pin core\[3\].u_port.read_select\[23\]$_DFFE_PP_/SE does not have access point

on a scan-enable net that the stage had not touched. Commit ``a3b49c3``
lets the stage take such a pin's net off its wires and start the router
again, at most four times. The stage ran again from its extraction,
made the same repairs, and stopped at the same pin: the retry takes the
pin's name from the stage's own log, which had not been written out when
the error came, so it found none and passed the error on (no database).
The same expression finds the pin in the finished log, and a one-off
OpenROAD session that raised a logger error found its line in its own log
at once; the router's message, by contrast, reached the log only after
the error had returned to the script, which points at the router's own
output buffering (a reading, not a measurement of the router's code).
The layout of v5 therefore ends at its routed database
(``5_route.odb``, no router violation) and its extraction before the
ECO stage (-78.5 ps setup at SS, -9.1 ps hold at FF with the flow's
constraints). Not run on v5: the ECO route, the final stage and GDS, the
views, sign-off, flat timing and the project's scripts. Next: find pins
without access point before the ECO route by the router's pin access
step, or take the wires off every net at the changed cells' neighbours, save the database before the ECO route so that a retry does
not repeat the 45 minutes of repair, then run the stage again.

ECO stage with a setup repair, probed on v4
-------------------------------------------

The ECO stage ran on a copy of top-final-v4's routed database in a
scratch folder (5 threads), with the aligned budgets and a setup repair
added before its hold repair. It read ``eco: before setup -96.4 ps (SS)
107.3 ps (FF), hold -15.6 ps (SS) -19.6 ps (FF)``, the sign-off figures
within 2 ps and 6 ps. The first probe stopped in the setup repair with
``[ERROR GRT-0703] No segment was found in the routing that connects to
the pin position``: a pin swap moves a routed net to another pin while
the incremental global route is open. Without pin swaps, gate cloning and
buffer removal the repair ran: -96.4 ps became -73.1 ps after 103 moves
(88 resized cells, 19 buffers) and -73.4 ps after 300 (607 resized, 48
buffers), the rest going to total slack. The 1,614 nets that 300 moves
touched left 3,973 router markers after the first detailed-route pass,
and the probe was stopped there, 20 minutes into the route, to free the
machine for top-final-v5. The stage keeps the repair at 120 moves, which
gave nearly all of the worst-slack gain with a fifth of the changes.
