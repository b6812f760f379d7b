t09: a hold margin for the write-gated launches, and the model's joined inputs
===============================================================================

Release 1.3 (run r5) left two items open. The top's 16 ps hold margin did not cover the largest fall of hold
slack from global route to sign-off on every layout, and the scan links had no margin of their own. The top's
timing model missed the 5 ps bar on one arc. This run finds which paths make the tail, gives them a margin of
their own, and removes the model's error at its cause. Figures are at FF in ``func`` unless a line says
otherwise. The partition is not changed: its final database is run r5's (SHA-1 9a8d0bb).

The tail by clock branch
------------------------

``scripts/hold_drift_by_branch.py`` pairs each endpoint's hold slack at global route (the router's estimate on
``5_1_grt.odb``) with sign-off's, both from ``scripts/hold_buffer_classes.tcl`` sessions, and sorts the
endpoints under 40 ps at global route by the clock branch of the path's two ends. A branch is the clock gate
that a register's clock passes, or the root. The script traces it through the tree in the sign-off netlist.

.. list-table:: Largest fall of hold slack from global route to sign-off, in ps (endpoints under 40 ps)
   :header-rows: 1

   * - Launch, capture
     - t08 trial a
     - t08 trial i
     - r5
   * - spine write gate, another branch, data pins
     - 8.2
     - 20.9 (``u_spine_2.east_wcmd_target[1]``)
     - 9.2
   * - spine write gate, another branch, scan inputs
     - 14.0
     - 19.4 (``u_return_1.ret_data[137]``)
     - 15.5 (``u_refill_2.out_valid[2]``)
   * - input ports, data pins
     - 15.4
     - 16.0
     - 10.4
   * - root, same branch, scan inputs
     - 12.4
     - 14.2
     - 12.6
   * - every other kind
     - 13.2 or less
     - 13.0 or less
     - 9.7 or less

Every fall beyond the margin in these layouts is on a path launched from a spine's write-gated command
registers and captured outside that gate's branch: 357 scan links and 70 data paths in trial i. The paths
inside a write gate's own branch fall by 6.7 ps at most, and the read gates' paths by 4.1 ps. This matches
the cause found in run t08: the estimate reads the write gates' branches late, and it costs hold only where
the launch branch holds more of that wire than the capture branch. Run r4's 20.6 ps and trial e1's 21.7 ps (run t07)
were on scan links launched from the same registers.

The margin
----------

The top's layout constraints (``flow/moab_pbuf/layout.sdc``) now set a minimum delay of 6 ps on every path from
the 1,149 write-gated scan flops of the four spines, and 0 ps back on the paths that stay inside the same
gate's branch. A minimum delay adds to the hold requirement and keeps the clock arrivals, the library's hold
time and the uncertainty. On r5's sign-off netlist a scan link from ``u_spine_3.wcmd_data[46]`` lost exactly
6.00 ps of slack under it, a link inside ``u_spine_1``'s branch kept its 39.80 ps, and the path into
``u_part_1/wcmd_data[76]`` lost 6.00 ps. The exceptions are set once the tree is built and reach global route
through the written stage constraints. Both repairs therefore hold these paths at 22 ps, which covers the
largest fall of the kind (21.7 ps). Sign-off reads its own constraints and does not see them.

.. list-table:: Development layout w against release 1.3 (r5); the partition is the same file
   :header-rows: 1

   * - Figure
     - r5
     - w
   * - hold buffers at the top (tree stage, global route)
     - 3,674 (2,830, 844)
     - 3,847 (2,920, 927)
   * - endpoints that the repairs found (tree stage, global route)
     - 2,507, 1,043
     - 2,531, 1,110
   * - write-gated paths into other branches under 22 ps at global route
     - 104 scan links, 1 data path
     - none
   * - their largest fall, and their worst hold at sign-off
     - 15.5 ps, +11.6 ps
     - 12.6 ps, +18.3 ps
   * - top setup and hold at sign-off (every mode and corner)
     - +29.5, +8.9 ps
     - +37.5, +9.4 ps

The margin costs 173 hold buffers, and the top stays below release 1.2's 3,885. Sign-off's timing group
(``signoff run --only timing``) passed all 8 of its checks on layout w. The worst hold at sign-off, +9.4 ps, is
on a path of another kind. The largest fall of any kind on w is 12.6 ps.

Trial x: the repairs with every gate input alone
------------------------------------------------

The router by default times inputs of a gate that carry one signal as switching together, which sign-off's
timer never does (below). Trial x set single-input switching in the top's tree stage and global route,
on w's constraints. The repairs found 2,520 and 1,190 endpoints and inserted 2,907 and 1,038 hold buffers,
3,945 in all against w's 3,847. The setting was not taken into the layout, and trial x was not signed off.

The timing model's joined inputs
--------------------------------

In run r5 the top model's hold arc of ``wr_valid`` (falling) at SS read 401.60 ps against 396.50 ps in flat
timing. Both come from the router, and in the writer's own session ``report_checks`` read the same path at
396.50 ps. Only the model writer gave 401.60 ps. With fixed delays on one cell at a time, the whole gap came
from the AO32 before ``u_write_input.write_pointer``. ``wr_valid`` reaches that cell on B2 (through two hold
buffers) and on A1 (through an inverter and an AND2). The writer timed those two inputs as switching
together, which made B2 to Y 5.4 ps faster than any single arc of the cell. Flat timing did not join them.
With single-input switching, writer and flat timing agree at 395.75 ps. Sign-off's OpenSTA gives 395.745 ps on
the same flat design, and it agrees with the router alone on the other arcs that joining moves:

.. list-table:: Hold arcs at SS, falling, in ps
   :header-rows: 1

   * - Input
     - OpenSTA
     - router, inputs alone
     - router, inputs joined
   * - ``wr_valid``
     - 395.745
     - 395.751
     - 396.501
   * - ``rq_addr[0]``
     - 400.250
     - 400.185
     - 421.043
   * - ``rq_tag[0]``
     - 410.044
     - 410.092
     - 424.027
   * - ``test_mode``
     - 345.795
     - 345.626
     - 350.457

In run r4 ``wr_valid``'s worst endpoint was another register, and the AO32 before ``write_pointer`` had the
signal on one input alone. Run r5's unpadded repair put its hold buffers on the shared trunk, which made the
joined pair appear. ``flow/moab_pbuf/views.tcl`` and ``scripts/timing_model_check.tcl`` now time every input
alone, through the hook in ``tools/`` (``tools/README.rst``). Rerun on r5's files, the top model lies within
1.74 ps of flat timing at SS (``scan_out[12]``, clock to output) and within 2.38 ps at FF (setup of ``rst_n``).
172 arcs at SS and 147 at FF moved, by up to 20.85 ps at SS on hold of ``rq_addr``, ``rq_tag``, ``rq_valid`` and
``test_mode``. The partition's model and views are still written with inputs joined. Its model check passes, and
none of its 6,532 flat arcs moved.

The joined inputs also explain the difference of up to 15 ps between the router and sign-off on some input
paths that run t08 noted. The flat timing, clock arrival and view timing scripts still run in the router with
inputs joined, and were not changed.

Not run
-------

- Layout w was signed off with the timing group alone. Its whole sign-off, the project's scripts and the
  release runs are in run r6.
- The fall was not measured on layout x.
- The partition's flow was not run with single-input switching.
