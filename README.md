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
| core clock | 943 ps, setup and hold met at SS and FF | bank: +5.2 ps setup (SS), +12.3 ps hold (FF), sign-off; top on the RTL at `8bbcfab`, sign-off: -96.6 ps setup (SS, `func`, 1,113 of 22,432 endpoints), hold -16.0 ps (SS), -9.0 ps (TT) and -14.0 ps (FF) at input ports in both modes; extracted with the flow constraints: -126.6 ps and +0.4 ps (FF); flat across both levels in `func`: -131.4 ps and +0.4 ps; before the RTL change, sign-off: -116.6 ps setup (2,896 endpoints), -10.5 ps hold (FF) | bank: bank-signoff-i at `6931e55`, bank-signoff-j at `c25bc9f`; top: top-signoff-v4-timing and top-flat-v4 on top-final-v4 (scripts `9041825`); top-final-v2 (RTL `ae7f8e7`, scripts `c7b6523`) |
| sensor clock | 50 MHz, asynchronous | no crossing between `clk` and `sensor_clk`; on the top, the sensor clock's 14 port registers within 3.3 ps of their mean | `make early-ci`; top-signoff-v4-timing |
| modes | `func` and `shift` | bank: both met at SS, TT and FF; top, sign-off in `shift`: setup met, hold as in `func`; flat in `shift`: +478.1 ps setup (SS), -0.9 ps hold (FF) | bank-signoff-i; top-signoff-v4-timing, top-flat-v4 |
| sustained workload | at least 3.2 accesses per cycle | 4.00 | sign-off bench: bank-signoff-j and top-function-d at `35837d5` |
| read latency, uncontended | at most 9 cycles | 8 | sign-off bench: bank-signoff-j and top-function-d at `35837d5` |
| bank partition utilization | 53% | 53.72% placed (core sized for 53% of the synthesized cells), 55.2% routed with the tree and repair buffers; a core sized for 53% placed (53.04%) passes sign-off with a bank ECO stage, on the branch `bank-53` and not in the main line | top-floorplan-v4 (`make check-floorplan`), bank-signoff-j; bank-final-v and bank-signoff-l (`dc41d05`) |
| channels between partitions | at most 12 um | 10.008 um | top-floorplan-v4 on the placement of top-final-v4 |
| SLVT share | at most 32% | bank 10.7%, top 11.1% placed | floorplan check on bank-place; placement of top-final-v4 |
| static IR drop | bank 0.5%, top 1.5% (2% in all) | bank 0.26%; top, sign-off's ir check: 0.70% (VDD), 1.15% (VSS), 0.05% (`VDD_SENSOR`) | bank-signoff-j; top-ir-retry-d (sign-off 1.6d) on top-final-v4 |
| cells | bank about 20,000, spine about 16,000 | bank 11,724 at `QUEUE_DEPTH` 6; spine 47,663 synthesized; top 59,785 routed | ORFS synthesis; top-final-v4 |
| DRC, LVS | clean | bank clean; top: router clean (0 markers) on top-final-v4; DRC and LVS clean in sign-off on top-final-v2 | bank-signoff-i; top-final-v4; top-signoff-c |
| mutants, coverage | sign-off bars | bank 30 of 30 (all) and 20 of 20 (control); top 30 of 30 and 20 of 20; lines and branches covered at both levels (top 487 of 487 lines, 174 of 174 branches) | bank-signoff-j and top-function-d at `35837d5` |

## Status

