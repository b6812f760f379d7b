t05: scan enable of the register domain and timing views from sign-off parasitics
==================================================================================

Run t05 takes two changes of release 1.1 through the top's flow and the partition's views, and judged them
with the sign-off command's timing checks, the crossings check, the scan simulation and the timing model
check before the clean rebuild (run r3).

- Chain 35 takes its own enable, ``scan_reg_en``, timed against ``reg_clk`` (design review T1). The
  stitching hook logged ``Scan: 86 reg_clk flops enabled by scan_reg_en``, and both enables are free in the
  top's ``scan_shift``.
- The partition's views are written from its sign-off parasitics with sign-off's derates set, and the
  top's model from both levels read flat (design review T2).

The partition's netlist and layout are those of release 1.0 (its final DEF is the same file). Its views were
written from the sign-off parasitics of run r2.

Views and derates
-----------------

The view session was run twice on the same parasitics, with and without the derates, and the two SS views
were compared arc by arc. The derates reach only the check arcs, and the delay arcs and clock tree paths
come out the same:

.. list-table::
   :header-rows: 1

   * - Arcs of the SS view
     - Count
     - Change with the derates set (ps)
   * - hold (rise and fall)
     - 821
     - +13.9 to +23.0
   * - setup (rise and fall)
     - 821
     - +13.4 to +24.6
   * - clock to output
     - 811
     - 0.0
   * - clock tree path, min and max
     - 2
     - 0.0

The top therefore keeps its own derates on the views' delay arcs, sets none on their check arcs, and the
view session scales the clock tree paths by 0.95 and 1.05 after writing.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Views
     - Flow's final setup (ps)
     - Hold buffers
     - Judged by
   * - e1
     - sign-off parasitics and derates, clock tree paths as written
     - +31.0
     - 5,707
     - ``signoff run --only timing``: slack, electrical, clocks, sdc, constrained, exceptions pass; setup
       +34.3 ps, hold +1.1 ps (``func`` FF, ``wr_data[218]`` into ``u_write_input``), ``scan_shift`` SS
       setup +71.7 ps and hold +13.4 ps with both enables free; 63,927 endpoints timed
   * - e2
     - as e1, clock tree paths scaled
     - +29.4
     - 5,219
     - the tree step: arrival target 572.9 ps at SS, every partition pin 4 to 7 ps before its target,
       ``u_part_5`` with one delay buffer

Run t04 had 4,747 hold buffers. The views' hold arcs are now 14 to 23 ps larger, and the layout keeps the
25 ps of extra hold uncertainty at the partitions' clock pins that run t04 set for the old views, so more
hold is repaired than flat timing needs. Release 1.1 keeps those margins, as planned, and the figures below
are the basis for setting them.

The first clean rebuild (r3) stopped at the top's ``crossings``: with ``scan_en`` free, 628 crossings from
``rst_n`` and ``reg_rst_n`` appear in ``scan_shift``, where ``test_mode`` bypasses the synchronizers. The
resets got an entry of their own for that mode, and ``signoff run --only crossings`` on the e1 layout then
passed 11 of 11 items.

Timing model check
------------------

The models of both levels were written from the e1 layout's timing run and the e2 views, and checked at
5 ps (``make timing-model-check``). Differences are model less flat, in ps. Every class passes:

.. list-table::
   :header-rows: 1

   * - Class
     - Partition SS
     - Partition FF
     - Top SS
     - Top FF
   * - clock pin
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / +0.00
     - 0.00 / +0.01
   * - address
     - 0.00 / +0.62
     - 0.00 / +0.25
     - 0.00 / +1.56
     - 0.00 / +0.73
   * - request
     - -0.01 / 0.00
     - -0.01 / 0.00
     - -0.01 / +1.47
     - -0.01 / +0.76
   * - read data
     - 0.00 / +0.64
     - 0.00 / +0.27
     - 0.00 / +1.69
     - 0.00 / +1.01
   * - lanes
     - -0.01 / +0.72
     - -0.01 / +0.31
     - -0.01 / +1.65
     - -0.01 / +0.81
   * - register port
     -
     -
     - -0.01 / +2.30
     - -0.01 / +1.68
   * - scan and test
     - 0.00 / +0.56
     - 0.00 / +0.26
     - 0.00 / +1.77
     - 0.00 / +1.05

Each cell gives the worst optimistic and the worst pessimistic arc. Before the top's model was written
flat, it was written from the top's layout with the partition's views, and its lanes were 11.8 ps
optimistic on hold and 13.2 ps pessimistic on setup at SS (``pt_in[706]``, 930 arcs beyond 5 ps). The
path reports place the cause in the partition's input wire: the view gives it to the top as a lumped pin
load of 18 fF driven by an ideal ramp, so the top's last buffer read 59.8 ps against 47.6 ps flat, and the
slew at the partition's first cell came out 156 ps against 130 ps. Across the 1,024 lanes the error follows
the pin's capacitance. Without the flat model, ``wr_valid``'s hold arc read 5.1 ps pessimistic once, on the
earlier layout of run r2; no such arc is beyond 5 ps on this one.

Lanes at the top's sign-off
---------------------------

The top's own sign-off still times each partition through its view, so the same error stays there. Hold on
the 1,024 lanes into ``u_part_0`` and ``u_part_4``, the first copy of each row, was read in ``func`` on the
layout of the clean rebuild (run r3) in two timer sessions outside the project's checks, one loaded as
sign-off loads the top and one flat, both with the reference register that sign-off picks. The first
session's per-lane slacks equal those of sign-off's own report within 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Copy, corner
     - Worst lane hold, sign-off (ps)
     - Worst lane hold, flat (ps)
     - Largest optimism of the view (ps)
     - Lanes beyond 5 ps
   * - ``u_part_0``, SS
     - +89.2
     - +84.9
     - 10.9
     - 122
   * - ``u_part_4``, SS
     - +99.4
     - +91.6
     - 10.9
     - 124
   * - ``u_part_0``, FF
     - +36.8
     - +33.8
     - 7.6
     - 76
   * - ``u_part_4``, FF
     - +36.6
     - +35.2
     - 7.6
     - 77

The view is never pessimistic there. The lanes keep 34 ps of hold or more in both readings, so the 25 ps of
extra uncertainty could come down to about 11 ps at the lanes. The project's flat timing script picks its
port reference register over the partitions' registers as well, and reads every port path 10.5 ps later at
SS (2.6 ps at FF) than sign-off does, which hides most of this difference there.
