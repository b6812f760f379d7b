# Moab-PBUF

Moab-PBUF is the shared cell buffer of one 200G port group in a router's traffic manager. It stores 256-bit
cells with their descriptors in 32 SRAM banks, writes each cell into an idle bank picked from a pseudo-random
start and returns its 12-bit address, and serves tagged reads out of order from an 8-entry lookahead window.
A 1,024-bit pass-through bus crosses it. The block is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) as
eight hardened partitions of four banks (`pbuf_partition`) around a spine of top logic (`moab_pbuf`).

![The top after routing](doc/images/moab_pbuf_routed.png)

The picture is the routed top of run r3, with the eight partition copies drawn as their abstracts, made by
`make pictures` (`scripts/layout_picture.tcl`) from its DEF. The routed partition, whose layout runs t04 and r3 share, is in
`doc/images/pbuf_partition_routed.png`, the bump map in `doc/bump_map.csv` and `doc/images/bump_map.png`,
and the IR maps of run r3 in `doc/images/ir_*.png` (`make bump-map`, `make ir-maps`).

## Targets and results

Release 1.1 comes from run r3, the clean rebuild of commit a0e0766 (`runs/r3_release.rst`), with the
development record in `runs/t05_scan_enable_views.rst`. The SRAM views are typical only, so every figure
on a path through an SRAM, and the SRAM power, is an estimate.

| Target | Specification | Measured | Run | Met |
|---|---|---|---|---|
| Core clock at SS, partition | 1.0 GHz, 30 ps setup and 8 ps hold uncertainty | setup +87.7 ps, hold +15.3 ps (sign-off, every mode and corner) | r3 | yes |
| Core clock at SS, top | 1.0 GHz, as above | setup +32.2 ps, hold +8.5 ps (sign-off, every mode and corner) | r3 | yes |
| Flat timing across the hierarchy | no negative slack | setup +21.1 ps, hold +11.1 ps (every mode at SS and FF) | r3 | yes |
| Modes | functional, scan shift at 100 MHz, MBIST | all three timed at sign-off at both levels, both scan enables free in `scan_shift`; 36 chains shift and capture in simulation of both final netlists | r3 | yes |
| Input delays | write and read requests 550 ps, pass-through 450 ps, register port 4 ns | in the constraints of every mode, met with the slacks above | r3 | yes |
| Output delays | cell address 500 ps, read data 400 ps, pass-through 450 ps, register port 4 ns | as above | r3 | yes |
| Write and read accepted | 95 of 100 cycles | 100% (workload run) | bench | yes |
| Read latency, idle bank | at most 14 cycles | 13 (latency run) | bench | yes |
| Port registers from the clock arrival target | within 30 ps | 25.0 ps (u_part_5, SS); top's own 16.9 ps | r3 | yes |
| Timing models against flat timing | within 5 ps | every class of both models at SS and FF; worst pessimistic +2.52 ps, worst optimistic -0.01 ps | r3 | yes |
| Partition utilization | 47% | 42.0% (150 x 150 um is the nearest outline on the bump grid) | r3 | no |
| Plain channels | at most 10 um | widest 0.096 um | r3 | yes |
| SLVT share | at most 35% of cells at each level | partition 3.2%, top 0.0% | r3 | yes |
| Static IR drop at 1.25 times peak, every placement | at most 3% per rail | VDD 2.44% (u_part_4), VSS 2.39% (u_part_5) | r3 | yes |
| Static IR drop at the workload, partition share | 0.6% | VDD 0.40%, VSS 0.51% | r3 | yes |
| Static IR drop at the workload, top share | 1.8% | VDD 1.55%, VSS 1.40% | r3 | yes |
| Cells as placed, all levels | about 190,000 (estimate) | 153,176 placed with buffers, taps and the tree (38,096 + 8 x 14,385); 80,892 logic cells in run t04 | r3 | estimate off |
| Partition cells | at most 16,000 (twice the corrected plan of 7,763) | 7,806 at synthesis | r3 | yes |
| Top cells of its own | at most 28,000 (twice the estimate of 14,000) | 18,530 at synthesis | r3 | yes |
| Die area | partition 22,500 um2, top 292,382 um2 | 22,500 and 292,381 um2 | r3 | yes |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS, also under `--release`; top SIGNOFF OPEN (drc, a tool row) | r3 | no |

The IR drop for each rail of each of the eight placements is in the integration notes, section Power.

## Closed and open

Closed: timing at both levels in every mode and corner and flat across the hierarchy, the clock arrival
target at every register, the IR targets, SLVT, channels, scan and MBIST in simulation, and the partition's
whole sign-off (SIGNOFF PASS). The top's whole sign-off passes every check but drc.

Open, each with its row in `signoff/pending`:

- Top drc (rule M4.W.3, 7,590 markers in run r3). Every marker sits on the M4 enclosure of a grid via that lands on
  an SRAM power pin inside a partition copy. The sign-off command draws a black box's pins only for macros
  that the top itself places, so the row's reason starts with 'tool:', and `make nested-pin-markers` places
  every marker on such a pin and stands in. The partition's own drc, which draws those pins, passes. Because
  of this row the top gives SIGNOFF OPEN, and the block is not signed off.
- Partition utilization, 42.0% against 47%. The logic is about a third of the estimate, and no logic is
  added to reach a size.

Release 1.1 closed two items of release 1.0 (design review T1 and T2). The top's `scan_shift` mode times
both scan enables free: chain 35 on `reg_clk` has its own enable, `scan_reg_en`, an RTL change after the
freeze, so that neither enable crosses between the clocks. And both levels' Liberty models agree with flat
timing within 5 ps in every arc class. The top's own sign-off still reads the partitions through their
views, which are up to 10.9 ps optimistic on the lanes' hold at SS, and the top's layout keeps 25 ps of
extra hold margin there (`runs/t05_scan_enable_views.rst`).

Also open, without a pending row:

- The top's `signoff run --release` was not run for release 1.1, because the top's whole sign-off of the
  clean rebuild took the time (its drc alone 2.5 hours). The partition's release run gives SIGNOFF PASS.
- The flat timing script picks its port reference register over every register, the partitions' included,
  where sign-off picks one among the top's own, so port paths read 10.5 ps later at SS (2.6 ps at FF) in
  flat timing than at sign-off. The flat figures above are therefore that much optimistic on input hold.
- The top's own sign-off reads the lanes' hold through the partition's views up to 10.9 ps better than
  flat timing (above); the layout's extra margin covers it, and no lane has less than 33.8 ps.

Release 1.0 (`doc/release_notes.rst`) comes from the database of run t04. On the clean rebuild, the
partition's `signoff run --release` gives SIGNOFF PASS and the top's SIGNOFF FAIL, on drc alone, the open
'tool:' item above (`runs/r1_release.rst`). Release 1.0.1 has the same design and layout, and repairs the
top's record rows, which release 1.0 had kept from run t04's constraints: `make signoff` on a fresh
checkout gives the partition SIGNOFF PASS and the top SIGNOFF OPEN on the drc row alone, and then runs the
project's scripts (`runs/r2_release.rst`).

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
`make -k signoff-scripts` with `make scripts-summary`, `make scan-sim`, `make xcheck`, `make pictures`,
`make bump-map` and `make ir-maps RUN=NAME`. The build folder is `build/`.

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
