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

![mfs_top final layout on the previous RTL, at f1c441b (top-final-v14): the four banks in mirrored pairs about the spine, the notch at the north-east, the sensor at the spine's south end and the logic in the corridor by the core ports](runs/mfs_top-final-v14.png)

## Targets and measured results

Figures come from the runs named, at the commits given; `runs/runs.csv`
lists every run. Slack before routing is with the flow's constraints and
estimated parasitics, so it is an estimate. SRAM timing rests on the kit's
one Liberty view and is an estimate too.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 943 ps, setup and hold met at SS and FF | bank: +19.8 ps setup (SS), +5.6 ps hold, sign-off; top on the previous RTL (`f1c441b`, top-final-v14), sign-off's timing checks: -26.2 ps setup (SS, `func`, 36 of 23,125 endpoints, 0.345 ns in all, all on the return path), hold and `shift` met, the reset paths to the ready and return-valid outputs met; on the RTL at `1d53ac7` (top-final-v12): -85.2 ps setup | bank: bank-signoff-v on bank-final-aa (as bank-signoff-u on bank-final-z); top: top-signoff-v14-timing on top-final-v14 (flow `bfa4d9b`); top-signoff-v12 |
| sensor clock | 50 MHz, asynchronous | no crossing between `clk` and `sensor_clk`; on the top, the sensor clock's 14 port registers within 3.3 ps of their mean | `make early-ci`; top-signoff-v4-timing |
| modes | `func` and `shift` | bank: both met at SS, TT and FF; top, sign-off in `shift`: setup and hold met (+250.5 ps, +3.7 ps); flat in `shift`: 19,616 endpoints behind clock gates untimed by OpenSTA (see Open) | bank-signoff-n; top-signoff-v12, top-flat-v12 |
| sustained workload | at least 3.2 accesses per cycle | 4.00 | sign-off bench: bank-signoff-p at `89dae11`, top-bench-c at `2d757fa` |
| read latency, uncontended | at most 9 cycles | 8 | sign-off bench: bank-signoff-p at `89dae11`, top-bench-c at `2d757fa` |
| bank partition utilization | 53% | the bank's core is sized for 53% of the placed design: 53.04% placed, +19.8 ps setup and +10.0 ps hold after its ECO stage, SIGNOFF PASS; the routed top holds this bank | bank-final-y and bank-signoff-p (`89dae11`); top-floorplan-v12 |
| channels between partitions | at most 12 um | 10.008 um | top-floorplan-v12 on bank-final-y and top-place-v12 |
| SLVT share | at most 32% | bank 10.8%, top 12.3% placed | top-floorplan-v12 |
| static IR drop | bank 0.5%, top 1.5% (2% in all) | bank 0.26%; top, sign-off's ir check in the whole run: 2.13% (VDD) and 2.53% (VSS), each at a bank's centre, as if each bank's current entered at one point (a `tool:` row); the project's check with each bank's current along its straps: 0.77% (VDD), 1.13% (VSS), 0.05% (`VDD_SENSOR`) | bank-signoff-j; top-signoff-v12 (as on v10 and v11), top-ir-spread-v12 |
| cells | bank about 20,000, spine about 16,000 | bank 11,724 at `QUEUE_DEPTH` 6; spine 61,652 synthesized on the RTL at `4e31e41` (54,385 at `f1c441b`); top 63,712 in its final layout on `1d53ac7` | ORFS synthesis (sign-off's size figure, bank-signoff-r, top-signoff-v12); top-place-v15, top-place-v13; top-final-v12 |
| DRC, LVS | clean | bank clean; top on `1d53ac7`: sign-off's DRC, LVS and routing checks pass, router 0 markers | bank-signoff-p; top-eco-v12b, top-signoff-v12 |
| mutants, coverage | sign-off bars | bank 30 of 30 (all) and 20 of 20 (control); top 30 of 30 and 20 of 20 on the present RTL; lines and branches covered at both levels (top: 482 of 482, 167 of 167) | bank-signoff-t; top-mutants-g (`5c70d43`), top-coverage-g |

## Status

The design is not signed off. The RTL stands at `4e31e41`. No layout of
the top on this RTL has finished yet: in the table above, the core clock
row gives the top's layout on the previous RTL (`f1c441b`),
top-final-v14 (flow `bfa4d9b`, figures at `83830b3`), and the other
layout rows of the top come from top-final-v12, on the RTL at `1d53ac7`
(flow `1cb5582`).

Two RTL changes came at `4e31e41` (run record *One write a cycle again,
the reset synchronizer's ready stage, and the top's layout v15*; the
specification's section RTL freeze). The write channel of each port has
three entries, so a core can write once a cycle again: the bench's new
`write_rate` run read 400 writes in 599 cycles on the previous RTL and
reads 400 in 400 now, in every case, also while the core's read channel
waits (bench-write-rate-a to bench-write-rate-c). The reset synchronizer's stage for the ready outputs
takes the synchronized reset, where it took the first stage, which then
fed two flops and failed the crossings check (top-signoff-v14). On this
RTL, sign-off's lock, design and bench checks pass at both levels
(top-bench-g), the mutant check catches 30 of 30 and 20 of 20
(top-mutants-g), every assertion is checked in every bench test
(assertions-b), the `ring_lookup` run covers all three write entries
(bench-ring-entries-a), the protocol models follow the change and pass
(model-o), the four-state run passes on the RTL and its netlist
(four-state-j), and CI passes (ci-v15, ci-v15b; ci-v17 at `a0d6eee`). On a new machine the bank
was built again from the committed files with the figures of bank-final-z
to the digit (bank-final-aa), its whole sign-off run reads SIGNOFF PASS
(bank-signoff-v, as bank-signoff-u), and `make test` passes at both
levels with sign-off 1.6d (top-bench-h).

No layout of the top on this RTL is routed. Layouts v15 and v15b read
-130.7 ps and -101.3 ps after global route (top-grt-v15, top-grt-v15b),
nearly all on paths from the core inputs: the tree clocks every clock
gate some 200 ps ahead of the spine's registers, and the placer left the
return payload gates, the message ready registers and the logic in front
of them 250 um from their pins. The placement stage now holds such cells
at their input pins during global placement (run record *The top's
layout v16: each core's input stage held at its pins during global
placement*). Layout v16 held every port register behind a core input
(`8f31683`; run at `d43efca`, which changes only a comment): it read -48.0 ps after placement, -62.6 ps after the tree and
-35.6 ps after global route, TNS -1.9 ns, hold met at SS and FF and no
congestion (top-place-v16 to top-grt-v16), against -101.3 ps for v15b.
Its worst paths at global route are the message ready registers and core
2's return selects. It was not routed. Scratch placements on one set of
bank views then read -61.6 ps with no cell held and -6.1 ps with only the
message registers and the return stage's valid register and payload gate
held (top-place-probe-v16a, top-place-probe-v16b), so layout v17 holds
those 20 cells alone (`4b0b0c6`). With the routed bank's views, v17
read -47.0 ps after placement (TNS half of v16's) but -71.2 ps after the
tree, worse than v16, at core 1's message ready register, and hold misses
by 72.7 ps at SS at core 1's `message_type[1]` register, which v16's
repair after global route met (top-place-v17, top-cts-v17). After
global route v17 reads -44.4 ps, TNS -2.6 ns, hold met and no congestion
(top-grt-v17); its detailed route, at 62 violations after its third
iteration, had not ended at this landing. The placer's timing-driven
iterations still report a worst slack of about -2 ns (GPL-0106) in their
virtual repair; what that is remains open.

On the previous RTL, sign-off's timing checks on top-final-v14
(top-signoff-v14-timing) read setup -26.2 ps in `func` at SS on 36 of
23,125 endpoints, all on the return path from `u_bank0/ret_core[0]` to
`u_return.core[2].select[3]`; hold, `shift` and the reset paths'
max-delay group passed. The skew-room report on it (top-skew-room-v14)
found every missing register in `u_return` with room for a later clock
that covers its miss; the ECO stage gave them none, since its slack
search took the first path group returned, a reset path, rather than the
worst. It now takes the worst over every group (`flow/scripts/top_eco.tcl`
and `scripts/skew_room.tcl`); no layout has reached the ECO stage since.

On top-final-v12, a whole sign-off run read SIGNOFF FAIL with 26 checks
passed, DRC, LVS, routing, clocks, electrical, crossings, equivalence, the
function checks and `shift` mode among them; slack was open at -85.2 ps
of setup in `func` at SS behind the send decision and -13.7 ps on four
reset paths to core 2's ready outputs, which the two RTL changes address
(top-signoff-v12). The figures are in `runs/signoff.csv`.

`mfs_bank` has a SIGNOFF PASS with the present RTL and bench
(bank-signoff-v on bank-final-aa, as bank-signoff-u on bank-final-z: 149.688 x 184.68 um, 53.04% placed, +19.8 ps setup, +5.6 ps
hold).

Closed:

* the specification, interface, floorplan, budgets, protocol models,
  design review and integration notes in `doc/`;
* both Murphi models (`make model`, outside CI);
* the full RTL at `QUEUE_DEPTH` 6 and the testbench with its runs against
  the reference model: sign-off's lock, design, bench, coverage and
  mutant checks pass at both levels, every line and branch covered and
  every mutant caught (bank-signoff-u, top-bench-g, top-mutants-g,
  top-coverage-g); the RTL's assertions checked in every test
  (assertions-b);
* the four-state run on the RTL and the netlist (four-state-j);
* the bank from synthesis to GDS with the team's own stages, signed off,
  and its hand-off views, each corner in a session of its own, with the
  bank's clock tree in every arc;
* the top from synthesis to GDS on the previous RTL (top-final-v12):
  scan stitching (seven spine chains and one on `sensor_clk`, with the
  banks' chains 24 in all), its clock tree balanced against the banks'
  insertion delay, routing and the ECO route without a router marker,
  fill, the GDS with the banks' layout, extraction and hand-off views;
  sign-off's DRC, LVS, routing, clocks and electrical checks passed on it
  (top-signoff-v12);
* the flow's port budgets count from the mean clock arrival as sign-off
  does (`align_port_budgets` in `constraints/mfs_top/flow.sdc`);
* hold at the top in both modes on top-final-v12 (+3.7 ps at FF,
  top-signoff-v12), and flat across both levels in `func` (+0.7 ps at FF,
  top-flat-v12).

Open (the top's items stand in `signoff/pending` with their reasons):

* **reset synchronizer structure** (row `mfs_top:crossings`): the whole
  sign-off run on v14 failed the crossings check on `rst_n`; the RTL at
  `4e31e41` mends it, and the check has not yet run on a layout of it,
  since none is routed;
* **setup at the top** (row `mfs_top:slack`): top-final-v14, on the
  previous RTL, misses by 26.2 ps at SS on 36 endpoints, all on the return
  path (top-signoff-v14-timing); layouts v15, v15b and v16 of the present
  RTL read -130.7 ps, -101.3 ps and -35.6 ps at global route and were not
  routed, and v17 reads -44.4 ps after global route, its detailed route
  running at this landing (see Status);
* **flat timing** (row `flat-timing`): on top-final-v12 `func` at SS
  missed setup with the path above, and `shift` left 19,616 endpoints
  behind clock gates untimed, since OpenSTA passes no rising edge through
  a clock gate whose SE is held at 1. The flat script now holds the scan
  enable at the scan flops' SE pins and leaves the clock gates free
  (`0d2ef1c`); on top-final-v12 in `shift` at SS every endpoint was then
  timed and met (flat-try-shift). The whole `make flat-timing` has not
  run with it;
* **rules for the cores**: the models' limit runs show that in-order
  channels of two cores that each hold back the other's next row, and a
  release held across a clear of its slot, stop the store; no finite
  design removes the first, and the interface states both as rules;
* **IR drop at the top** (`tool:` row `mfs_top:ir`): sign-off's ir check
  read 2.13% (VDD) and 2.53% (VSS) on top-final-v10 to v12, each worst at
  the centre of a bank's outline, as if each bank's current entered the
  grid at one point; the project's `make ir-spread` stands in for it and
  read 0.77% and 1.13% with each bank's current fed along its straps
  (top-ir-spread-v12).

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
