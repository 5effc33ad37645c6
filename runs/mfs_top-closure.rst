Top closure after the RTL change
================================

This record covers the runs after the whole sign-off run top-signoff-c
(run record *Top sign-off*): the checks on the RTL changed at ``1d1f622``
and ``8bbcfab``, the bench's ``return_order`` run, the ECO stage, the
bank's sign-off on the new bench, and the top's layout from that RTL. The
figures of each run are in ``runs/runs.csv`` under the run's name.

Two machines ran these. The runs named ``*-v3``, ``rtl_try``,
``mutants_new``, ``rr_*``, ``bank-signoff-h``, ``top-ir-retry`` and the
ECO probes ran on the first; it was replaced while the top's route stage
of top-final-v3 ran, and its build folder, logs and scratch folders were
lost with it. Their figures below are those that its sessions wrote down;
no log of them is in the repository. The second machine started from an
empty build folder and rebuilt both levels from the committed files
(runs bank-final-r and top-final-v4).

Checks on the changed RTL
-------------------------

Scratch runs of the sign-off command on the first machine, each in its
own out folder:

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - rtl_try
     - ``--only lock,design,bench,coverage`` at the top on ``1d1f622``
     - all pass; 4.00 accesses per cycle, read latency 8 cycles
   * - mutants_new
     - ``--only mutants`` at the top on ``1d1f622``
     - pass: 30 of 30 (all) and 19 of 20 (control); survivor 98 inverts
       the return output's load in the update of the round-robin pointer
   * - rr_bench
     - ``--only bench`` with the ``return_order`` run (``e02de9b``)
     - pass
   * - rr_mutants
     - ``--only mutants`` with the ``return_order`` run (``e02de9b``)
     - pass: 30 of 30 and 20 of 20; mutant 98 is killed
   * - rr_mutant_out
     - the bench alone on mutant 98
     - fails: "returns came from banks 0 1 2 0 1 2 3 0 3, expected
       0 1 2 3 0 1 2 3 0"

The four-state simulation (``scripts/four_state.sh mfs_top``) had failed
to compile the top's RTL since a concurrent assertion was added to the
sideband, because Icarus Verilog does not parse concurrent assertions.
With the assertions kept out of Icarus (``8bbcfab``) it read 12 passed and
0 failed on the RTL and on the synthesized netlist of ``1d1f622``.

The three assertions that came with ``1d1f622`` (``room_leaves_second_empty``,
``dequeue_from_valid_head`` and ``read_room_leaves_second_empty`` in
``mfs_port``) were each seen to fail once, on a scratch copy of the RTL
with the guarded condition broken, in a bench run of its own.

Weaknesses of the ``return_order`` run: the interface notes leave the order
of one core's returns from different banks open, and the run enforces the
specification's round-robin rule; it depends on the stall timing of its
stimulus; skipping an empty bank in the rotation is not exercised; and
the return credit count is typed into the bench rather than read from the
RTL.

Bank on the new bench
---------------------

The bank's run inputs include ``mfs_port.sv``, ``mfs_return.sv`` and the
bench, so the top's levels check wants a bank verdict on the same files.
``signoff run signoff/mfs_bank.toml -j 5 --record`` on ``e02de9b``
(bank-signoff-h, first machine) read SIGNOFF PASS, 27 passed, with
58.2 mW of power.

IR drop, tried again
--------------------

``--only ir`` on the layout of top-final-v2 (top-ir-retry, first machine)
read OPEN: 2.1983% on VDD at ``u_bank0`` and 2.5901% on VSS at ``u_bank3``,
with each bank's current fed at one point as before. The ``tool:`` row
stays.

ECO stage probes
----------------

Scratch sessions on a copy of top-final-v2's routed database:

.. list-table::
   :header-rows: 1

   * - probe
     - result
   * - wires of 10 nets destroyed, incremental global route, detailed route
       (2 threads)
     - 17 violations at 10% of the first pass: the router works
       incrementally
   * - the ECO with the layout extracted in the same session
     - 774,751 violations at 10% of the first pass: the router reroutes
       every net after ``extract_parasitics``
   * - the same ECO reading the extracted SPEF from a file (3 threads)
     - 106 violations at 10% and 309 at 30%; about 8 minutes for each 10%

Repairs in that ECO: 3 of 10,024 register clock pins over 55 ps at SS
(worst 128.6 ps), 25 slew violations mended with 11 buffers, 4 hold
endpoints with 7 buffers, 107 nets routed again. This is why the stage
extracts in a session of its own (``flow/scripts/top_eco_extract.tcl``).
At ``6931e55`` the stage also locks every unchanged cell while the placer
legalizes the new ones.

