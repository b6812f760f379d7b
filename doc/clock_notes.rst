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
     - 527.2
     - 5,332
     - 511.7
     - 538.0
     - -15.6
   * - ``clk``
     - FF
     - 328.1
     - 5,332
     - 317.6
     - 338.4
     - +8.7
   * - ``reg_clk``
     - SS
     - 72.9
     - 88
     - 72.4
     - 73.8
     - n/a
   * - ``reg_clk``
     - FF
     - 40.7
     - 88
     - 40.2
     - 41.4
     - n/a

The skew of ``clk`` over the top's registers is 26.3 ps at SS and 20.8 ps at FF.
Every one of the 881 registers on a port path lies within 16 ps of L, against
the specification's 30 ps.


Partition clock pins
====================

The partition's insertion delay I_p is its mean register clock arrival behind
its ``clk`` pin, which the partition's view session records with each view:
228.6 ps at SS and 131.1 ps at FF. The pin target is L - I_p.

.. list-table::
   :header-rows: 1

   * - Copy
     - Pin at SS (ps)
     - Flops at SS, from L (ps)
     - Pin at FF (ps)
     - Flops at FF, from L (ps)
   * - ``u_part_0``
     - 297.8
     - -0.8
     - 195.2
     - -1.8
   * - ``u_part_1``
     - 300.3
     - +1.6
     - 197.8
     - +0.8
   * - ``u_part_2``
     - 309.5
     - +10.9
     - 198.1
     - +1.1
   * - ``u_part_3``
     - 307.7
     - +9.1
     - 196.6
     - -0.4
   * - ``u_part_4``
     - 309.8
     - +11.2
     - 203.2
     - +6.2
   * - ``u_part_5``
     - 315.7
     - +17.1
     - 203.2
     - +6.2
   * - ``u_part_6``
     - 317.2
     - +18.6
     - 204.7
     - +7.7
   * - ``u_part_7``
     - 310.9
     - +12.3
     - 199.3
     - +2.3

The partition flops therefore arrive within 19 ps of L at SS and within 8 ps at
FF, on the side of a late capture, which eases hold from the spine into the
partitions' input registers (review finding R12).


How the trees are built
=======================

- The tree builder uses LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``) with a
  ``BUFx12f`` root and a skew limit of 25 ps. Clock wires are estimated on M5,
  since the platform's mean clock wire is about 2.5 times as resistive, and the
  tree is routed on M4 to M7.
- The builder treats each partition ``clk`` pin as a sink with the latest
  register arrival of the view (``max_clock_tree_path``, about 270 ps at SS).
  That is about 45 ps more than I_p, so it leads the pins by that much too
  many. Right after the tree is built, one LVT ``BUFx4`` is put in front of
  each partition pin, beside it in the spine, and marked so that repair leaves
  it alone. The hook measures each pin at SS with placement estimates and adds
  buffers until the pin is within half a buffer delay of L - I_p. One buffer
  was enough for every copy.
- The constraints are read again on the built tree, so that the port budgets
  count from the new L, and only then is timing repaired.
- Global-route estimates read the tree about 40 ps later and with about twice
  the skew of the extracted layout. The figures here are the extracted ones.

``scan_en`` is buffered as a high-fanout net: 410 buffers in up to 19 levels
drive its 5,439 sinks, with at most 139 ps of slew at a scan flop. Its paths are
bounded to the 10 ns shift period in the layout constraints, so that timing
repair does not chase them at 1 GHz.


Run
===

The figures come from the layout run that placed the synthesis netlist of the
top's RTL at commit d743674 with the partition views written at 05:00
(partition GDS of 04:58), through the flow in ``flow/moab_pbuf`` with
``PLACE_DENSITY`` 0.45 and four sites of placement padding. The flow's own timer
reads +17.6 ps of setup and +6.9 ps of hold slack on that layout.
