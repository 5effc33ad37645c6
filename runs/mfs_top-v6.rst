Third machine: rebuild, ECO route in sessions of its own, bank at 53% again
==========================================================================

The build folder of *Top layout v5* was lost with its machine. This record
covers the rebuild from committed files on a new machine (bank-final-t,
bank-signoff-k, top-final-v6), the flow changes made while it ran, and a
second try at the bank's 53% outline. The figures of each run are in
``runs/runs.csv`` under the run's name.

The bank rebuilt
----------------

``make bank-final bank-views NUM_CORES=6`` from an empty build folder at
``b71e9df`` took 40 minutes and gave bank-final-r's figures to the last
digit (bank-final-t): 53.72% placed, +9.4 ps setup and +16.0 ps hold at
global route, and from ``6_final_summary.txt``:

::

   worst_setup_slack_slow_ps 5.2
   worst_hold_slack_fast_ps 12.6
   cells 15801
   cell_area_um2 2905.3

``signoff run signoff/mfs_bank.toml -j 4`` on it (bank-signoff-k, 23
minutes) read ``SIGNOFF PASS mfs_bank: 28 passed``, with the figures of
``runs/signoff.csv`` (setup +5.16 ps, hold +12.3 ps, 58.2 mW). The top's
sign-off reads this verdict from the run's default folder.

Top layout v6
-------------

``make top-cts NUM_CORES=10`` from synthesis on bank-final-t's views, at
the RTL of ``35837d5``, then ``make top-final NUM_CORES=14``. Placement
(1 h 10 min from synthesis) and the tree stage (2 h 34 min) gave the
figures of top-final-v5 to the digit, since the scripts of those stages
did not change but for the database that the tree stage now saves before
its repair (``4_cts_tree.odb``). From ``4_cts_summary.txt``::

   worst_setup_slack_slow_ps -63.9
   worst_hold_slack_fast_ps -12.8
   total_negative_slack_ps -24335.2
   cells 58568
   clock_buffers 1724
   hold_buffers 2669

The tree stage's setup repair started at -190.2 ps on 1,546 failing
endpoints and worked on a tenth of them. Its move counter passed the
script's ``-max_iterations 400`` and reached over 500 before the repair
ended, at 13 to 30 s a move: -88.7 ps after 130 moves, -67.5 ps after
456, -67.3 ps after 518. This repair and the hold repair after it take
nearly all of the stage's time. v5's stage moved at about 19 s a move
with another run beside it, and this one at much the same rate with
little beside it, so the time is not contention. Two probe sessions on
the tree's database, one with the port budgets as the flow sets them and
one with them set without their reference pin, moved at the same rate
as each other.