The bank on the second machine
------------------------------

``make bank-final bank-views`` at six threads from an empty build folder
(bank-final-r) gave the final figures of the layout that was signed off
before: +5.2 ps setup at SS, +12.6 ps hold at FF with the flow's
extraction, 15,801 cells and 2,905.3 um2 of cells, and no router violation
after the last iteration. It took 58 minutes, 38 of them between the
global route and the routed database.

``signoff run signoff/mfs_bank.toml -j 5 --record`` on it (bank-signoff-i,
at ``6931e55``) read:

::

   SIGNOFF PASS mfs_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +5.16 ps at SS (``u_queue1.stored_q`` into the write data of
``u_sram1``), hold +12.3 ps at FF, IR drop 0.26% (VDD) and 0.23% (VSS),
and 58.2 mW, and wrote its figures to ``runs/signoff.csv``. It took 17
minutes.

The top's function on the second machine
----------------------------------------

``make test`` passed at both levels (make-test-r), and
``signoff run signoff/mfs_top.toml --only lock,design,bench,coverage,mutants``
(top-function-c, at ``6931e55``) passed every check: lines 485 of 485,
branches 174 of 174, mutants 30 of 30 and control mutants 20 of 20,
4.00 accesses per cycle and a read latency of 8 cycles.

The top on the second machine (top-final-v4)
--------------------------------------------

``make top-cts NUM_CORES=10`` and then ``make top-final NUM_CORES=14`` at
``6931e55``, from the bank's views of bank-final-r. The RTL and the
scripts up to the clock tree are those of top-final-v3, and synthesis,
placement and the tree gave its figures again to the tenth of a
picosecond, placement at ten threads where top-place-v3 ran at fourteen.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS, FF
     - TNS
     - other
   * - synthesis
     - 
     - 
     - 
     - 47,663 cells
   * - placement
     - -68.7 ps
     - -103.5 ps (ideal clocks)
     - -31.2 ns
     - 53,471 cells; SLVT 11.1%; utilization 67.87%
   * - clock tree
     - -82.4 ps
     - -1.5, -13.1 ps
     - -39.8 ns
     - 59,253 cells; 1,665 clock and 2,535 hold buffers; mean clock
       arrival 671.2 ps (SS) and 379.8 ps (FF)
   * - global route, before repair
     - -152.7 ps
     - -37.9 ps
     - 
     - 

The tree's worst paths (``4_cts_setup_slow.rpt``) start at the return
ready input ``c2_ret_ready`` and at the port's write select register, and
end at the broadcast return counters, the return output payload and the
broadcast request address. On the first of them the input's delay counts
from a clock arrival of 715.2 ps, while the register that captures it is
clocked at 607.8 ps, so the path loses 107 ps to the tree before its
logic:

::

                      715.2  715.2   clock network delay (propagated)
                      470.0 1185.2 ^ input external delay
     1   18.4  145.9   76.3 1261.6 ^ c2_ret_ready (in)
     ...
                11.0    0.0 1570.6 ^ u_broadcast.core[2].bank[3].return_two$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_R)
                      607.8 1550.8   clock network delay (propagated)
                             -82.4   slack (VIOLATED)

A scratch session on the tree's database, set up as the stage (both
corners, the flow's constraints, placement parasitics, one thread), read
the input budgets' reference register, ``u_scoreboard.core[0].queue_remaining[21]``,
and the mean arrival of the 10,015 register clock pins, 671.2 ps at SS,
as the stage did. The registers lie close together: 650 to 745 ps at SS,
with 9,984 of them between 640 and 700 ps. The 107 ps come instead from
the constraints' 5% early and late derates on a clock that arrives after
about 670 ps: the input's delay counts from the reference register's late
arrival (715.2 ps) and the capturing register is clocked at its early
one (607.8 ps), and between a port's reference register and its capturing
register no common clock path is credited back. By that arithmetic about
67 ps of the 107 are the derates (10% of the latency) and the rest is the
capturing register's place in the tree, 40 ps ahead of the reference.
Every input and output path of the top pays the derates' share, which
follows from the top's latency, balanced against the banks' own trees; at
global route (below) the same path reads 819.3 and 654.2 ps.

Route stage
-----------

The first route run stopped in its second repair round:

