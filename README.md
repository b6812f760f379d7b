# Moab-PBUF

Moab-PBUF is the shared cell buffer of one 200G port group in a router's traffic manager. It stores 256-bit
cells with their descriptors in 32 SRAM banks, writes each cell into an idle bank picked from a pseudo-random
start and returns its 12-bit address, and serves tagged reads out of order from an 8-entry lookahead window.
A 1,024-bit pass-through bus crosses it. The block is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) as
eight hardened partitions of four banks (`pbuf_partition`) around a spine of top logic (`moab_pbuf`).

![The top after routing](doc/images/moab_pbuf_routed.png)

The picture is the routed top of run r9, with the eight partition copies drawn as their abstracts, made by
`make pictures` (`scripts/layout_picture.tcl`) from its DEF. The routed partition of the same run is in
`doc/images/pbuf_partition_routed.png`, the bump map in `doc/bump_map.csv` and `doc/images/bump_map.png`,
and the IR maps of run r9 in `doc/images/ir_*.png` (`make bump-map`, `make ir-maps RUN=r9`).

## Targets and results

Release 1.4.2 comes from run r9, the clean rebuild of commit aaf21cd (`runs/r9_release.rst`), with the
development records in `runs/t08_hold_at_cause.rst` and `runs/t09_write_gate_margin.rst`. The figures below
are from run r9 except where the Run column says otherwise. The partition's database is the same file as in
runs r5 to r8. The SRAM views are typical only, so every figure on a path through an SRAM, and the SRAM power, is an estimate.