The first start of the route stage was stopped with the machine in its
setup repair. ``make top-final`` started it again from ``4_cts.odb`` (the
stage's stamp had not changed), at 10 threads this time, so that four
cores were left for the bank below. Its setup repair asked for 100
iterations and went on for 215 moves, from -93.5 ps after the first global
route to -77.5 ps, 784 cells resized (711 of them to a faster Vt) and 22
buffers. The stage took 2 h 06 min. From ``5_route_grt_summary.txt``::

   worst_setup_slack_slow_ps -77.0
   worst_hold_slack_slow_ps 16.4
   worst_setup_slack_fast_ps 128.3
   worst_hold_slack_fast_ps 9.2
   total_negative_slack_ps -23382.7
   congestion_markers 0

v5's route stage had read -76.5 ps and +4.8 ps of hold at FF at 14
threads.

Detailed route and ECO stage on v6
----------------------------------

Detailed route (``make top-route NUM_CORES=14``) took 1 h 06 min from
``5_route_grt.odb`` and ended with no router marker after its eighth pass
(29.7 GB peak). The ECO stage (``NUM_CORES=10``) read the extracted layout::

   eco: before setup -79.7 ps (SS) 123.3 ps (FF), hold -17.1 ps (SS) -22.3 ps (FF), TNS -20638.3 ps
   eco: 0 of 10416 clock pins over 55 ps at SS, worst 41.684837 ps

v5 had read -78.5 ps and -9.1 ps here. Setup is within 3 ps of the route
stage's estimate, but hold at FF is 31 ps worse than global route read
(+9.2 ps). The sizing-only setup repair took the worst slack from -79.7 ps
to -62.1 ps (404 cells resized, 327 of them to a faster Vt, total negative
slack from -20.6 ns to -13.7 ns), most of it in its first 44 moves; it
went on for over 160 moves without gain. The hold repair inserted 130
buffers, and 1,449 nets lost their wires for the ECO route. The repair
session took 1 h 01 min.

The ECO route (``eco_route.sh``, 14 threads) stopped 25 minutes into its
first start::

   [ERROR DRT-1231] Pin u_return.bank\[2\].core\[3\].entry\[0\].payload_q\[18\]$_DFF_P_/D does not have access point
   eco_unroute: net44574 loses its wire

and the script started it again past that pin, as on the bank. The second
start read 3,438 markers after its first pass and 349 after its second,
about ten minutes a pass, and stopped in its third at another pin that no
repair had touched::

   [ERROR DRT-1231] Pin u_return.bank\[3\].core\[1\].entry\[1\].payload_q\[23\]$_DFF_P_/SE does not have access point

The third start ended with no marker after 41 minutes (30.6 GB peak), and
the whole ECO route took 1 h 31 min. Both pins lie on return payload
registers, which the hold repair had not touched either. The final stage
(fill, GDS with the banks' layout, extraction) followed. From
``5_1_eco_summary.txt``::

   eco: before setup -79.7 ps (SS) 123.3 ps (FF), hold -17.1 ps (SS) -22.3 ps (FF), TNS -20638.3 ps
   eco: after setup -60.7 ps (SS) 129.2 ps (FF), hold 9.9 ps (SS) 2.9 ps (FF), TNS -14355.2 ps
   eco: 3 router starts, 0 router markers

and from ``6_final_summary.txt``: 59,778 cells, 10,290.3 um2 of cell area.
These are the flow's figures, with the flow's constraints and the port
budgets aligned as sign-off reads them. The layout picture is
``runs/mfs_top-final-v6.png``.

.. list-table::
   :header-rows: 1

   * - figure (extracted, flow constraints)
     - top-final-v4
     - top-final-v6
   * - setup, SS
     - -126.6 ps
     - -60.7 ps
   * - hold, FF
     - +0.4 ps
     - +2.9 ps
   * - total negative slack
     - -69.2 ns
     - -14.4 ns
   * - cells
     - 59,785
     - 59,778

Sign-off timing and the project's scripts on v6
-----------------------------------------------

``signoff run signoff/mfs_top.toml --only slack,electrical,clocks -j 5
--out build/signoff/top_v6_timing`` (top-signoff-v6-timing, the pending
rows of v4 in place)::

   PASS  electrical   13 of 13 items passed, 1159 s
   OPEN  slack        34 of 36 items passed, 1159 s
           fail setup/func/SS: -0.058148 ns (at least 0), u_scoreboard.entry[26].core[3].released_q[4]$_SDFFE_PP0P_/QN to core[0].u_port.write_select[21]$_DFFE_PP_/D; 621 of 23204 endpoints miss, by 12.18 ns in all
           fail output_setup/func/SS: -0.01049 ns (at least 0), u_reset_sync.u_second/QN to c3_ret_valid; 2 of 571 endpoints miss, by 0.01174 ns in all

Hold is met in both modes at SS, TT and FF, where v4 missed it at input
ports by 9 to 16 ps: the aligned port budgets and the ECO stage's hold
repair on the extracted layout close it. Setup is 38.5 ps better than
v4's and the failing endpoints fell from 1,113 to 621, the RTL change of
``35837d5`` having taken the return payload and the broadcast valid out
of the worst paths. The worst path now starts at a released count of the
scoreboard, runs through the write check's lookup and compare, the send
decision and the head load, and ends at a write select register; the
flow's own estimate (-60.7 ps) is within 3 ps of it. The two output
misses are the return valid of core 3, behind the reset synchronizer.

.. list-table::
   :header-rows: 1

   * - sign-off, ``func``
     - top-final-v4
     - top-final-v6
   * - setup, SS
     - -96.6 ps (1,113 endpoints, 36.1 ns)
     - -58.1 ps (621 endpoints, 12.2 ns)
   * - output setup, SS
     - met (+25.9 ps)
     - -10.5 ps (2 outputs)
   * - hold, SS / TT / FF
     - -16.0 / -9.0 / -14.0 ps
     - met

``make flat-timing`` (top-flat-v6, both netlists with each bank copy's
SPEF, one corner a session) read::

   flat: func slow setup -101.4 ps hold 23.4 ps
   flat: func fast setup 105.3 ps hold -9.5 ps
   flat: shift slow setup 549.1 ps hold 23.4 ps
   flat: shift fast setup 691.8 ps hold -9.5 ps

Flat setup is 43 ps worse than sign-off's. Its worst paths start at the
input ``c3_wr_valid`` and end at write select registers of port 3. The
flat script keeps the port budgets of ``func.sdc`` as written, counted
from the register that the SDC names, where sign-off and the flow count
them from the mean clock arrival; how much of the 43 ps that accounts for
was not measured in this pass. The hold miss
lies inside bank 3: the spine's broadcast valid into
``u_bank3/u_queue1.input_valid_q`` (-9.5 ps, three endpoints at FF),
which the bank's timing view meets at the top. It is the kind of miss
that *signoff help closing* foresees at 4 to 6 ps, larger here; bank 3's
clock pin is reached 21.5 ps after the mean at FF (``4_cts_summary.txt``).

The scan shift simulation passed through all 24 chains (top-scan-v6), the
four-state simulation passed on the RTL and the synthesized netlist
(four-state-e), and the floorplan check passed on both placed levels
(top-floorplan-v6). ``make top-views`` wrote the top's views. The
``clocks`` check of the same sign-off run ended later::

   FAIL  clocks       15 of 16 items passed, 6733 s
           fail port_skew/func/SS/clk: 0.051478 ns (at most 0.04715), core[0].u_port.write_data_q[118]$_DFFE_PP_/CLK at 0.5811, mean 0.6326; 1 of 3385 port registers over

and a DRC run (``--only drc``, its own out folder) passed::

   PASS  drc          3 of 3 items passed, 3458 s

One port register's leaf lies too early; the fix, a leaf move nearer the
mean, has not been made.

ECO route in sessions of its own
--------------------------------

On v5 the ECO stage's router stopped with DRT-1231 at a pin that the
repair had not touched, and the retry could not read the pin's name,
because the router's message reached the log only after the error had
returned to the script. Commit ``1de967a`` splits the stage. The repair
session writes ``5_1_eco_repair.odb``, with the changed nets' wires
removed and their new global routes saved as guides, and
``flow/scripts/eco_route.sh`` runs the router on it in a session of its
own. When that session stops at a pin without access point, the script
reads the pin from the finished log, takes the wire off that pin's net
(``eco_unroute.tcl``) and starts the router again, at most six times. A retry no longer repeats the 45 minutes of repair.

The split rests on the router reading the guides from the database. A
probe on the bank's routed database checked it: 22 nets lost their wires
inside an incremental global route, the database was written, and a new
session ran ``detailed_route`` on it.

::

   have_routes 1
   [INFO DRT-0199]   Number of violations = 166.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   routed 1

The router's first pass still visits the whole die (13 minutes of the 29
at four threads on the bank), so an ECO route costs about as much as a
full one. The detailed route of the route stage was split the same way
(``c5ef6e7``): it starts from ``5_route_grt.odb``, and a stop during it
no longer repeats the global route and its repair.

Bank outline at 53%, second try
-------------------------------

The first try (bank-final-s, *Top layout v5*, section Bank outline)
missed setup by 11.8 ps at SS, where global route had read +0.7 ps. The
second (bank-final-u, scratch checkout, not committed) used the same
floorplan and raised the setup margin of the route stage's setup and hold
repairs from 10 to 25 ps, to cover that 12.5 ps gap between the global
route's estimate and the extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - bank-final-s (margin 10 ps)
     - bank-final-u (margin 25 ps)
   * - placed utilization
     - 53.04%
     - 53.04%
   * - setup at global route, SS
     - +0.7 ps
     - +21.1 ps
   * - setup extracted, SS
     - -11.8 ps
     - -4.3 ps (2 endpoints, -8.5 ps in all)
   * - hold extracted, FF
     - +10.3 ps
     - +9.8 ps
   * - cells
     - 16,239
     - 16,255

The worst path is the same: ``u_queue3.stored_q`` into ``wd_in[84]`` of
``u_sram0`` and ``u_sram1``, through two hold buffers of the route stage.
The second, ``hold8757`` (``BUFx2``), drives 19.0 fF of wire at 154.1 ps
of slew, which costs it 84.1 ps and the ``BUFx16f`` after it 87.9 ps.
The gap between global route and extraction grew to 25.4 ps, so a larger
margin does not close it. A sizing-only setup repair on the extracted
parasitics (a probe session, not routed) resized one cell and read
+19.8 ps at SS with hold unchanged (+9.8 ps at FF):

::

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -4.313 | ...
       final |       0 |       1 |        0 |      0 |     0 |    +0.0% |   19.834 | ...

A bank ECO stage was then written in the scratch checkout, like the
top's: extraction in a session of its own, sizing-only setup repair and
hold repair on the extracted parasitics, legalization with the unchanged
cells locked, and the ECO route in a session of its own. It resized one
cell and routed two nets again. Its router stopped in its second pass::

   [ERROR DRT-1231] Pin u_queue3.gen_entry\[4\].entry_q\[71\]$_DFF_P_/SE does not have access point

again at the scan enable of a flop that the repair had not touched. The
retry of ``eco_route.sh`` first found no cell for that name, because it
took the backslashes out, and the layout's names keep them (fixed in
``5820b4c``). With the pin's net alone taken off its wire, the second
start ended with no violation (125, 119, 119, 2 and 0 markers over its
passes, 25 minutes at five threads). The router reads 119 to 166 markers
on M1 and M2 in its first passes of every ECO route on the bank, where
the route stage had left none, and clears them from its fourth pass on.
From ``6_final_summary.txt`` of that bank (bank-final-v):

