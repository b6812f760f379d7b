# Moab-PBUF

Moab-PBUF is the shared cell buffer of one 200G port group in a router's traffic manager. It stores 256-bit
cells with their descriptors in 32 SRAM banks, writes each cell into an idle bank picked from a pseudo-random
start and returns its 12-bit address, and serves tagged reads out of order from an 8-entry lookahead window.
A 1,024-bit pass-through bus crosses it. The block is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) as
eight hardened partitions of four banks (`pbuf_partition`) around a spine of top logic (`moab_pbuf`).

![The partition after routing](doc/images/pbuf_partition_routed.png)

The picture is the routed partition of run p03, drawn by `scripts/layout_picture.tcl` from its DEF.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 1.0 GHz | setup slack +102.8 ps, hold +12.6 ps at FF (sign-off) | p03 |
| Core clock at SS, top | 1.0 GHz | not signed off yet | t01 |
| Write and read accepted | 95 of 100 cycles | 100% (workload run) | bench |
| Read latency, idle bank | at most 14 cycles | 13 (latency run) | bench |
| Partition cells | 22,000 (estimate) | 7,920 at synthesis | s01, p03 |
| Top cells of its own | 14,000 (estimate) | 18,165 at synthesis | s01 |
| Partition utilization | 47% | 41.8% (sign-off) | p03 |
| SLVT share | at most 35% | partition 0.8% | p03 |
| Static IR drop in the partition | 0.6% of the 3% budget | 0.405% VDD, 0.347% VSS at the workload's power | p03 |
| Static IR drop at 1.25 times peak, whole block | at most 3% per rail | not measured yet | |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS; top not run yet | p04 |

The figures come from the runs named, recorded in `runs/`, on the commit that added each record. The SRAM
views are typical only, so every figure on a path through an SRAM is an estimate.

## Status

The partition is routed to GDS and its whole sign-off gives SIGNOFF PASS (run p04). The top is
being carried through its clock tree and routing. The design is not signed off. What is open stands in
`signoff/pending`.

## Use

The test command is

    make ci

It runs the sign-off command's function checks (lock, design, bench, mutants) at both levels, synthesis and
equivalence, the partition's flow through placement with the project's layout checks and the equivalence of
its netlist, the early sign-off of both levels, and the failing cases of the project's own checks.

Other targets: `make synth`, `make eqcheck`, `make layout-pbuf_partition`, `make layout-moab_pbuf`.
The build folder is `build/`.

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
