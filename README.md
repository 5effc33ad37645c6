# Camogli-MFS

Camogli-MFS is the shared motion-field store of a four-core 8K video
decoder. Each core writes 128-bit pairs of compressed motion records,
commits and releases CTU rows, and reads the committed rows of any core as
collocated candidates. A row-progress scoreboard makes a read wait for its
row's commit, counts a commit only once the core's earlier writes are in
the array, and keeps a writer off a ring row that its readers have not
released. The store holds 128 KB in 32 single-port SRAMs, spread over four
hardened bank partitions (`mfs_bank`) around a spine of top-level logic
(`mfs_top`), with the analog team's temperature and voltage sensor at the
spine's south end. It is implemented in ASAP7 at 943 ps.

![mfs_top placed (top-place-c): the four banks in mirrored pairs about the spine, the sensor at its south end and the logic in the corridor by the core ports](runs/mfs_top-place.png)

## Targets and measured results

Figures come from the runs named, at the commits given; `runs/runs.csv`
lists every run. Slack before routing is with the flow's constraints and
estimated parasitics, so it is an estimate. SRAM timing rests on the kit's
one Liberty view and is an estimate too.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 943 ps, setup and hold met at SS and FF | bank: +5.2 ps setup (SS), +12.3 ps hold (FF), extracted; top: -123.4 ps setup (SS), +2.6 ps hold (FF) after its clock tree, -141.1 ps and +2.9 ps at global route, with clock-gate enables limited by the RTL | bank: bank-signoff-f at `550ee46`; top: top-cts-e at `3ce20c7`, top-route-a |
| sensor clock | 50 MHz, asynchronous | no crossing between `clk` and `sensor_clk`; top sign-off timing not run | `make early-ci` |
| modes | `func` and `shift` | bank: both met at SS, TT and FF; top not yet timed by sign-off | bank-signoff-f |
| sustained workload | at least 3.2 accesses per cycle | 4.00 | sign-off bench, `550ee46` |
| read latency, uncontended | at most 9 cycles | 8 | sign-off bench, `550ee46` |
| bank partition utilization | 53% | 53.0% at the floorplan, 53.7% placed, 55.2% routed with the tree and repair buffers | `make check-floorplan` at `fac43be`; bank-signoff-f |
| channels between partitions | at most 12 um | 10.0 um | `make check-floorplan` on top-place-c |
| SLVT share | at most 32% | bank 10.7%, top 13.6% | `make check-floorplan` on bank-place and top-place-c |
| static IR drop | bank 0.5%, top 1.5% (2% in all) | bank 0.25%; top not yet run | bank-signoff-f |
| cells | bank about 20,000, spine about 16,000 | bank 11,724 at `QUEUE_DEPTH` 6; spine 41,704; top 54,009 after its tree | ORFS synthesis; top-cts-e |
| DRC, LVS | clean | bank clean; top: 152 router markers when its first detailed route was stopped, 5 after 27 iterations in a scratch rerun, no GDS yet | bank-signoff-f; top-route-a |
| mutants, coverage | sign-off bars | bank 30 of 30 (all) and 20 of 20 (control); top 30 of 30 and 19 of 20; lines and branches covered at both levels | bank-signoff-f at `550ee46`, top-function-a at `fbd0879` |

## Status

The design is not signed off, and its RTL is not frozen. `mfs_bank` has
a SIGNOFF PASS from a whole sign-off run (both modes, every corner, DRC and
LVS) on the layout that the scripts of commit `468687d` build, with the
bench of `550ee46`, recorded in `runs/signoff.csv`; `mfs_top` has none yet.

Closed:

* the specification, interface, floorplan, budgets, protocol models,
  design review and integration notes in `doc/`;
* both Murphi models (`make model`, outside CI);
* the full RTL at `QUEUE_DEPTH` 6, and the testbench with twelve runs
  against its reference model (sign-off's lock, design, bench, coverage
  and mutant checks pass at both levels);
* the bank from synthesis to GDS with the team's own stages, signed off
  (`runs/mfs_bank-route.rst`), and its hand-off views, each corner in a
  session of its own, with the bank's clock tree in every arc;
* the top through scan stitching (seven spine chains and one on
  `sensor_clk`), its clock tree balanced against the banks' insertion
  delay (`runs/mfs_top-cts.rst`) and global routing without overflow;
* the scan shift simulation (bank, four chains; top, all 24 chains on its
  stitched placement with the bank's final netlist), the four-state
  simulation (both levels), and the floorplan check on both placed levels.

Open (the top's items stand in `signoff/pending` with their reasons):

* the top's setup misses by up to 141 ps at global route. Every path that
  misses by more than 100 ps ends at a clock-gate enable that follows from
  the scoreboard's check of a port's head in the same cycle, so the fix is
  in the RTL, and RTL freeze waits for it;
* the top's detailed routing: the first one (top-route-a) was stopped at
  152 markers after 19 iterations, most of them shorts between the west
  edge's M4 port pins and the VDD via pads under the first M5 strap; a
  scratch rerun from the same global route reached 5 markers after 27
  (`runs/mfs_top-route.rst`). The strap now starts half a pitch in and
  router markers no longer stop the route stage, both committed but not
  yet run through routing, so the top's GDS, hand-off views, IR drop, flat
  timing and whole sign-off run are still to come;
* the bank's outline stands at 53.7% placed and was not resized;
* the top's hand-off views (`flow/scripts/top_views.tcl`, `make views`)
  have run only their constraints step, on the global route.

## Tools

The project needs the machine's `signoff` command, which is the sign-off:
only its SIGNOFF PASS at every level signs the design off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`) for synthesis, OpenROAD, Yosys,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform as installed,
and two Debian packages: `jq` (the flow reads the RTL lists from the design
files) and `rumur` (the protocol models).

## Use

| command | what it does |
|---|---|
| `make test` | the test command: sign-off's lock, design and bench checks at both levels |
| `make mutants` | sign-off's mutant check at both levels |
| `make ci-bank` | the bank from synthesis through global placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make early-ci` | sign-off's early checks on the placed bank and the synthesized top |
| `make check-floorplan` | the placed designs against the floorplan and scan targets |
| `make scan-shift`, `make four-state` | the scan shift simulation through every chain, and the four-state simulation after reset |
| `make flat-timing` | timing across both levels with extracted parasitics |
| `make model` | the two Murphi models of the row-progress protocol (outside CI) |
| `make bank-final`, `make top-final` | each level to GDS, saving a database after every stage |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) in `build/views/` |
| `make signoff` | every level from a clean checkout to GDS, then sign-off and the project's own scripts |

`.ci/run` installs what it uses and runs the first five rows. `build/` is
where every stage writes; it can be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and the sensor's stub |
| `tb/` | the self-checking testbench, its reference model and an SRAM model |
| `model/` | the Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the flow's own |
| `flow/` | ORFS synthesis settings and the team's Tcl stages by level |
| `views/sensor/` | the sensor's LEF, Liberty (slow, typical, fast) and behavioural model |
| `scripts/`, `tests/cases/` | the project's own checks and their inputs |
| `signoff/`, `designs/`, `design.json` | sign-off configurations, the locked limits and open items |
| `doc/` | specification, interface, floorplan, budgets, protocol models, design review and integration notes |
| `runs/` | the run table, a record of each run that decided something, and layout pictures |
