Fourth machine: both levels rebuilt on the pointer RTL
=======================================================

The build folder of *Top on the 53% bank, and the port's skid buffers
under pointers* was lost with its machine. This record covers the
rebuild of both levels from committed files on a new machine, at the
commit ``54e94c7`` (RTL ``56f1519``), with each stage at the thread
count of the run it repeats. The figures of each run are in
``runs/runs.csv`` under the run's name. Slack before routing is the
flow's, with estimated parasitics, so it is an estimate.

The bank
--------

``make bank-final bank-views NUM_CORES=4`` from an empty build folder
took 2 h 03 min (bank-final-x): synthesis to the tree 13 minutes, detailed
route 46 minutes (12.0 GB peak), the ECO route 57 minutes in two starts
(the first stopped with DRT-1231 at ``u_queue3`` ``entry_q[71]`` SE, as
in bank-final-w, and ``eco_route.sh`` started it again), then the final
stage and the views of each corner in sessions of their own. Every
summary repeats bank-final-w to the digit; from ``6_final_summary.txt``::

   worst_setup_slack_slow_ps 19.8
   worst_hold_slack_slow_ps 24.7
   worst_setup_slack_fast_ps 237.1
   worst_hold_slack_fast_ps 10.0
   total_negative_slack_ps 0.0
   cells 16255
   cell_area_um2 2942.6

A whole sign-off run on it from the project folder (``signoff run
signoff/mfs_bank.toml -j 3``, 26 minutes; bank-signoff-n) ends::

   SIGNOFF PASS mfs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with lock 2 of 2, slack 36 of 36, +19.8 ps setup and +5.6 ps hold,
die 27,644 um2 and 58.3 mW. The run was made without ``--record``, so
``runs/signoff.csv`` still holds the figures of bank-signoff-j.

The top
-------

``make top-place NUM_CORES=12`` on bank-final-x's views, from synthesis
(51 minutes; top-place-v9). The floorplan is top-floorplan-v7's, and the
regenerated bump list equals the committed one. ``3_place_summary.txt``
repeats top-place-v8c to the digit::

   worst_setup_slack_ps -46.4
   total_negative_slack_ps -3859.0
   worst_hold_slack_ps -100.9
   cells 55222
   cell_area_um2 9837.2
   utilization_pct 68.00