::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_return.bank\[0\].core\[2\].entry\[0\].u_hold_gate.u_icg/ENA' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_return.bank\[0\].core\[2\].entry\[0\].u_hold_gate.enable

The tree stage holds its clock gates and tree buffers so that repair
does not undo the balance, and ``repair_design`` at the second round's
40% slew margin stops, rather than skips, where it would buffer in front
of such a cell. The same round had passed on the first machine
(top-final-v3). From ``8007652`` the route and ECO stages hold the nets
into held cells while ``repair_design`` runs (429 nets on the tree's
database) and release them after. The stage then ran from the tree's
database again:

.. list-table::
   :header-rows: 1

   * - step
     - setup SS
     - hold SS, FF
     - TNS
     - other
   * - global route, before repair
     - -152.7 ps
     - -37.9 ps (worst)
     - 
     - 
   * - first round
     - 
     - 
     - 
     - 81 slew and 10 load violations, 144 buffers in 73 nets; setup
       repair on 189 of 1,893 failing endpoints: 28 buffers, 468 cells
       resized (384 by Vt), 3 clones; 25 hold endpoints, 33 buffers
   * - second round, after the incremental route
     - -128.3 ps
     - +18.4, +12.1 ps
     - -93.0 ns
     - 248 slew violations, 208 buffers in 107 nets; 101 hold
       endpoints, 102 buffers; no congestion marker

The worst path at global route is the tree stage's, from ``c2_ret_ready``
into ``u_broadcast.core[2].bank[3].return_two``: 374 ps from the input's
delay to the register's input, against a window of 245 ps between the
reference register's late arrival plus the input delay (819.3 + 470.0 ps)
and the capturing register's early arrival less uncertainty and setup
(1534.7 ps).

Detailed route
--------------

The detailed route ended with no violation after seven iterations, in
42 minutes at 14 threads with a peak of 32.9 GB:

::

   [INFO DRT-0199]   Number of violations = 18214.
   [INFO DRT-0199]   Number of violations = 2531.
   [INFO DRT-0199]   Number of violations = 1618.
   [INFO DRT-0199]   Number of violations = 55.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

ECO stage
---------

The first ECO run on the routed layout read, with the layout extracted in
its own session:

::

   eco: before setup -126.7 ps (SS) 73.8 ps (FF), hold 22.1 ps (SS) -13.8 ps (FF), TNS -69218.5 ps
   eco: 1 of 10032 clock pins over 55 ps at SS, worst 108.608925 ps
   eco: 1 clock pins get a leaf buffer
   held: 429 nets into held cells held for repair_design
   eco: 59769 unchanged cells locked for legalization
   eco: 32 nets routed again

``repair_design`` found no slew or load violation at its 10% margins, and
the hold repair mended 11 endpoints with 15 buffers. The ECO route's
first pass left 192 violations, the next two 174 and 173 (spacing on M1
and M2), and the fifth none, in 33 minutes at 14 threads:

::

   [INFO DRT-0199]   Number of violations = 192.
   [INFO DRT-0199]   Number of violations = 174.
   [INFO DRT-0199]   Number of violations = 173.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

The stage then failed its own supply check, since the hold buffers were
added after the stage's last ``global_connect``:

::

   FLOW-CHECK FAIL: supply pin hold53642/VDD is not connected
   FLOW-CHECK FAIL: 20 more supply pins are not connected
   FLOW-CHECK eco: 11 failures

From ``9041825`` the stage joins the supplies after legalization, and it
ran again from the routed database.

Final
-----

The ECO stage's second run passed its checks (``5_1_eco_summary.txt``),
and the final stage added fill, wrote the GDS with the bank's layout and
extracted the layout:

::

   eco: before setup -126.7 ps (SS) 73.8 ps (FF), hold 22.1 ps (SS) -13.8 ps (FF), TNS -69218.5 ps
   eco: after setup -126.6 ps (SS) 73.9 ps (FF), hold 22.5 ps (SS) 0.4 ps (FF), TNS -69204.6 ps
   eco: 1 clock leaf buffers, 0 clock pins still over 55 ps at SS
   eco: 32 nets routed again, 0 router markers

.. list-table::
   :header-rows: 1

   * - figure, extracted with the flow constraints
     - top-final-v2
     - top-final-v4
   * - setup at SS
     - -150.3 ps
     - -126.6 ps
   * - hold at SS, FF
     - +20.1, -9.8 ps
     - +22.5, +0.4 ps
   * - total negative slack
     - -179.5 ns
     - -69.2 ns
   * - cells, cell area
     - 60,495; 10,325.1 um2
     - 59,785; 10,322.9 um2
   * - detailed route
     - 0 violations after 6 iterations, 1 h 13 min
     - 0 violations after 7 iterations, 42 min

