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

![mfs_top final layout on the RTL at 1d53ac7 (top-final-v12): the four banks in mirrored pairs about the spine, the sensor at its south end and the logic in the corridor by the core ports](runs/mfs_top-final-v12.png)

## Targets and measured results

Figures come from the runs named, at the commits given; `runs/runs.csv`
lists every run. Slack before routing is with the flow's constraints and
estimated parasitics, so it is an estimate. SRAM timing rests on the kit's
one Liberty view and is an estimate too.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 943 ps, setup and hold met at SS and FF | bank: +19.8 ps setup (SS), +5.6 ps hold, sign-off; top on the RTL at `1d53ac7` (top-final-v12), whole sign-off run: -85.2 ps setup (SS, `func`, 141 of 23,140 endpoints, 3.20 ns in all) and -13.7 ps from `rst_n` to `c2_rd_ready` (4 of 571 outputs), hold met (+3.7 ps, FF), `shift` met; flat across both levels: -85.2 ps setup (SS), hold met (+0.7 ps, FF); on the RTL before it (`56f1519`), top-final-v11: -25.7 ps setup, hold +4.2 ps | bank: bank-signoff-p at `89dae11`; top: top-signoff-v12 and top-flat-v12 on top-final-v12 (flow `1cb5582`); top-signoff-v11-timing on top-final-v11 (flow `b1e2306`) |
| sensor clock | 50 MHz, asynchronous | no crossing between `clk` and `sensor_clk`; on the top, the sensor clock's 14 port registers within 3.3 ps of their mean | `make early-ci`; top-signoff-v4-timing |
| modes | `func` and `shift` | bank: both met at SS, TT and FF; top, sign-off in `shift`: setup and hold met (+250.5 ps, +3.7 ps); flat in `shift`: 19,616 endpoints behind clock gates untimed by OpenSTA (see Open) | bank-signoff-n; top-signoff-v12, top-flat-v12 |
| sustained workload | at least 3.2 accesses per cycle | 4.00 | sign-off bench: bank-signoff-p at `89dae11`, top-bench-c at `2d757fa` |
| read latency, uncontended | at most 9 cycles | 8 | sign-off bench: bank-signoff-p at `89dae11`, top-bench-c at `2d757fa` |
| bank partition utilization | 53% | the bank's core is sized for 53% of the placed design: 53.04% placed, +19.8 ps setup and +10.0 ps hold after its ECO stage, SIGNOFF PASS; the routed top holds this bank | bank-final-y and bank-signoff-p (`89dae11`); top-floorplan-v12 |
| channels between partitions | at most 12 um | 10.008 um | top-floorplan-v12 on bank-final-y and top-place-v12 |
| SLVT share | at most 32% | bank 10.8%, top 12.3% placed | top-floorplan-v12 |
| static IR drop | bank 0.5%, top 1.5% (2% in all) | bank 0.26%; top, sign-off's ir check in the whole run: 2.13% (VDD) and 2.53% (VSS), each at a bank's centre, as if each bank's current entered at one point (a `tool:` row); the project's check with each bank's current along its straps: 0.77% (VDD), 1.13% (VSS), 0.05% (`VDD_SENSOR`) | bank-signoff-j; top-signoff-v12 (as on v10 and v11), top-ir-spread-v12 |
| cells | bank about 20,000, spine about 16,000 | bank 11,724 at `QUEUE_DEPTH` 6; spine 50,963 synthesized on the RTL at `1d53ac7`; top 63,712 in its final layout | ORFS synthesis (sign-off's size figure, top-signoff-v12); top-final-v12 |
| DRC, LVS | clean | bank clean; top on `1d53ac7`: sign-off's DRC, LVS and routing checks pass, router 0 markers | bank-signoff-p; top-eco-v12b, top-signoff-v12 |
| mutants, coverage | sign-off bars | bank 30 of 30 (all) and 20 of 20 (control); top 30 of 30 and 20 of 20; lines and branches covered at both levels (top 467 of 467 lines, 166 of 166 branches) | bank-signoff-p at `89dae11`; top-mutants-d and top-bench-c on the RTL at `1d53ac7` |

## Status

The design is not signed off. Figures below name their runs; those of the
top's layout come from the flow at `1cb5582` on the RTL at `1d53ac7`.

The RTL, the top's constraints and the sensor's views changed at
`e1a0f47` and `1d53ac7` (run record *Row progress without hangs, the
reset path in one cycle, and the sensor's earliest output*): a commit now
waits only for its own row's writes, every queued commit completes on its
own, a release or other message that waits on a full commit queue gets
`ready` in the next cycle, each path from `rst_n` to a ready or
`c<k>_ret_valid` output is timed in one cycle with `rst_n` on the south
edge between cores 2 and 3, and the sensor's outputs may change from the
clock edge on. Three bench runs drive the sequences that stopped the store
before the change and fail on that RTL; the protocol models were changed
with the design and pass (model-m). Sign-off's lock, design, bench,
coverage and mutant checks pass at the top on the new RTL (top-bench-c,
top-mutants-d), and CI passed in a clone at `8fa1ba7`.

Both levels were laid out again for it. The bank, rebuilt from an empty
build folder, has its figures of before to the digit and a whole sign-off
run reads SIGNOFF PASS (bank-final-y, bank-signoff-p). The top was placed,
clock-tree built, globally routed without overflow and detailed-routed
with 0 violations (top-place-v12 to top-route-v12). Its ECO stage clocked
157 registers later and sized and repaired hold on the extracted routed
layout (top-eco-v12); its ECO route now routes every net again along its
guide, since routing the changed nets alone stopped at pins without
access point, and ends with 0 router markers (top-eco-v12b), then the
final stage and the views (top-final-v12).

A whole sign-off run on top-final-v12 (top-signoff-v12, 82 minutes) reads
SIGNOFF FAIL with 26 checks passed, DRC, LVS, routing, clocks,
electrical, crossings, equivalence, the function checks and `shift` mode
among them. The slack check is open on -85.2 ps of setup in `func` at SS
(141 endpoints, behind the send decision) and -13.7 ps on four reset
paths to core 2's ready outputs; the ir check's `tool:` row is open as on
v10 and v11; the levels check failed because the bank's report predated
the port change at `1d53ac7`, and reads the bank's repeated whole run
(bank-signoff-q) in a run of its own (top-levels-v12). Its figures are in
`runs/signoff.csv`. Flat timing reads the same setup miss, meets hold in `func`, and fails
in `shift`, where OpenSTA leaves 19,616 endpoints behind clock gates
untimed (top-flat-v12); the scan shift through all 24 chains and the project's IR
check pass (top-scan-v12, top-ir-spread-v12). The four-state run passes on
the synthesized netlist and fails on the RTL, which Icarus Verilog does
not elaborate (four-state-h).

On the RTL before the change (`56f1519`), top-final-v11 had read -25.7 ps
of setup at sign-off with every other check but the ir row passing
(top-signoff-v11, 81 minutes). The row-progress change lengthened the
write check's path into the send decision: the flow's estimate at
placement went from -46.4 ps (top-place-v9) to -87.4 ps (top-place-v12).

The RTL was frozen at `ae7f8e7` and has changed four times since: for
the row-progress hangs and the reset path at `e1a0f47` and `1d53ac7`
(above), and on reasons from the top's sign-off slack reports at
`1d1f622`, at
`35837d5` (the return payload behind its own clock gate, one copy of the
write head's select for each reader's lookup) and at `56f1519` (each port
skid buffer's two requests held in two entries under pointers). The
specification's section RTL freeze gives each change and why.

`mfs_bank` has a SIGNOFF PASS: a whole sign-off run from the project
folder, lock included, on its layout rebuilt from an empty build folder
by `make bank-final bank-views NUM_CORES=4` (bank-final-x, 149.688 x
184.68 um, 53.04% placed; bank-signoff-n, +19.8 ps setup and +5.6 ps
hold; its figures in `runs/signoff.csv` from bank-signoff-o).

Closed:

* the specification, interface, floorplan, budgets, protocol models,
  design review and integration notes in `doc/`;
* both Murphi models (`make model`, outside CI);
* the full RTL at `QUEUE_DEPTH` 6 and the testbench with twelve runs
  against its reference model: sign-off's lock, design, bench, coverage
  and mutant checks pass at both levels, every line and branch covered
  and every mutant caught (bank-signoff-p, top-bench-c, top-mutants-d);
* the bank from synthesis to GDS with the team's own stages, signed off,
  and its hand-off views, each corner in a session of its own, with the
  bank's clock tree in every arc;
* the top from synthesis to GDS: scan stitching (seven spine chains and
  one on `sensor_clk`, with the banks' chains 24 in all), its clock tree
  balanced against the banks' insertion delay, global routing without
  overflow, detailed routing and the ECO route without a router marker,
  fill, the GDS with the banks' layout, extraction, and its hand-off
  views; sign-off's DRC, LVS, routing, clocks and electrical checks pass
  on it (top-signoff-v12);
* the flow's port budgets count from the mean clock arrival as sign-off
  does (`align_port_budgets` in `constraints/mfs_top/flow.sdc`);
* hold: sign-off meets it at the top in both modes (+3.7 ps at FF,
  top-signoff-v12), and flat timing across both levels meets it in `func`
  (+0.7 ps at FF, top-flat-v12);
* flat timing counts the port budgets from the reference pins that the
  top alone gives, as sign-off does (its worst input path equals
  sign-off's, -30.3 ps at `c2_ret_ready`).

Open (the top's items stand in `signoff/pending` with their reasons):

* **setup at the top** (row `mfs_top:slack`): top-final-v12 misses by
  85.2 ps in `func` at SS on 141 endpoints (top-signoff-v12). The worst
  path runs from a port's write column copy through the released-count
  lookup and the write check into the send decision and a broadcast
  valid register; the launching register is clocked 85 ps after the
  capturing one. Useful skew alone cannot close it: on the final layout
  90 of the 124 registers that miss have room for a later clock (the
  broadcast register 96.8 ps, which the ECO stage left alone), but port 0's write out-pointer copies
  (-70.6 ps) have none, since their own launched paths miss too
  (top-skew-room-v12). Four reset paths
  from `rst_n` to core 2's ready outputs miss by up to 13.7 ps. Closing
  needs a shorter send decision in the RTL, or the port registers clocked
  earlier, and a new layout;
* **flat timing in `shift`** (row `flat-timing`): OpenSTA passes no
  rising edge through a clock gate whose SE is held at 1, so 19,616
  endpoints behind the spine's and the banks' clock gates are untimed in
  the flat `shift` sessions, which fail on it (top-flat-v12); earlier flat
  runs reported that mode as met. Sign-off times those registers in
  `shift` and meets setup and hold;
* **four-state** (row `four-state`): Icarus Verilog 13 does not elaborate
  the scoreboard's completion loop, which indexes the queues' flags,
  assigned element by element, with loop variables. A text that reads the
  flags as flat vectors is proven equal (scoreboard-equiv-a) and passes
  the four-state run (four-state-fs); it goes into the RTL with the next
  layout, since it changes the routed top's synthesized netlist;
* **rules for the cores**: the models' limit runs show that in-order
  channels of two cores that each hold back the other's next row, and a
  release held across a clear of its slot, stop the store; no finite
  design removes the first, and the interface states both as rules;
* **IR drop at the top** (`tool:` row `mfs_top:ir`): sign-off's ir check
  reads 2.13% (VDD) and 2.53% (VSS) in the whole run, each worst at the
  centre of a bank's outline, as if each bank's current entered the grid
  at one point, again on top-final-v12; the project's `make ir-spread`
  stands in for it and reads 0.77% and 1.13% with each bank's current fed
  along its straps (top-ir-spread-v12). Run alone on an older layout the
  same check had read 0.70% and 1.15% (top-ir-retry-d).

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
| `make assertions`, `make assertions-negative` | every test of the bench alone, built with Verilator's `--assert` so that the RTL's concurrent assertions are checked, and the same on a copy of the RTL with a fault in the ports' write check, which passes only if that copy fails on `write_pass_still_holds` |
| `make ci-bank` | the bank from synthesis through global placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make early-ci` | sign-off's early checks on the placed bank and the synthesized top |
| `make check-floorplan` | the placed designs against the floorplan and scan targets |
| `make scan-shift`, `make four-state` | the scan shift simulation through every chain, and the four-state simulation after reset |
| `make flat-timing` | timing across both levels with extracted parasitics |
| `make skew-room` | a report of the routed top's setup misses with the room for a later clock at each register |
| `make ir-spread` | the top's static IR drop with each bank's current fed along its supply straps, from the power table of the top's whole sign-off run |
| `make model` | the two Murphi models of the row-progress protocol (outside CI) |
| `make bank-final`, `make top-final` | each level to GDS, saving a database after every stage |
| `make bank-eco` | the bank's setup sizing and hold repair on its extracted routed layout, then the ECO route of the changed nets; `make bank-final` runs it before the final stage |
| `make top-grt`, `make top-route` | the top's global route and repair, then its detailed route from the saved global route |
| `make top-eco` | the top's clock-pin slew, useful skew at the registers that miss setup, slew, setup and hold repair on its extracted routed layout, then the ECO route of every net along its global-route guide in sessions of its own (`flow/scripts/eco_route.sh`); `make top-final` runs it before the final stage |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) in `build/views/` |
| `make signoff` | every level from a clean checkout to GDS, then sign-off and the project's own scripts |

`.ci/run` installs what it uses and runs the first six rows. `build/` is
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
