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

![mfs_top routed (top-final-v4): the four banks in mirrored pairs about the spine, the sensor at its south end and the logic in the corridor by the core ports](runs/mfs_top-final-v4.png)

## Targets and measured results

Figures come from the runs named, at the commits given; `runs/runs.csv`
lists every run. Slack before routing is with the flow's constraints and
estimated parasitics, so it is an estimate. SRAM timing rests on the kit's
one Liberty view and is an estimate too.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 943 ps, setup and hold met at SS and FF | bank: +5.2 ps setup (SS), +12.3 ps hold (FF), sign-off; top on the RTL at `8bbcfab`, sign-off: -96.6 ps setup (SS, `func`, 1,113 of 22,432 endpoints), hold -16.0 ps (SS), -9.0 ps (TT) and -14.0 ps (FF) at input ports in both modes; extracted with the flow constraints: -126.6 ps and +0.4 ps (FF); flat across both levels in `func`: -131.4 ps and +0.4 ps; before the RTL change, sign-off: -116.6 ps setup (2,896 endpoints), -10.5 ps hold (FF) | bank: bank-signoff-i at `6931e55`; top: top-signoff-v4-timing and top-flat-v4 on top-final-v4 (scripts `9041825`); top-final-v2 (RTL `ae7f8e7`, scripts `c7b6523`) |
| sensor clock | 50 MHz, asynchronous | no crossing between `clk` and `sensor_clk`; on the top, the sensor clock's 14 port registers within 3.3 ps of their mean | `make early-ci`; top-signoff-v4-timing |
| modes | `func` and `shift` | bank: both met at SS, TT and FF; top, sign-off in `shift`: setup met, hold as in `func`; flat in `shift`: +478.1 ps setup (SS), -0.9 ps hold (FF) | bank-signoff-i; top-signoff-v4-timing, top-flat-v4 |
| sustained workload | at least 3.2 accesses per cycle | 4.00 | sign-off bench: bank-signoff-i and top-function-c at `6931e55` |
| read latency, uncontended | at most 9 cycles | 8 | sign-off bench: bank-signoff-i and top-function-c at `6931e55` |
| bank partition utilization | 53% | 53.0% at the floorplan, 53.72% placed, 55.2% routed with the tree and repair buffers | top-floorplan-v4 (`make check-floorplan`); bank-signoff-i |
| channels between partitions | at most 12 um | 10.008 um | top-floorplan-v4 on the placement of top-final-v4 |
| SLVT share | at most 32% | bank 10.7%, top 11.1% placed | floorplan check on bank-place; placement of top-final-v4 |
| static IR drop | bank 0.5%, top 1.5% (2% in all) | bank 0.26% (bank-signoff-i); top, sign-off's ir check: 2.25% (VDD) and 2.65% (VSS) at the bank instances' terminals, where its model feeds each bank's current in one column (a `tool:` item); project's check with the current fed along the bank's straps (`make ir-spread`): 0.73% (VDD), 1.20% (VSS), 0.05% (`VDD_SENSOR`) | bank-signoff-i; top-final-v2, runs top-signoff-a and top-ir-spread |
| cells | bank about 20,000, spine about 16,000 | bank 11,724 at `QUEUE_DEPTH` 6; spine 47,663 synthesized; top 59,785 routed | ORFS synthesis; top-final-v4 |
| DRC, LVS | clean | bank clean; top: router clean (0 markers) on top-final-v4; DRC and LVS clean in sign-off on top-final-v2 | bank-signoff-i; top-final-v4; top-signoff-c |
| mutants, coverage | sign-off bars | bank 30 of 30 (all) and 20 of 20 (control); top 30 of 30 and 20 of 20; lines and branches covered at both levels (top 485 of 485 lines, 174 of 174 branches) | bank-signoff-i and top-function-c at `6931e55` |

## Status

