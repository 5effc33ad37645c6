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

The route stage's global route was running when this record was written.

ECO route in sessions of its own
--------------------------------

On v5 the ECO stage's router stopped with DRT-1231 at a pin that the
repair had not touched, and the retry could not read the pin's name,
because the router's message reached the log only after the error had
returned to the script. Commit ``1de967a`` splits the stage. The repair
session writes ``5_1_eco_repair.odb``, with the changed nets' wires
removed and their new global routes saved as guides, and
``flow/scripts/top_eco_route.sh`` runs the router on it in a session of
its own. When that session stops at a pin without access point, the
script reads the pin from the finished log, takes the wires off every net
of the pin's cell (``top_eco_unroute.tcl``) and starts the router again,
at most six times. A retry no longer repeats the 45 minutes of repair.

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

Checks on the flow changes
--------------------------

``.ci/run`` passed on a clean clone of ``4a71964`` with an empty HOME
(test, ci-bank, early, check-floorplan and mutants). The ``duplicates``
tool, run over the changes since ``b71e9df``, lists the router-marker
count and the corner set-up as repeated in the new route scripts
(``top_droute.tcl``, ``top_eco_route.tcl``) and the older stages. Moving
them into ``flow_checks.tcl`` would change an input of every top stage
and start the running build again, so they stay repeated for now.
