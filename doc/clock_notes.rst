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

The figures below come from run t03 (``make clock-arrival`` on the top's final
netlist and sign-off parasitics, one session for each corner, with the
partition's SS and FF timing views). Arrivals are taken midway between early
and late, with the 5 % derates of the constraints, in ``func`` mode. The
typical corner was not measured.

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock
     - Corner
     - Target L (ps)
     - Count
     - Earliest (ps)
     - Latest (ps)
     - Worst from L (ps)
   * - top spine
     - ``clk``
     - SS
     - 550.2
     - 2,430
     - 521.5
     - 552.1
     - 28.7
   * - top port registers
     - ``clk``
     - SS
     - 550.2
     - 883
     - 528.9
     - 545.4
     - 21.3
   * - register port
     - ``reg_clk``
     - SS
     - 66.8
     - 83
     - 66.4
     - 67.2
     - 0.4
   * - top spine
     - ``clk``
     - FF
     - 338.4
     - 2,430
     - 317.4
     - 347.5
     - 21.0
   * - top port registers
     - ``clk``
     - FF
     - 338.4
     - 883
     - 322.2
     - 342.4
     - 16.2
   * - register port
     - ``reg_clk``
     - FF
     - 38.0
     - 83
     - 37.5
     - 38.5
     - 0.5

The skew of ``clk`` over the top's spine registers is 30.6 ps at SS and 30.1 ps
at FF. The 883 port registers of the top lie within 21.3 ps of L, against the
specification's 30 ps.


Partition clock pins
====================

The partition's insertion delay I_p is its mean register clock arrival behind
its ``clk`` pin, which the partition's view session records with each view:
259.6 ps at SS and 146.7 ps at FF. In the top, with the wire into the pin, the
measured I_p is 264 to 267 ps at SS and 150 to 151 ps at FF. The pin target is
L - I_p.

.. list-table::
   :header-rows: 1

   * - Copy
     - Pin at SS (ps)
     - From its target (ps)
     - Flops at SS, worst from L (ps)
     - Pin at FF (ps)
     - From its target (ps)
     - Flops at FF, worst from L (ps)
   * - ``u_part_0``
     - 292.9
     - +7.3
     - 19.9
     - 195.8
     - +7.7
     - 13.5
   * - ``u_part_1``
     - 293.5
     - +9.7
     - 22.4
     - 191.9
     - +4.6
     - 10.4
   * - ``u_part_2``
     - 287.4
     - +1.7
     - 14.3
     - 187.5
     - -0.6
     - 6.3
   * - ``u_part_3``
     - 284.1
     - -1.5
     - 11.2
     - 190.4
     - +2.3
     - 8.1
   * - ``u_part_4``
     - 296.1
     - +12.2
     - 24.8
     - 193.8
     - +6.4
     - 12.3
   * - ``u_part_5``
     - 308.7
     - +25.4
     - 38.0
     - 198.4
     - +11.2
     - 17.0
   * - ``u_part_6``
     - 284.9
     - -0.8
     - 11.8
     - 185.3
     - -2.8
     - 8.6
   * - ``u_part_7``
     - 282.6
     - -3.0
     - 9.7
     - 189.0
     - +0.9
     - 6.8

Seven copies have their flops within 25 ps of L at SS, and all eight are within
17 ps at FF. ``u_part_5`` took one delay buffer at the tree step, and its flops
reach 38.0 ps past L at SS, against the 30 ps of the specification. This is
listed as open. A late capture takes hold margin from the spine into the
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
  repair. In run t03 ``u_part_5`` got one buffer and the other seven none.
- The constraints are read again on the built tree, so that the port budgets
  count from the new L, and only then is timing repaired.
- The extracted layout reads L about 35 ps earlier than the placement
  estimates did (550.2 against 584.7 ps at SS) and the pins about 25 ps
  earlier, and global-route estimates read the whole tree about 40 ps later
  than extraction. The figures here are the extracted ones.

``scan_en`` is buffered as a high-fanout net: 448 buffers drive its 5,742 sinks,
with at most 136 ps of slew at a scan flop. Its paths are bounded to the 10 ns
shift period in the layout constraints, so that timing repair does not chase
them at 1 GHz.


Run
===

The figures come from run t03: the top's RTL at the commit that builds the
reset bypass from instantiated cells, laid out through the flow in
``flow/moab_pbuf`` with the partition's views and GDS of the same run. The
flow's own timer reads +25.5 ps of setup and +16.5 ps of hold slack on that
layout, and sign-off reads +35.1 ps and +13.5 ps.
