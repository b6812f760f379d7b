# Moab-PBUF

Moab-PBUF is the shared cell buffer of one 200G port group in a router's traffic manager. It stores 256-bit
cells with their descriptors in 32 SRAM banks, writes each cell into an idle bank picked from a pseudo-random
start and returns its 12-bit address, and serves tagged reads out of order from an 8-entry lookahead window.
A 1,024-bit pass-through bus crosses it. The block is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) as
eight hardened partitions of four banks (`pbuf_partition`) around a spine of top logic (`moab_pbuf`).

![The top after routing](doc/images/moab_pbuf_routed.png)

The picture is the routed top of run r4, with the eight partition copies drawn as their abstracts, made by
`make pictures` (`scripts/layout_picture.tcl`) from its DEF. The routed partition of the same run is in
`doc/images/pbuf_partition_routed.png`, the bump map in `doc/bump_map.csv` and `doc/images/bump_map.png`,
and the IR maps of run r4 in `doc/images/ir_*.png` (`make bump-map`, `make ir-maps RUN=r4`).

## Targets and results

Release 1.2 comes from run r4, the clean rebuild of commit b3990b0 (`runs/r4_release.rst`), with the
development record in `runs/t06_hold_area_power.rst`. The SRAM views are typical only, so every figure
on a path through an SRAM, and the SRAM power, is an estimate.

| Target | Specification | Measured | Run | Met |
|---|---|---|---|---|
| Core clock at SS, partition | 1.0 GHz, 30 ps setup and 8 ps hold uncertainty | setup +106.4 ps, hold +19.1 ps (sign-off, every mode and corner) | r4 | yes |
| Core clock at SS, top | 1.0 GHz, as above | setup +49.5 ps, hold +6.5 ps (sign-off, every mode and corner) | r4 | yes |
| Flat timing across the hierarchy | no negative slack | setup +48.3 ps, hold +6.5 ps (every mode at SS and FF, port reference among the top's registers as at sign-off) | r4 | yes |
| Views against flat timing at the partitions' inputs | within 5 ps (the timing models' bar) | every input class of all eight copies, every mode at SS and FF: +0.7 ps at worst (r3: +10.9 ps) | r4 | yes |
| Modes | functional, scan shift at 100 MHz, MBIST | all three timed at sign-off at both levels, both scan enables free in `scan_shift`; 36 chains shift, and capture checks every flop with 0 mismatches, in simulation of both final netlists | r4 | yes |
| Input delays | write and read requests 550 ps, pass-through 450 ps, register port 4 ns | in the constraints of every mode, met with the slacks above | r4 | yes |
| Output delays | cell address 500 ps, read data 400 ps, pass-through 450 ps, register port 4 ns | as above | r4 | yes |
| Write and read accepted | 95 of 100 cycles | 100% (workload run) | bench | yes |
| Read latency, idle bank | at most 14 cycles | 13 (latency run) | bench | yes |
| Port registers from the clock arrival target | within 30 ps | 20.1 ps (u_part_2, SS); top's own 14.8 ps | r4 | yes |
| Timing models against flat timing | within 5 ps | see `runs/r4_release.rst`, section Timing models | r4 | yes |
| Partition utilization | 47% | 42.0% (150 x 150 um is the nearest outline on the bump grid) | r4 | no |
| Plain channels | at most 10 um | widest 0.096 um | r4 | yes |
| SLVT share | at most 35% of cells at each level | partition 3.6%, top 0.0% | r4 | yes |
| Static IR drop at 1.25 times peak, every placement | at most 3% per rail | VDD 2.42% (u_part_4), VSS 2.23% (u_part_5) | r4 | yes |
| Static IR drop at the workload, partition share | 0.6% | VDD 0.40%, VSS 0.40% | r4 | yes |
| Static IR drop at the workload, top share | 1.8% | VDD 1.53%, VSS 1.38% | r4 | yes |
| Top's hold buffers | fewer than release 1.1's 6,613 | 3,885 (run t04 had 4,747) | r4 | yes |
| Block standard-cell area (top plus eight partitions) | below release 1.1's 20,970.7 um2 | 20,691.4 um2 (4,699.3 + 8 x 1,999.0) | r4 | yes |
| Block power at the workload | below release 1.1's on the same basis | 588.7 mW against 593.3 mW (r3 restated) and 598.1 mW (r3 as recorded) | r4 | yes |
| Cells as placed, all levels | about 190,000 (estimate) | 147,735 placed with buffers, taps and the tree (35,151 + 8 x 14,073) | r4 | estimate off |
| Partition cells | at most 16,000 (twice the corrected plan of 7,763) | 7,935 at synthesis | r4 | yes |
| Top cells of its own | at most 28,000 (twice the estimate of 14,000) | 18,534 at synthesis | r4 | yes |
| Die area | partition 22,500 um2, top 292,382 um2 | 22,500 and 292,381 um2 | r4 | yes |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS, also under `--release`; top SIGNOFF OPEN (drc, a tool row), and under `--release` SIGNOFF FAIL on that row alone | r4 | no |

