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

![mfs_top routed on the RTL at 56f1519 (top-final-v9): the four banks in mirrored pairs about the spine, the sensor at its south end and the logic in the corridor by the core ports](runs/mfs_top-final-v9.png)

## Targets and measured results

Figures come from the runs named, at the commits given; `runs/runs.csv`
lists every run. Slack before routing is with the flow's constraints and
estimated parasitics, so it is an estimate. SRAM timing rests on the kit's
one Liberty view and is an estimate too.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 943 ps, setup and hold met at SS and FF | bank: +5.2 ps setup (SS), +12.3 ps hold (FF), sign-off; top on the RTL at `35837d5`, sign-off: -58.1 ps setup (SS, `func`, 621 of 23,204 endpoints, 12.2 ns in all), -10.5 ps at two return valid outputs, hold met in both modes at every corner; extracted with the flow constraints: -60.7 ps and +2.9 ps (FF); top on the RTL at `56f1519`, sign-off: -50.4 ps setup (SS, `func`, 99 of 22,740 endpoints, 1.6 ns in all), hold met (+0.5 ps), outputs met; flat across both levels: -60.8 ps setup (SS) and -4.8 ps hold (FF) into bank 3's input registers; top on the RTL at `35837d5`: flat across both levels in `func`: -101.4 ps setup (SS) and -9.5 ps hold (FF) into bank 3's input registers; on the RTL at `8bbcfab`, sign-off: -96.6 ps setup (1,113 endpoints) and hold -9.0 to -16.0 ps at input ports | bank: bank-signoff-i at `6931e55`, bank-signoff-j at `c25bc9f`; top: top-signoff-v6-timing, top-final-v6 and top-flat-v6 (scripts `df6fd29`); top-signoff-v9-timing and top-flat-v9 on top-final-v9 (`06f7b94`); top-signoff-v4-timing on top-final-v4 (scripts `9041825`) |
| sensor clock | 50 MHz, asynchronous | no crossing between `clk` and `sensor_clk`; on the top, the sensor clock's 14 port registers within 3.3 ps of their mean | `make early-ci`; top-signoff-v4-timing |
| modes | `func` and `shift` | bank: both met at SS, TT and FF; top, sign-off in `shift`: setup and hold met; flat in `shift`: +473.6 ps setup (SS), -4.8 ps hold (FF), the path of `func` | bank-signoff-i; top-signoff-v9-timing, top-flat-v9 |
| sustained workload | at least 3.2 accesses per cycle | 4.00 | sign-off bench: bank-signoff-j at `35837d5`, top-function-g at `56f1519` |
| read latency, uncontended | at most 9 cycles | 8 | sign-off bench: bank-signoff-j at `35837d5`, top-function-g at `56f1519` |
| bank partition utilization | 53% | the main line sizes the bank's core for 53% of the placed design: 53.04% placed, +19.8 ps setup and +10.0 ps hold after its ECO stage (bank-final-w; rebuilt from an empty build folder with the same figures, bank-final-x), SIGNOFF PASS (bank-signoff-m, bank-signoff-n); the bank inside the last routed top is the earlier one, 53.72% placed and 55.2% routed | bank-final-w (`5522cda`), bank-final-x and bank-signoff-n (`54e94c7`); top-floorplan-v6 on bank-final-t |
| channels between partitions | at most 12 um | 10.008 um | top-floorplan-v9 on bank-final-x and top-final-v9 |
| SLVT share | at most 32% | bank 10.8%, top 15.5% placed | top-floorplan-v9 |
| static IR drop | bank 0.5%, top 1.5% (2% in all) | bank 0.26%; top, sign-off's ir check: 0.70% (VDD), 1.15% (VSS), 0.05% (`VDD_SENSOR`) | bank-signoff-j; top-ir-retry-d (sign-off 1.6d) on top-final-v4 |
| cells | bank about 20,000, spine about 16,000 | bank 11,724 at `QUEUE_DEPTH` 6; spine 47,663 synthesized on the RTL at `35837d5`; top 63,192 routed on the RTL at `56f1519` | ORFS synthesis; top-final-v9 |
| DRC, LVS | clean | bank clean; top: router clean (0 markers) on top-final-v6; on the RTL at `56f1519` sign-off's DRC passes and its routing check fails on 2 router markers (M6 shorts of one net at bank 1's edge); DRC and LVS clean in sign-off on top-final-v2 | bank-signoff-i, bank-signoff-n; top-final-v6, top-signoff-v9-routing; top-signoff-c |
| mutants, coverage | sign-off bars | bank 30 of 30 (all) and 20 of 20 (control); top 30 of 30 and 20 of 20; lines and branches covered at both levels (top 496 of 496 lines, 179 of 179 branches) | bank-signoff-j at `35837d5`, top-function-g at `56f1519` |

