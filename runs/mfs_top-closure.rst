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