| Target | Specification | Measured | Run | Met |
|---|---|---|---|---|
| Core clock at SS, partition | 1.0 GHz, 30 ps setup and 8 ps hold uncertainty | setup +125.9 ps, hold +8.1 ps (sign-off, every mode and corner; hold from the routed repair's 8 ps margin) | r9 | yes |
| Core clock at SS, top | 1.0 GHz, as above | setup +5.0 ps on `mbist_en` to `rq_ready`, which has 70 ps from pin to pin, and +29.8 ps on every other path; hold +3.4 ps (sign-off, every mode and corner; hold from the 16 ps margin less that endpoint's fall) | r9 | yes |
| Flat timing across the hierarchy | no negative slack | setup +5.0 ps, hold +3.4 ps (every mode at SS and FF in OpenSTA, port reference among the top's registers as at sign-off) | r9 | yes |
| Views against flat timing at the partitions' inputs | within 5 ps (the timing models' bar) | every input class of all eight copies, every mode at SS and FF: +0.7 ps at worst | r9 | yes |
| Modes | functional, scan shift at 100 MHz, MBIST | all three timed at sign-off at both levels, both scan enables free in `scan_shift`, `mbist_en` free in `func` and timed there as a `clk` input with its 40% budget; 36 chains shift, and capture checks every flop with 0 mismatches, in simulation of both final netlists | r9 | yes |
| Input delays | write and read requests 550 ps, pass-through 450 ps, register port 4 ns, test inputs 40% | in the constraints of every mode, met with the slacks above | r9 | yes |
| Output delays | readies and cell address 500 ps, read data 400 ps, pass-through 450 ps, register port 4 ns | as above | r9 | yes |
| Write and read accepted | 95 of 100 cycles | 100% (workload run) | bench | yes |
| Read latency, idle bank | at most 14 cycles | 13 (latency run) | bench | yes |
| Port registers from the clock arrival target | within 30 ps | 19.6 ps (u_part_1, `scan_shift`, SS); the top's own 17.1 ps (`scan_shift`, SS) | r9 | yes |
| Partition clock pins from their target (the project's bound) | within 15 ps | 5.9 ps (u_part_6, early, `func` SS); a lane's capturing copy at most 4.6 ps after the launching one (bound 20 ps) | r9 | yes |
| Timing models against flat timing | within 5 ps | every arc of both models at SS and FF within 1.83 ps (the top's `wr_ready`, clock to output, SS); combinational arcs are not compared | r9 | yes |
| Partition utilization | 47% | 41.5% (150 x 150 um is the nearest outline on the bump grid) | r9 | no |
| Plain channels | at most 10 um | widest 0.096 um | r9 | yes |
| SLVT share | at most 35% of cells at each level | partition 4.1%, top 0.0% | r9 | yes |
| Static IR drop at 1.25 times peak, every placement | at most 3% per rail | VDD 2.41% (u_part_4), VSS 2.22% (u_part_5) | r9 | yes |
| Static IR drop at the workload, partition share | 0.6% | VDD 0.40%, VSS 0.40% | r9 | yes |
| Static IR drop at the workload, top share | 1.8% | VDD 1.52%, VSS 1.38% | r9 | yes |
| Hold buffers in each partition copy | fewer than release 1.2's 2,336, aim 1,200 | 580 (134 tree stage, 273 global route, 173 routed) | r9 | yes |
| Hold buffers at the top | fewer than release 1.2's 3,885, aim 2,000 | 3,078 (2,638 tree stage, 440 global route) | r9 | fewer, aim missed |
| Block standard-cell area (top plus eight partitions) | below release 1.2's 20,691.4 um2, aim 20,000 | 19,641.0 um2 (4,630.6 + 8 x 1,876.3) | r9 | yes |
| Block power at the workload | below release 1.2's 588.7 mW | 586.5 mW (top's own cells 25.7, each copy 70.09) | r9 | yes |
| Cells as placed, all levels | about 190,000 (estimate) | 132,992 placed with buffers, taps and the tree (34,536 + 8 x 12,307) | r9 | estimate off |
| Partition cells | at most 16,000 (twice the corrected plan of 7,763) | 7,935 at synthesis | r9 | yes |
| Top cells of its own | at most 28,000 (twice the estimate of 14,000) | 18,524 at synthesis | r9 | yes |
| Die area | partition 22,500 um2, top 292,382 um2 | 22,500 and 292,381 um2 | r9 | yes |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS, also under `--release`; top SIGNOFF OPEN (drc, a tool row), and under `--release` SIGNOFF FAIL on that row alone | r9 | no |

The power split is sign-off's instance power, on the boundary loads of release 1.2. The IR drop for each rail
of each placement is in the integration notes, section Power.

## Release 1.4.2 against releases 1.2 and 1.4.1

Release 1.3 turned off the router's padding in every hold repair of both levels and set each hold margin from
measured falls of hold slack, and release 1.3.1 gave the paths from the spines' write-gated registers into
other clock branches a hold margin of their own. Release 1.4.1 timed `mbist_en` as a `clk` input with the test
ports' 40% budget: the readies take the pin, the acceptance takes the same readies, and the allocator and the
partitions take one register of it (design review W1). Its readies rose again, and took requests, when
`mbist_en` fell within two edges of its rise. In release 1.4.2 both ready flops also load 0 at every edge at
which the pin or its register is high, so the readies stay low until the core reset has finished, however
briefly `mbist_en` is high. The path from the pin through the ready gate to the readies has 70 ps and is built
by hand in the layout. The top was laid out again, and its clock tree came out deeper, which moved the arrival
target L (`doc/release_notes.rst`, sections Release 1.4.2 and Release 1.4.1).

| Figure | Release 1.2 (r4) | Release 1.4.1 (r8) | Release 1.4.2 (r9) |
|---|---|---|---|
| Hold buffers, each partition copy | 2,336 | 580 | 580 |
| Hold buffers, top | 3,885 | 2,537 | 3,078 |
| Hold buffers, block | 22,573 | 7,177 | 7,718 |
| Block standard-cell area | 20,691.4 um2 | 19,594.7 um2 | 19,641.0 um2 |
| Block power at the workload | 588.7 mW (top's own cells 25.8) | 586.1 mW (top's own cells 25.3) | 586.5 mW (top's own cells 25.7) |
| Cells placed, all levels | 147,735 | 132,428 | 132,992 |
| Setup and hold at sign-off, partition | +106.4 / +19.1 ps | +125.9 / +8.1 ps | +125.9 / +8.1 ps |
| Setup and hold at sign-off, top | +49.5 / +6.5 ps | +5.4 / +3.1 ps | +5.0 / +3.4 ps |
| Flat timing, setup at SS / hold at FF | +48.3 / +6.5 ps | +5.4 / +3.1 ps | +5.0 / +3.4 ps |
| Arrival target L at SS / TT / FF | 506.2 / 382.8 / 313.6 ps | 515.8 / 390.0 / 319.0 ps | 538.3 / 407.4 / 332.9 ps |
| Timing models, largest difference from flat timing | 1.69 ps | 2.42 ps | 1.83 ps |

## Closed and open

Closed: timing at both levels in every mode and corner and flat across the hierarchy, the views against
flat timing at every partition input, the clock arrival target at every register, the partitions' clock pins
within the project's 15 ps bound, the IR targets, SLVT, channels, scan and MBIST in simulation, and the hold,
area and power recovery of release 1.3: every hold repair of both levels runs without padding, every hold
margin names the figure that set it, and the block's hold buffers (7,718 against 22,573), standard-cell area
and power are below release 1.2's. A request is taken exactly at an edge at which its valid and its ready are
high at the ports, also as a self-test starts, and none is taken from the first edge at which `mbist_en` is
high until a core reset has finished, however briefly it stays high. The testbench's `mbist` run offers both
requests from the cycle in which `mbist_en` rises, which fails on release 1.4's RTL, and around an `mbist_en`
high for one cycle and then for two, which fails on release 1.4.1's (`runs/r8_release.rst` and
`runs/r9_release.rst`, sections The check). It passes on this one. Every flop that takes `mbist_en` or its
register is on a path that `func` times with the budget. The paths on which hold falls the most from global
route to sign-off, those launched from the spines' write-gated registers into other clock branches (most of
them scan links), keep 6 ps more at the top's repairs: 22 ps, which covers the largest fall of that kind on every layout measured (21.7 ps, run t09).
Both timing models lie within 1.83 ps of flat timing at SS and FF, and `make handoff` passes. The partition's
whole sign-off gives SIGNOFF PASS, also under `--release`. The top's passes every check but drc, and so does
its release run (SIGNOFF FAIL on drc alone, 29 checks passed, record 20 of 20; `runs/r9_release.rst`, section
Top release run).

Open, each with its row in `signoff/pending`:

- Top drc (rule M4.W.3). 8,425 markers in run r9 (9,115 in run r8, 8,503 in run r7, 9,307 in runs r6 and r5,
  8,425 in run r4).
  Every marker sits on the M4 enclosure of a grid via that lands on an SRAM power pin inside a partition copy.
  The sign-off command draws a black box's pins only for macros that the top itself places, so the row's
  reason starts with 'tool:', and `make nested-pin-markers` places every marker on such a pin and stands in.
  The partition's own drc, which draws those pins, passes. Because of this row the top gives SIGNOFF OPEN, and
  SIGNOFF FAIL under `--release`, and the block is not signed off.
- Partition utilization, 41.5% against 47%. The logic is about a third of the estimate, and no logic is
  added to reach a size.

Also open, without a pending row:

- The top's hold buffers, 3,078, miss the aim of 2,000. The partition's command inputs ask the top for the
  hold that the spine route really gives, which doubled the endpoints that the top's tree stage repairs
  (2,729 against 1,421, run t08, trials j and a), the top's margin rose from 11 to 16 ps, and the write-gated
  paths' own margin cost 173 in run r6. Layouts of nearly the same netlist gave 2,446 to 3,111 in run r8's
  trials. In run r9 the tree builder built a deeper tree for the top (depth 9 to 18 against 8 to 16), and its
  tree stage repaired 2,213 endpoints against 1,908. Which paths make the difference was not measured.
- The drift of hold slack from global route to sign-off was not measured on run r9's layout. The general
  16 ps margin equals the largest fall of the other kinds of path measured before (16.0 ps on a write data
  input in run t08, trial i), with nothing to spare, and the top's worst hold at sign-off, +3.4 ps on
  `wr_data[193]` into `u_write_input.entry[469]`, is 12.6 ps below the margin.
- The path from `mbist_en` through the ready gate to `wr_ready` and `rq_ready` takes 65 ps of its 70 ps with
  three `BUFx6f`, and the layout keeps the repairs off it, since the router's timer reads it 77 ps worse than
  sign-off. Only sign-off and the flat timing in OpenSTA judge it.
- The timing model check compares setup, hold and clock-to-output arcs only. The top's combinational arcs,
  from `mbist_en` and `rst_n` to the readies, are written into its model but not held to flat timing.
- The project's clock arrival and view timing sessions run in the router with the inputs of a gate that carry
  one signal switching together, which sign-off's timer never does (run t09). The partition's views and model
  are written the same way.
- The arrival target L moved in release 1.3 (by +16.0, +10.3 and +6.4 ps from release 1.2's), in release 1.4
  (by -5.4, -5.7 and -6.2 ps from release 1.3.1's), in release 1.4.1 (by -0.7, +2.7 and +5.2 ps from
  release 1.4's) and again in release 1.4.2 (by +22.5, +17.4 and +13.9 ps from release 1.4.1's, with the
  deeper tree above), interface changes given in the integration and release notes, which the standalone constraints of
  `make handoff` carry.

Release 1.4.1 (4cd175f, run r8), release 1.4 (c6b4d83, run r7), release 1.3.1 (7c39d18, run r6), release 1.3 (99c64bb, run r5), release 1.2 (60da5fd, run r4), release 1.1 (46bf03c, run r3), release 1.0.1
(64b975d, run r2) and release 1.0 (01cce77, runs t04 and r1) are described in `doc/release_notes.rst`, with
how to rebuild each.

**RTL freeze.** The RTL is frozen as of run t03, with two later changes, for design review T1 (`scan_reg_en`)
and W1 (`mbist_en`, releases 1.4, 1.4.1 and 1.4.2). The floorplan uses a partition outline of 150 x 150 um and a
top die of 640.008 x 456.84 um. A later RTL change needs a reason from a report, a review or a failing test.

## Use

The test command is

    make ci

It runs the sign-off command's function checks (lock, design, bench, mutants) at both levels, synthesis and
equivalence, the partition's flow through placement with the project's layout checks and the equivalence of
its netlist, the early sign-off of both levels, and the failing cases of the project's own checks.

Other targets: `make synth`, `make equivalence`, `make layout-pbuf_partition`, `make layout-moab_pbuf`,
`make signoff` (both levels from the committed files to GDS, the sign-off command on each, then the
project's own scripts), `make handoff` (the hand-off views of both levels, after `make signoff`),
`make -k signoff-scripts` with `make scripts-summary`, `make view-timing-check`, `make scan-sim`, `make xcheck`, `make pictures`,
`make bump-map`, `make ir-maps RUN=NAME`, `make clock-notes-tables` and `make hold-repair-replay`. The build
folder is `build/`.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts (`FLOW_HOME`, default
`/opt/orfs/flow`) with the ASAP7 platform, and the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | testbench, reference model, SRAM models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement and scan scripts and settings by level |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/` | the project's own checks and generators |
| `tests/cases/` | inputs on which the project's own checks must fail |
| `doc/` | specification, interface, design review, clock and integration notes, release notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool include, synthesis script and tool notes |