## Status

The design is not signed off. Its RTL was frozen at `ae7f8e7` and has
changed twice since on reasons from the top's sign-off slack reports, at
`1d1f622` and at `35837d5` (the return payload behind its own clock gate,
one copy of the write head's select for each reader's lookup); it stood
at `35837d5` for every layout below. A third change, on the same report's
reason, holds each port skid buffer's two requests in two entries under
pointers, so that a send moves only the pointers (`c52db8c`, `8c747d1`,
`56f1519`; run record *Top on the 53% bank, and the port's skid buffers
under pointers*): the RTL now stands at `56f1519`, where sign-off's
design, bench, coverage and mutant checks pass at the top
(top-function-g) and the top's placement on the 53% bank reads -46.4 ps
and -3.9 ns of total negative slack, against -61.9 ps and -14.7 ns on
the unchanged RTL (top-place-v8c, top-place-v7). The specification's
section RTL freeze gives each change and why. `mfs_bank` has a SIGNOFF PASS from a whole sign-off run
(both modes, every corner, DRC and LVS) on its layout rebuilt from an
empty build folder by the scripts of `6931e55` (bank-signoff-i), passed
again on the RTL and bench of `35837d5` (bank-signoff-j), and once more on a third machine, where the bank
was rebuilt from an empty build folder with the same figures
(bank-final-t, bank-signoff-k). That bank fills 53.72% of its core. The
main line now sizes the core for 53% of the placed design and adds an ECO
stage on the extracted bank (bank-final-w, 149.688 x 184.68 um, +19.8 ps
setup at SS and +10.0 ps hold at FF, the figures of bank-final-v), and a
whole sign-off run passes on it: SIGNOFF PASS, +19.8 ps setup, +5.6 ps
hold, 27,644 um2 (bank-signoff-m; the lock check does not apply in the
worktree it ran from, outside the project folder). On a fourth machine
`make bank-final bank-views NUM_CORES=4` rebuilt that bank from an empty
build folder in 2 h 03 min with the same figures to the digit
(bank-final-x), and a whole sign-off run from the project folder reads
SIGNOFF PASS with 28 checks passed, the lock check among them
(bank-signoff-n at `54e94c7`), and a second run, with `--record`, wrote
its figures to `runs/signoff.csv` (bank-signoff-o). `mfs_top` on the
RTL of `56f1519` was routed to GDS on that bank by `make top-final` with
the flow of `06f7b94` (top-final-v9) and misses setup there: sign-off
reads -50.4 ps at SS in `func` on 99 endpoints and 1.6 ns in all, while
hold and the outputs are met in both modes and every slew, load and
fanout limit holds (top-signoff-v9-timing); its layout keeps 2 router
markers. Before it, `mfs_top` on the RTL of `35837d5` was
routed to GDS by `make top-final` with the flow of `df6fd29`
(top-final-v6) and misses setup there: sign-off reads -58.1 ps at SS in
`func` on 621 endpoints and -10.5 ps at two return valid outputs, while
hold is met in both modes at every corner and every slew, load and fanout
limit holds (top-signoff-v6-timing). The earlier layout on the RTL of
`8bbcfab` (top-final-v4) had read -96.6 ps of setup and hold misses of 9
to 16 ps at input ports, and every other check but DRC passed on it
(top-signoff-v4-rest, and sign-off 1.6d's ir check, top-ir-retry-d).
Flat timing on v6 reads -101.4 ps of setup and -9.5 ps of hold into bank
3's input registers (top-flat-v6). The figures of v6 are from the build
of a third machine (run record *Third machine*; its picture is
`runs/mfs_top-final-v6.png`); the layout picture above is of the
pointer RTL's top, rebuilt on a fourth machine and routed to GDS with 2
router markers left (top-final-v9, run record *Fourth machine*). The last whole top sign-off run was on
an older layout (top-signoff-c, `runs/mfs_top-signoff.rst`); the top's
DRC passes on v6 and its clocks check fails there on one port register;
on v9 the DRC passes, the routing check fails on the 2 router markers
and the clocks check has not run.

Closed:

* the specification, interface, floorplan, budgets, protocol models,
  design review and integration notes in `doc/`;
* both Murphi models (`make model`, outside CI);
* the full RTL at `QUEUE_DEPTH` 6 and the testbench with twelve runs
  against its reference model: sign-off's lock, design, bench, coverage
  and mutant checks pass at both levels on `35837d5` (bank-signoff-j,
  top-function-d), and at the top on `56f1519` (top-function-g), with
  every line and branch covered and every mutant caught;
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
* on top-final-v6: flat timing across both levels with extracted
  parasitics in both modes at SS and FF (top-flat-v6, misses as below),
  the four-state simulation (four-state-e), the floorplan check on both
  placed levels (top-floorplan-v6) and the scan shift simulation through
  all 24 chains (top-scan-v6), all passed but flat timing.

Open (the top's items stand in `signoff/pending` with their reasons):

* the top's timing: on top-final-v9 (RTL `56f1519`) sign-off reads
  -50.4 ps of setup at SS in `func` on 99 endpoints (1.6 ns in all), from
  bank 0's return valid output across the spine into the return path's
  entry select, while hold and every output are met and every slew, load
  and fanout limit holds (top-signoff-v9-timing, `--only slack,electrical`).
  Flat timing reads -60.8 ps of setup at the return payload clock gate's
  enable behind `c2_ret_ready` and -4.8 ps of hold into bank 3's input
  registers (four endpoints at FF), which the bank's timing view meets at
  the top (top-flat-v9). Three RTL changes and the aligned port budgets
  took setup from -116.6 ps (top-final-v2) through -58.1 ps (top-final-v6)
  to -50.4 ps; what remains is logic depth in one cycle behind the banks'
  outputs and the ports' inputs (`signoff/pending`);
* the top on the 53% bank and the RTL of `56f1519`, rebuilt on a fourth
  machine from an empty build folder at the thread counts of the runs it
  repeats: placement, tree and global route give top-place-v8c's,
  top-cts-v8c's and top-grt-v8c's figures to the digit (top-place-v9 to
  top-grt-v9), the detailed route leaves 2 router violations
  (top-route-v9), and the ECO stage takes the extracted layout from
  -96.1 ps to -50.4 ps by the flow (top-eco-v9). The 2 router markers
  stay in the GDS (top-final-v9): M6 shorts of `bank_ret_data[216]` with
  `u_bank1`, where the router climbs to an M7 track just inside the
  bank's edge and drops into its M6 obstruction; neither router start
  cleared them, and sign-off's routing check fails on them
  (top-signoff-v9-routing), while its drc check passes (3 of 3, on 378
  of 1,887 windows). Sign-off's clocks check and the rest of a whole run
  have not run on v9; the floorplan check, the four-state simulation,
  flat timing and the scan shift simulation through all 24 chains have
  (top-floorplan-v9, four-state-f, top-flat-v9, top-scan-v9; run record
  *Fourth machine*), all passed but flat timing;
* the top's clocks: on top-final-v6 one port register of 3,385 is
  clocked 51.5 ps before the mean, over the 47.15 ps port-skew limit
  (top-signoff-v6-clocks); the top's DRC passes on v6
  (top-signoff-v6-drc), and a whole top sign-off run last ran on
  top-final-v2.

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
| `make bank-eco` | the bank's setup sizing and hold repair on its extracted routed layout, then the ECO route of the changed nets; `make bank-final` runs it before the final stage |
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