The power split is sign-off's instance power. The top's own cells take 25.8 mW (30.5 mW in r3, of which
the hold buffers 1.3 against 5.2 mW) and each partition copy 70.36 mW. Release 1.1's partition is restated
at 70.35 mW with `pt_out` loaded by its own `pt_in` pin (20 fF) instead of 25 fF, so that each lane wire
counts once on both sides, as it does now that the wire belongs to the receiving copy. The IR drop for each
rail of each placement is in the integration notes, section Power.

## Development after release 1.2

The flow on `main` no longer builds release 1.2's layout. Run t08 (`runs/t08_hold_at_cause.rst`) turned off
the router's padding in every hold repair of both levels, set each hold margin from measured falls of hold
slack, budgeted the lanes between abutted copies as a pair, counted the spine commands from 30 ps in scan
shift as in traffic, and let the repairs time the MBIST paths. Its development layout, built from commit
cba8156 and recorded with every sign-off check but drc (`runs/signoff.csv`), against release 1.2:

| Figure | Release 1.2 (r4) | Run t08 |
|---|---|---|
| Hold buffers, each partition copy | 2,336 | 580 |
| Hold buffers, top | 3,885 | 3,674 |
| Hold buffers, block | 22,573 | 8,314 |
| Block standard-cell area | 20,691.4 um2 | 19,739.9 um2 (4,729.5 + 8 x 1,876.3) |
| Block power at the workload | 588.7 mW (top's own cells 25.8) | 587.1 mW (top's own cells 26.4, each copy 70.09) |
| Cells placed, all levels | 147,735 | 133,716 (35,260 + 8 x 12,307) |
| Setup and hold at sign-off, partition | +106.4 / +19.1 ps | +125.9 / +8.1 ps |
| Setup and hold at sign-off, top | +49.5 / +6.5 ps | +29.5 / +8.9 ps |
| Flat timing, setup at SS / hold at FF | +48.3 / +6.5 ps | +28.5 / +7.3 ps |
| Arrival target L at SS / FF | 506.2 / 313.6 ps | 527.1 / 325.9 ps |

The partition's record run passed its 27 checks, drc not run. The top's passed 27 and failed `levels`
alone, because the partition's report is partial. Flat timing, the views against flat timing (0.7 ps at
worst), the clock arrival checks, IR, SLVT, scan and the four-state check passed on these runs. Release 1.3
is not yet rebuilt from a clean checkout, its release runs and hand-off were not run, and neither was drc
on these layouts. Open from run t08:

- The top repairs hold to 16 ps, the largest fall from global route to sign-off on its first unpadded
  layout. Other layouts fell further (20.9 ps in trial i, 20.6 ps on scan links in r4), so the margin does
  not cover every layout, and the scan links have no margin of their own. The cause was found: the
  global-route estimate prices the tree on lower layers than detailed routing uses, and a clock gate far from
  its driver adds a long wire that it prices the same way. The estimate changes that removed the tail (trials
  c and e) broke setup or the clock arrival window, and are not in the flow.
- L moved by 20.9 ps at SS and 12.3 ps at FF, more than the 5 ps that release 1.2 held. Release 1.3 must give
  the new target as an interface change, with the standalone constraints written from it.

## Closed and open

Closed: timing at both levels in every mode and corner and flat across the hierarchy, the views against
flat timing at every partition input, the clock arrival target at every register, the IR targets, SLVT,
channels, scan and MBIST in simulation, the hold, area and power recovery of release 1.2, and the
partition's whole sign-off (SIGNOFF PASS, also under `--release`). The top's whole sign-off passes every
check but drc, and so does its release run (SIGNOFF FAIL on drc alone, 29 checks passed, record 20 of 20;
`runs/r4_release.rst`, section Top release run).

Open, each with its row in `signoff/pending`:

- Top drc (rule M4.W.3, 8,425 markers in run r4). Every marker sits on the M4 enclosure of a grid via that lands on
  an SRAM power pin inside a partition copy. The sign-off command draws a black box's pins only for macros
  that the top itself places, so the row's reason starts with 'tool:', and `make nested-pin-markers` places
  every marker on such a pin and stands in. The partition's own drc, which draws those pins, passes. Because
  of this row the top gives SIGNOFF OPEN, and SIGNOFF FAIL under `--release`, and the block is not signed
  off. The release run tried the row again and found the same 8,425 markers.
- Partition utilization, 42.0% against 47%. The logic is about a third of the estimate, and no logic is
  added to reach a size.

Also open, without a pending row:

- In release 1.2 the layout's hold repairs pad paths that already meet their margin (run t07). Run t08
  removes that padding on `main`; see Development after release 1.2 above.
- The arrival target L moved with the partition's shorter tree (506.2, 382.8 and 313.6 ps at SS, TT and FF
  against 535.5, 406.2 and 333.1 ps), an interface change given in the integration and release notes.

Release 1.1 (46bf03c, run r3), release 1.0.1 (64b975d, run r2) and release 1.0 (01cce77, runs t04 and r1)
are described in `doc/release_notes.rst`, with how to rebuild each.

**RTL freeze.** The RTL is frozen as of run t03, with one later change for design review T1 (`scan_reg_en`). The floorplan uses a partition outline of 150 x 150 um and a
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