::

   worst_setup_slack_slow_ps 19.8
   worst_hold_slack_slow_ps 24.7
   worst_setup_slack_fast_ps 237.1
   worst_hold_slack_fast_ps 10.0
   total_negative_slack_ps 0.0

``signoff run signoff/mfs_bank.toml -j 4`` on that layout, from the
scratch checkout with an out folder of its own (bank-signoff-l, 24
minutes), passed::

   SIGNOFF PASS mfs_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

with setup +19.8 ps, hold +5.6 ps, die 27,644 um2 and 58.3 mW. The lock
check did not apply there, because the scratch checkout lies outside the
project's folder; the locked limits are the same files. The hold slack is
half that of the signed-off bank (+12.3 ps), and flat timing at the top
has read hold inside a bank a few picoseconds worse than the bank alone,
so this bank's hold needs a look in flat timing before it is taken.

The scripts are on the branch ``bank-53`` (``dc41d05``), where the ECO
route runs through ``eco_route.sh``; that form of the make rule has not
run end to end, its parts have (the scratch build above).

The bank's ECO stage and the 53% outline are not in the main line. The
bank's layout is the top's input, and a new bank starts the top again
from synthesis (about nine hours of its flow), which was then running on
the signed-off bank at 53.72%.

The bank at 53% built by make
-----------------------------