The design is not signed off. Its RTL was frozen at `ae7f8e7` and has
changed once since, at `1d1f622`, on the reason that the top's sign-off
slack report gave; it stands at `8bbcfab` (the specification's section
RTL freeze gives the change and why). `mfs_bank` has a SIGNOFF PASS from a
whole sign-off run (both modes, every corner, DRC and LVS) on its layout
rebuilt from an empty build folder by the scripts of `6931e55`
(bank-signoff-i, recorded in `runs/signoff.csv`; run record *Top closure
after the RTL change*). `mfs_top` is routed to GDS on that RTL by `make
top-final` from an empty build folder, ECO stage included (top-final-v4,
scripts of `9041825`, run record *Top closure after the RTL change*), and
misses timing. Sign-off's slack and electrical checks on that layout
(top-signoff-v4-timing) read -96.6 ps of setup at SS and hold misses of 9
to 16 ps at input ports, and its clocks and electrical checks meet every
limit (clock-pin slew at most 34.8 ps at TT, port registers within
27.4 ps of the mean). The
last whole sign-off run was on the layout before the RTL change
(top-signoff-c, `runs/mfs_top-signoff.rst`), which read SIGNOFF FAIL
with IR drop, slack, clocks and electrical open. On the new layout the
whole run has not been made as one run; its size, structure,
equivalence, gate-level simulation, RTL, LVS, parasitics, corners,
placement, grid, exceptions, constrained, SDC, crossings, macros,
power, routing and levels checks pass (top-signoff-v4-rest), the ir check stays open on
its `tool:` row (2.25% VDD and 2.65% VSS at the banks' terminals), and
DRC was not run on it.

Closed:

* the specification, interface, floorplan, budgets, protocol models,
  design review and integration notes in `doc/`;
* both Murphi models (`make model`, outside CI);
* the full RTL at `QUEUE_DEPTH` 6 and the testbench with twelve runs
  against its reference model: sign-off's lock, design, bench, coverage
  and mutant checks pass at both levels on `8bbcfab` (bank-signoff-i,
  top-function-c), with every line and branch covered and every mutant
  caught;
* the bank from synthesis to GDS with the team's own stages, signed off
  (`runs/mfs_bank-route.rst`, bank-signoff-i), and its hand-off views,
  each corner in a session of its own, with the bank's clock tree in every
  arc;
* the top from synthesis to GDS on the RTL at `8bbcfab` (top-final-v4),
  with the ECO stage (one clock leaf buffer, 15 hold buffers, 32 nets
  routed again, no router marker), and before that on the RTL before
  the change (top-final-v2): scan stitching (seven spine chains and one on
  `sensor_clk`, with the banks' chains 24 in all), its clock tree balanced
  against the banks' insertion delay (`runs/mfs_top-cts.rst`), global
  routing without overflow, detailed routing without a router marker,
  fill, the GDS with the banks' layout, extraction, and its hand-off
  views (LEF and Liberty for each corner, each in a session of its own);
* on top-final-v2, sign-off's size, design, structure, equivalence,
  bench, crossings, coverage, gate-level simulation, RTL, mutant,
  placement, grid, power, parasitics, corners, DRC, LVS, SDC,
  constrained, exceptions, macros, routing and levels checks pass;
* flat timing across both levels with extracted parasitics in both modes
  at SS and FF (top-flat-v4), the four-state simulation (both levels;
  the top on its RTL and synthesized netlist at `8bbcfab`, four-state-d),
  the floorplan check on both placed levels (top-floorplan-v4), the scan
  shift simulation (bank, four chains; top, all 24 chains on the final
  netlist of top-final-v4, top-scan-v4), and the top's IR drop with each
  bank's current fed along its straps (`make ir-spread` on top-final-v2,
  within 1.5% on every rail).

Open (the top's items stand in `signoff/pending` with their reasons):

* the top's timing: on top-final-v4 sign-off reads -96.6 ps setup at SS
  in `func` (1,113 endpoints, 36.1 ns in all; the worst a register path
  with 810 ps of logic from a port's write select into the broadcast
  valid registers) and hold misses of 9 to 16 ps at input ports in both
  modes; the flow's extraction reads -126.6 ps setup and +0.4 ps hold at
  FF, and flat timing -131.4 ps. The flow's worst paths start at the
  return ready inputs, where an input path loses about 150 ps of its
  window to the clock before any logic, about 65 ps of it the 5% early
  and late derates on the top's 670 to 730 ps of clock latency at SS,
  which follows from balancing the spine against the banks' own trees.
  The setup misses need shorter logic on those paths or less latency;
  the hold misses a repair with a larger margin at the input ports.
  The clock-pin slew and slew limits that top-final-v2 missed are met on
  top-final-v4;
* the IR item is a `tool:` row: sign-off's ir check feeds each bank's
  current into the top's grid in one column at the bank's centre and
  reads 2.25% (VDD) and 2.65% (VSS) at the banks' terminals (2.20% and
  2.59% when tried again, top-ir-retry; 2.25% and 2.65% on top-final-v4,
  top-signoff-v4-rest). The project's check (`make
  ir-spread`, `scripts/ir_spread.tcl`) stands in: with the current fed
  along the bank's straps it reads 0.73% (VDD), 1.20% (VSS) and 0.05%
  (`VDD_SENSOR`), and with the pins whole it gives the sign-off check's
  2.25%;
* the bank's outline stands at 53.7% placed and was not resized to 53%,
  which would mean a new bank layout, whose +5.2 ps of setup is not
  assured, and a new top.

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
| `make ir-spread` | the top's static IR drop with each bank's current fed along its supply straps, from the power table of the top's whole sign-off run |
| `make model` | the two Murphi models of the row-progress protocol (outside CI) |
| `make bank-final`, `make top-final` | each level to GDS, saving a database after every stage |
| `make top-eco` | the top's clock-pin slew, slew and hold repair on its extracted routed layout and an ECO route of the changed nets; `make top-final` runs it before the final stage |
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