The design is not signed off. Its RTL was frozen at `ae7f8e7` and has
changed twice since on reasons from the top's sign-off slack reports, at
`1d1f622` and at `35837d5` (the return payload behind its own clock gate,
one copy of the write head's select for each reader's lookup); it stands
at `35837d5`, and the specification's section RTL freeze gives each
change and why. `mfs_bank` has a SIGNOFF PASS from a whole sign-off run
(both modes, every corner, DRC and LVS) on its layout rebuilt from an
empty build folder by the scripts of `6931e55` (bank-signoff-i), passed
again on the RTL and bench of `35837d5` (bank-signoff-j, recorded in
`runs/signoff.csv`), and once more on a third machine, where the bank
was rebuilt from an empty build folder with the same figures
(bank-final-t, bank-signoff-k). `mfs_top` was routed to GDS on the RTL
of `8bbcfab` by `make top-final` (top-final-v4, scripts of `9041825`) and
misses timing there: sign-off reads -96.6 ps of setup at SS and hold
misses of 9 to 16 ps at input ports (top-signoff-v4-timing), and every
other check but DRC passes on that layout (top-signoff-v4-rest, and
sign-off 1.6d's ir check, top-ir-retry-d). The layout on the RTL of
`35837d5` (top-final-v5) reached its routed database, -78.5 ps of setup
at SS and -9.1 ps of hold at FF extracted before the ECO stage, and was
lost with its machine before that stage could route. It is being rebuilt
on the third machine (top-final-v6) by the flow of this commit, whose ECO
route now runs in sessions of its own and starts again past a pin without
access point (run record *Third machine*). Its placement and clock tree stage gave v5's figures to the digit
(placement -67.5 ps and -13.6 ns of total negative slack; after the tree
-63.9 ps setup at SS and -12.8 ps hold at FF, 58,568 cells, all
estimated), and its global route was running at this commit. The top's
sign-off figures below are v4's. The last whole top sign-off run was on
an older layout (top-signoff-c, `runs/mfs_top-signoff.rst`).

Closed:

* the specification, interface, floorplan, budgets, protocol models,
  design review and integration notes in `doc/`;
* both Murphi models (`make model`, outside CI);
* the full RTL at `QUEUE_DEPTH` 6 and the testbench with twelve runs
  against its reference model: sign-off's lock, design, bench, coverage
  and mutant checks pass at both levels on `35837d5` (bank-signoff-j,
  top-function-d), with every line and branch covered and every mutant
  caught;
* the bank from synthesis to GDS with the team's own stages, signed off
  (`runs/mfs_bank-route.rst`, bank-signoff-i and bank-signoff-j), and its
  hand-off views, each corner in a session of its own, with the bank's
  clock tree in every arc;
* the top from synthesis to GDS on the RTL at `8bbcfab` (top-final-v4),
  with the ECO stage, and before that on the RTL before the change
  (top-final-v2): scan stitching (seven spine chains and one on
  `sensor_clk`, with the banks' chains 24 in all), its clock tree balanced
  against the banks' insertion delay (`runs/mfs_top-cts.rst`), global
  routing without overflow, detailed routing without a router marker,
  fill, the GDS with the banks' layout, extraction, and its hand-off
  views (LEF and Liberty for each corner, each in a session of its own);
* the top's static IR drop: sign-off's ir check passes on top-final-v4 at
  sign-off 1.6d (0.70% VDD, 1.15% VSS, 0.05% `VDD_SENSOR`,
  top-ir-retry-d), and its `tool:` row is removed;
* the flow's port budgets: the flow's stages now count them from the mean
  clock arrival as sign-off does (`align_port_budgets` in
  `constraints/mfs_top/flow.sdc`); on the v4 layout the flow then reads
  sign-off's -96.6 ps of setup, where it had read -126.6 ps, and its
  input hold within 6 ps of sign-off's, where it had read 30 to 38 ps
  better;
* on top-final-v4: flat timing across both levels with extracted
  parasitics in both modes at SS and FF (top-flat-v4), the four-state
  simulation (four-state-d), the floorplan check on both placed levels
  (top-floorplan-v4), the scan shift simulation through all 24 chains
  (top-scan-v4).

Open (the top's items stand in `signoff/pending` with their reasons):

* the top's timing: on top-final-v4 sign-off reads -96.6 ps setup at SS
  in `func` (1,113 endpoints, 36.1 ns in all) and hold misses of 9 to
  16 ps at input ports in both modes; flat timing reads -131.4 ps. The
  misses were read endpoint by endpoint (run record *Top layout v5*):
  the return payload behind the ready inputs and the registers behind
  the send decision, which the RTL change at `35837d5` addresses, and
  the input hold, which the aligned port budgets address. Whether they
  close is known only once top-final-v6 is routed and signed off;
* top-final-v6: at this commit it has passed its clock tree stage and its
  global route is running; detailed route, the ECO stage, final, GDS, views, sign-off, flat
  timing and the project's scripts have not run on it. The ECO route's
  retry past DRT-1231 has run on the bank only (run record *Third
  machine*, section Bank outline);
* the bank's outline stands at 53.72% placed in the main line. A core
  sized for 53% placed (53.04%, die 149.688 x 184.68 um) with a 25 ps
  setup margin in the route stage and an ECO stage on the extracted bank
  passes sign-off (+19.8 ps setup, +5.6 ps hold; bank-final-v,
  bank-signoff-l), and waits on the branch `bank-53`, because a new bank
  starts the top again from synthesis;
* the top's DRC has not run on a layout since top-final-v2.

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
| `make top-grt`, `make top-route` | the top's global route and repair, then its detailed route from the saved global route |
| `make top-eco` | the top's clock-pin slew, slew, setup and hold repair on its extracted routed layout, then the ECO route of the changed nets in sessions of its own (`flow/scripts/eco_route.sh`); `make top-final` runs it before the final stage |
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