Synthesis to GDS took about three hours without the two stopped runs.
The worst path now runs from ``c3_ret_ready`` into
``u_return.core[3].payload_q[106]``:

::

                      732.0  732.0   clock network delay (propagated)
                      470.0 1202.0 ^ input external delay
     1    7.4   59.6   26.9 1228.9 ^ c3_ret_ready (in)
     ...
     6   10.2   15.8   30.8 1438.4 v fanout38610/Y (BUFx12f_ASAP7_75t_SL)
     1   18.5  104.2   71.0 1509.4 v _71434_/Y (OR5x2_ASAP7_75t_SL)
     1    0.6   18.0   86.1 1595.4 v _71435_/Y (OA21x2_ASAP7_75t_SL)
                      578.5 1521.5   clock network delay (propagated)
                             -126.6   slack (VIOLATED)

Between the input budget's reference (late, 732.0 ps) and the capturing
register (early, 578.5 ps) lie 153.5 ps of clock; the last two gates take
157 ps, because the OR5 drives 18.5 fF of wire to the register. Among
the core clock's 40 worst endpoints in ``6_final_setup_ends.rpt`` are 19
return payload registers, 8 return select registers and the broadcast
return counters and valid registers; no write data load and no ready
output is among them, where top-final-v2 had both. The hold misses at FF
are gone. What is left starts at the ready inputs into the return path,
where the clock's derates and spread take more than a tenth of the
period before any logic.

The layout picture is ``runs/mfs_top-final-v4.png``.

Sign-off timing on top-final-v4
-------------------------------

``signoff run signoff/mfs_top.toml --only slack,electrical,clocks -j 6
--out build/signoff/top_v4_timing`` (top-signoff-v4-timing, at
``9041825``; the pending rows as they stood before this run):

