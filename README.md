# Moab-PBUF

Moab-PBUF is the shared cell buffer of one 200G port group in a router's traffic manager. It stores 256-bit
cells with their descriptors in 32 SRAM banks, writes each cell into an idle bank picked from a pseudo-random
start and returns its 12-bit address, and serves tagged reads out of order from an 8-entry lookahead window.
A 1,024-bit pass-through bus crosses it. The block is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) as
eight hardened partitions of four banks (`pbuf_partition`) around a spine of top logic (`moab_pbuf`).

![The top after routing](doc/images/moab_pbuf_routed.png)

The picture is the routed top of run t03, with the eight partition copies drawn as their abstracts, made by
`make pictures` (`scripts/layout_picture.tcl`) from its DEF. The routed partition of the same run is in
`doc/images/pbuf_partition_routed.png`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 1.0 GHz | setup slack +87.7 ps, hold +15.3 ps (sign-off, every mode and corner) | t03 |
| Core clock at SS, top | 1.0 GHz | setup slack +35.1 ps, hold +13.5 ps (sign-off, every mode and corner) | t03 |
| Flat timing across the hierarchy | no negative slack | setup +21.1 ps, hold +1.4 ps (every mode at SS and FF) | t03 |
| Write and read accepted | 95 of 100 cycles | 100% (workload run) | bench |
| Read latency, idle bank | at most 14 cycles | 13 (latency run) | bench |
| Partition cells | 22,000 (estimate) | 7,806 at synthesis | t03 |
| Top cells of its own | 14,000 (estimate) | 18,490 at synthesis | t03 |
| Partition utilization | 47% | 42.0% | t03 |
| SLVT share | at most 35% | partition 3.2%, top 0.0% | t03 |
| Static IR drop in the partition | 0.6% | 0.40% VDD, 0.51% VSS at the workload's power | t03 |
| Static IR drop in the top | 1.8% | 1.54% VDD, 1.40% VSS at the workload's power | t03 |
| Static IR drop at 1.25 times peak, whole block | at most 3% per rail | 2.44% (VDD, u_part_4) | t03 |
| Port registers from the clock arrival target | within 30 ps | top 21.3 ps; partitions 9.7 to 24.8 ps, but u_part_5 38.0 ps | t03 |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS; top: SIGNOFF OPEN (drc) | t03 |

The figures come from run t03, recorded in `runs/t03_top_signoff.rst` and `runs/signoff.csv` at commit
6abad3b and later. The SRAM views are typical only, so every figure on a path through an SRAM is an estimate.

## Status

Both levels are routed to GDS. The partition's whole sign-off gives SIGNOFF PASS. The top's gives SIGNOFF
OPEN: every check passes but drc, which fails rule M4.W.3 on 9,195 via enclosures that stand on the SRAMs'
power pins inside the partition copies. The sign-off command draws a black box's pins only where the top
itself places the macro, so this item stands in `signoff/pending` with a 'tool:' reason, and
`make nested-pin-markers` places every marker on such a pin. The design is not signed off. Also open: the
registers of one partition copy (u_part_5) reach the clock 38.0 ps after the arrival target, against 30 ps.
Every open item stands in `signoff/pending`.

**RTL freeze.** The RTL is frozen as of run t03. The floorplan uses a partition outline of 150 x 150 um and a
top die of 640.008 x 456.84 um. A later RTL change needs a reason from a report, a review or a failing test.

## Use

The test command is

    make ci

It runs the sign-off command's function checks (lock, design, bench, mutants) at both levels, synthesis and
equivalence, the partition's flow through placement with the project's layout checks and the equivalence of
its netlist, the early sign-off of both levels, and the failing cases of the project's own checks.

Other targets: `make synth`, `make equivalence`, `make layout-pbuf_partition`, `make layout-moab_pbuf`,
`make signoff` (both levels from the committed files to GDS, the sign-off command on each, then the
project's own scripts), `make -k signoff-scripts` with `make scripts-summary`, `make scan-sim`,
`make xcheck`, `make pictures` and `make handoff` (the views of both levels for integration, after
`make signoff`). The build folder is `build/`.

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
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool include, synthesis script and tool notes |
