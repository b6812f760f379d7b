=========================
Moab-PBUF top clock notes
=========================

The top ``moab_pbuf`` has two clock trees. ``clk`` starts at the west port, runs
along the spine and reaches the spine registers, the port registers in both
margins and the ``clk`` pins of the eight partition copies. ``reg_clk`` is a
small tree at the west end of the spine for the register port and the
``reg_clk`` scan chain. The arrival target L of ``clk`` is the mean clock
arrival at the top's own registers, which is also the reference of every port
budget (Moab-PBUF design specification, section Clock tree and arrival target).
Each partition's ``clk`` pin is reached at L less the partition's insertion
delay I_p, so that the partition's flops arrive at L as well.


Arrival target
==============

The figures below are from the routed layout with extracted parasitics, read in
one session with the slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 0 C)
libraries and the partition's SS and FF timing views. Arrivals are taken midway
between early and late, with the 5 % derates of the constraints. The typical
corner was not measured.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Target L (ps)
     - Registers
     - Earliest (ps)
     - Latest (ps)
     - Port registers, worst from L (ps)
   * - ``clk``
     - SS
     - 502.3
     - 5,635
     - 489.7
     - 516.5
     - +9.0
   * - ``clk``
     - FF
     - 311.7
     - 5,635
     - 302.0
     - 322.1
     - -8.1
   * - ``reg_clk``
     - SS
     - 69.4
     - 88
     - 69.1
     - 69.7
     - n/a
   * - ``reg_clk``
     - FF
     - 39.2
     - 88
     - 38.8
     - 39.6
     - n/a

The skew of ``clk`` over the top's registers is 26.8 ps at SS and 20.1 ps at FF.
Every one of the 883 registers on a port path lies within 9 ps of L, against
the specification's 30 ps.


Partition clock pins
====================

The partition's insertion delay I_p is its mean register clock arrival behind
its ``clk`` pin, which the partition's view session records with each view:
234.1 ps at SS and 137.0 ps at FF. The pin target is L - I_p.

.. list-table::
   :header-rows: 1

   * - Copy
     - Pin at SS (ps)
     - Flops at SS, from L (ps)
     - Pin at FF (ps)
     - Flops at FF, from L (ps)
   * - ``u_part_0``
     - 287.9
     - +19.6
     - 185.6
     - +10.9
   * - ``u_part_1``
     - 292.5
     - +24.2
     - 178.5
     - +3.8
   * - ``u_part_2``
     - 289.6
     - +21.4
     - 182.2
     - +7.5
   * - ``u_part_3``
     - 288.5
     - +20.3
     - 189.4
     - +14.7
   * - ``u_part_4``
     - 288.8
     - +20.6
     - 186.6
     - +11.9
   * - ``u_part_5``
     - 271.6
     - +3.4
     - 170.3
     - -4.4
   * - ``u_part_6``
     - 291.4
     - +23.2
     - 184.2
     - +9.5
   * - ``u_part_7``
     - 288.5
     - +20.2
     - 189.2
     - +14.6

The partition flops arrive within 25 ps of L at SS and within 15 ps at FF, all
but one copy late. A late capture takes hold margin from the spine into the
partitions' input registers (review finding R12). The top's timer sees this
through the views, and hold is repaired with 25 ps in hand.


How the trees are built
=======================

- The tree builder uses LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``) with a
  ``BUFx12f`` root and a skew limit of 25 ps. Clock wires are estimated on M5,
  since the platform's mean clock wire is about 2.5 times as resistive, and the
  tree is routed on M4 to M7.
- The builder treats each partition ``clk`` pin as a sink with the latest
  register arrival of the view (``max_clock_tree_path``), which is more than
  I_p, so it leads the pins too much. Right after the tree is built, a hook
  measures each pin at SS on placement estimates and puts LVT buffers in front
  of it, beside it in the spine, until the pin is as near L - I_p as a
  ``BUFx2`` or ``BUFx4`` can bring it. The buffers are kept out of later
  repair. Seven copies got one ``BUFx2`` and ``u_part_5`` none.
- The constraints are read again on the built tree, so that the port budgets
  count from the new L, and only then is timing repaired.
- The extracted layout reads the pins 10 to 20 ps later against L than the
  placement estimates did, and global-route estimates read the whole tree about
  40 ps later than extraction. The figures here are the extracted ones.

``scan_en`` is buffered as a high-fanout net: 448 buffers drive its 5,742 sinks,
with at most 136 ps of slew at a scan flop. Its paths are bounded to the 10 ns
shift period in the layout constraints, so that timing repair does not chase
them at 1 GHz.


Run
===

The figures come from the layout run on the synthesis netlist of the top's RTL
at commit c9f25af (the shortened allocator loop), with the partition's views
and GDS of its routed run at 05:26, through the flow in ``flow/moab_pbuf``. The
flow's own timer reads +7.8 ps of setup and +10.5 ps of hold slack on that
layout.