::

   FAIL  electrical   13 of 14 items passed, 1089 s
           fail pending/*: nothing fails under the pending row mfs_top:electrical: remove the row
   OPEN  slack        29 of 36 items passed, 1089 s
           fail setup/func/SS: -0.096602 ns (at least 0), core[2].u_port.write_select[20]$_DFFE_PP_/QN to u_broadcast.core[2].bank[2].valid_q$_SDFF_PP0_/D; 1113 of 22432 endpoints miss, by 36.12 ns in all
           fail hold/func/SS: -0.015943 ns (at least 0), scan_in[3] to u_bank0/scan_in[3]; 6 of 22432 endpoints miss, by 0.05997 ns in all
           fail hold/func/TT: -0.009016 ns (at least 0), c2_wr_slot[1] to core[2].u_port.write_second[17]$_DFFE_PP_/D; 9 of 22432 endpoints miss, by 0.05418 ns in all
           fail hold/func/FF: -0.013991 ns (at least 0), c3_msg_type[1] to core[3].u_port.message_type[1]$_DFF_P_/D; 22 of 22432 endpoints miss, by 0.1204 ns in all
           (the same three hold items in shift)

Every slew, load and fanout limit holds on this layout, so the
``mfs_top:electrical`` row is removed. Setup improves from -116.6 ps on
2,896 endpoints (136.8 ns in all) on top-final-v2 to -96.6 ps on 1,113
(36.1 ns). Sign-off's worst setup path is a register path with 810 ps of
logic after the write select register's clock-to-output, which the
flow's own report ranks below the return ready paths: sign-off picks the
input budgets' reference register at each corner alone (here a return
holding entry at 695.2 ps), where the flow's session with both corners
picks the one nearest the mean at both.

The ready outputs meet setup now (``output_setup/func/SS``: +25.9 ps,
``u_reset_sync.u_second/QN`` to ``c3_rd_ready``), where top-final-v2
read -77.2 ps at ``c2_wr_ready``: each core's ready outputs take the
reset from an inverter of their own since ``1d1f622``.

The hold misses, 9 to 16 ps, are all from input ports: the flow's
extraction read +0.4 ps at FF after the ECO stage, and sign-off's
reference register at each corner moves the input paths by more than the
ECO's 5 ps hold margin.

Flat timing
-----------

``make flat-timing`` on top-final-v4 (both netlists, each bank copy's
SPEF):

::

   flat: func slow setup -131.4 ps hold 18.1 ps
   flat: func fast setup 84.4 ps hold 0.4 ps
   flat: shift slow setup 478.1 ps hold 6.6 ps
   flat: shift fast setup 631.8 ps hold -0.9 ps

The shift-mode hold miss at FF runs from the input ``c3_msg_type[1]``
into ``core[3].u_port.message_type[1]``, through three hold buffers.

The project's scripts on top-final-v4
-------------------------------------

* ``make scan-shift LEVEL=mfs_top``: patterns through all 24 chains of
  the final netlist with the bank's final netlist inside, ``mfs_top: 24
  passed, 0 failed`` (chain 0: 1,098 flops, 3,295 bits).
* ``make check-floorplan``: ``all passed for mfs_bank mfs_top``; the
  bank at 53.72% placed, the channels at 10.008 um, SLVT 10.7% (bank) and
  11.1% (top), 10,028 scan flops and the 4 synchronizer flops off the
  chains at the top, the sensor's keep-out and routing blockage in place.
* ``make four-state LEVEL=mfs_top``: 12 passed, 0 failed, on the RTL
  and the synthesized netlist of ``8bbcfab``.

The same run's clocks check, which ended after the slack and electrical
checks:

::

   FAIL  clocks       16 of 17 items passed, 2723 s
           fail pending/*: nothing fails under the pending row mfs_top:clocks: remove the row
   pass slew/func/TT 34.806 ps (at most 60), u_return.bank[0].core[3].entry[1].payload_q[70]$_DFF_P_/CLK; 0 of 10032 pins over
   pass port_skew/func/SS/clk 0.027404 ns (at most 0.04715), u_return.core[3].payload_q[18]$_DFFE_PP_/CLK at 0.6188, mean 0.6462; 0 of 3001 port registers over

The clock-pin slew that top-final-v2 missed (117 and 106 ps at TT) is at
most 34.8 ps after the ECO stage's leaf buffer, and the port registers
lie within 27.4 ps of the mean at every corner, so the
``mfs_top:clocks`` row is removed. The run's verdict line reads
``SIGNOFF FAIL``, from the two stale rows; slack stays open.

The top's hand-off views (``make top-views``: LEF, and Liberty for each
corner in a session of its own) were written from top-final-v4.

Other sign-off checks on top-final-v4
-------------------------------------

``signoff run signoff/mfs_top.toml --only size,structure,equiv,crossings,gatesim,rtl,placement,grid,power,ir,parasitics,corners,lvs,sdc,constrained,exceptions,macros,routing,levels -j 6
--out build/signoff/top_v4_rest`` (top-signoff-v4-rest, at ``4e86a3b``)
read:

::

   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    6 of 6 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  gatesim      24 of 24 items passed, 523 s
   PASS  rtl          7 of 7 items passed, 563 s
   PASS  lvs          7 of 7 items passed, 1004 s
   PASS  parasitics   3 of 3 items passed, 1658 s
   PASS  corners      11 of 11 items passed, 1658 s
   PASS  placement    4 of 4 items passed, 1665 s
   PASS  grid         9 of 9 items passed, 2650 s
   PASS  exceptions   3 of 3 items passed, 3787 s
   PASS  constrained  19 of 19 items passed, 3787 s
   PASS  sdc          21 of 21 items passed, 3788 s
   PASS  crossings    4 of 4 items passed, 3827 s
   PASS  macros       11 of 11 items passed, 4021 s
   PASS  power        4 of 4 items passed, 4189 s
   OPEN  ir           1 of 3 items passed, 5001 s
           fail drop/VDD: 2.2511 % (at most 1.5), 15.8 mV at u_bank0 (73.872, 413.757)
           fail drop/VSS: 2.6526 % (at most 1.5), 18.6 mV at u_bank3 (291.654, 92.157)

   PASS  routing      6 of 6 items passed, 5416 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PARTIAL mfs_top (not signed off): 18 passed; open: ir; not run: lock, design, bench, coverage, mutants, frozen, antenna, drc, slack, clocks, electrical, rebuilt, goals, faults, record

The ir check, tried again on the new layout, reads the figures of
top-final-v2 at the banks' terminals, where it feeds each bank's current
at one point; ``VDD_SENSOR`` passes. The ``tool:`` row stays, and the
project's ``make ir-spread`` stands in (run on top-final-v2, not on this
layout).

The DRC check was not run on this layout (on top-final-v2 it took most
of the whole run's four hours), nor were the function checks, which
top-function-c ran on the same RTL and bench.