``make bank-final bank-views`` on the branch ``bank-53`` found the route
stage's stamp changed and started the bank's route again: the committed
``bank_route.tcl`` of ``dc41d05`` is not the one that routed bank-final-v
in the scratch checkout, whose stamp was overwritten, so the change cannot
be named. bank-final-v's figures therefore stand for a route script that
is not in the repository, and the bank is built again on that branch by
``make`` from committed files (bank-final-w).

Two flow changes were made on the branch first, since they start every
stage again and the top starts from synthesis on this bank anyway:

* The content stamps list the files of the checkout by their path within
  it (``ede3538``), where they had listed absolute paths, so a build folder
  moved to another checkout keeps its stamps. A stamp whose input is
  missing still stops the stage (seen on a scratch makefile, with a
  stamp's input removed: ``No rule to make target``).
* The corner libraries, the router's marker count, the corner reports,
  the summary's slack lines and the guard on nets into held cells are
  procs in ``flow_checks.tcl`` (``c651f11``, ``5522cda``), in place of a
  copy in every stage. The ``duplicates`` tool then lists 37 pairs in
  ``flow/`` where it had listed 53. A session that read each level's
  libraries through the new proc loaded 32 libraries for the bank and 34
  for the top, as the stages had, and the marker count gave 0 for a
  missing report and 2 for a report with two markers.

With the new scripts the bank was 53.04% placed, read +38.6 ps setup and
+9.0 ps hold at FF after the tree and +21.1 ps (as bank-final-u) and
+16.0 ps after global route, and detailed route
ended with no marker (48 min at four threads, 12.0 GB peak). Its ECO
stage waited for the top's final stage, since the two routers together
would not fit in memory, and was running when the branch was merged into
the main line; its final stage, views and sign-off run follow, and then
the top from synthesis on this bank.

``.ci/run`` passed on a clean clone of ``5522cda`` with an empty HOME::

   PASS  test
   PASS  ci-bank
   PASS  early
   PASS  check-floorplan
   PASS  mutants
   5 passed, 0 failed

The top's outline on the 53% bank
---------------------------------

bank-final-w's ECO stage gave bank-final-v's figures to the digit: -4.3 ps
before, one cell resized, +19.8 ps setup at SS and +10.0 ps hold at FF
after, 16,255 cells; its ECO route stopped once with DRT-1231 at the same
scan enable as before and ended clean on the second start. The route
script that differed therefore made no difference to the layout's
figures. ``signoff run signoff/mfs_bank.toml -j 4`` on it, from the
worktree of the build with its default out folder (bank-signoff-m, 22
minutes)::

   SIGNOFF PASS mfs_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

with setup +19.8 ps, hold +5.6 ps, die 27,644 um2, core 26,219 um2 and
58.3 mW. The lock check does not apply outside the project's folder; the
locked limits are the same files. ``make top-floorplan`` on the bank's
views laid out the top's outline (top-floorplan-v7)::

   floorplan: die_width_um 369.414
   floorplan: die_height_um 506.79
   floorplan: notch_width_um 73.926
   floorplan: notch_height_um 126.9
   floorplan: spine_width_um 70.038
   floorplan: core_area_um2 177654.6

The floorplan stage then stopped at its own check, since the bumps move
with the wider die::

   signoff/mfs_top_power.toml differs from the bumps of this grid: copy .../power_sources.toml over it

The regenerated file was committed (``87a24d8``). The stage had left its
database behind, and a second ``make`` accepted it without running the
check again. The check now runs at every ``make`` ahead of placement
(``top-power-sources``) and a failed floorplan stage removes its database
(``c7a10e3``). It passed on the committed file and failed on a copy with
one line added.

Checks on the flow changes
--------------------------

``.ci/run`` passed on a clean clone of ``4a71964`` with an empty HOME
(test, ci-bank, early, check-floorplan and mutants). The ``duplicates``
tool, run over the changes since ``b71e9df``, lists the router-marker
count and the corner set-up as repeated in the new route scripts
(``top_droute.tcl``, ``top_eco_route.tcl``) and the older stages. Moving
them into ``flow_checks.tcl`` would change an input of every top stage
and start the running build again, so they stay repeated for now.
