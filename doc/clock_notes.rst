=========================
Moab-PBUF top clock notes
=========================

The top ``moab_pbuf`` has two clock trees. ``clk`` starts at the west port, runs
along the spine and reaches the spine registers, the port registers in both
margins and the ``clk`` pins of the eight partition copies. ``reg_clk`` is a
small tree at the west end of the spine for the register port and the
``reg_clk`` scan chain. The arrival target L of ``clk`` is the mean clock
arrival at the block's registers (Moab-PBUF design specification, section Clock
tree and arrival target). Each partition's ``clk`` pin is reached at L less the
partition's insertion delay I_p, so that the partition's flops arrive at L as
well. The port budgets count from the mean arrival that the constraints find
when the block is timed with its partitions as views, which sees only the top's
own registers (506.2 ps at SS, 382.8 ps at TT and 313.6 ps at FF in run r4's
sign-off, release 1.2; 535.5, 406.2 and 333.1 ps in run t04's). That reference
lies within 1 ps of the clock arrival script's L in run r4, and both figures are
given in the integration notes.

Release 1.2 placed the partition's input buffers at their pins, and its tree
came out one level shorter (path depth 5 to 6). Its mean register arrival is
206.6 ps at SS and 121.6 ps at FF (258.2 and 146.2 ps in run r3), so the top
no longer leads the partition pins by the longer tree, and L fell with it. In
run r4 every register of the block lies within 20.1 ps of L at SS and 14.2 ps
at FF, every partition pin within 12.9 ps of its target, and each pin takes
one delay buffer. The tables below are those of run t04, and run r4's figures
are in ``runs/r4_release.rst`` and the integration notes.


Arrival target
==============

The figures below come from run t04 (``make clock-arrival`` on the top's final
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
     - 546.3
     - 2,430
     - 520.2
     - 554.8
     - 26.1
   * - top port registers
     - ``clk``
     - SS
     - 546.3
     - 883
     - 527.0
     - 542.4
     - 19.3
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
     - 335.7
     - 2,430
     - 316.2
     - 349.7
     - 19.5
   * - top port registers
     - ``clk``
     - FF
     - 335.7
     - 883
     - 320.2
     - 341.6
     - 15.5
   * - register port
     - ``reg_clk``
     - FF
     - 38.1
     - 83
     - 37.5
     - 38.5
     - 0.5

The skew of ``clk`` over the top's spine registers is 34.6 ps at SS and 33.5 ps
at FF. The 883 port registers of the top lie within 19.3 ps of L, against the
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
     - 291.0
     - +9.3
     - 21.9
     - 194.4
     - +8.9
     - 14.8
   * - ``u_part_1``
     - 294.4
     - +14.7
     - 27.3
     - 192.3
     - +7.7
     - 13.6
   * - ``u_part_2``
     - 286.1
     - +4.4
     - 17.0
     - 186.3
     - +0.9
     - 6.7
   * - ``u_part_3``
     - 281.0
     - -0.7
     - 11.9
     - 187.9
     - +2.4
     - 8.3
   * - ``u_part_4``
     - 293.0
     - +12.9
     - 25.5
     - 191.2
     - +6.5
     - 12.3
   * - ``u_part_5``
     - 287.1
     - +7.2
     - 19.8
     - 186.0
     - +1.3
     - 7.2
   * - ``u_part_6``
     - 283.2
     - +1.4
     - 14.0
     - 183.7
     - -1.8
     - 7.5
   * - ``u_part_7``
     - 279.7
     - -2.0
     - 10.6
     - 186.7
     - +1.3
     - 7.1

Every copy has its flops within 27.3 ps of L at SS and 14.8 ps at FF, against
the 30 ps of the specification, and every pin lies within 15 ps of its target.
No pin takes a delay buffer in run t04. In run t03 the tree step gave
``u_part_5`` one, from placement estimates, and its pin landed 25.4 ps late
(38.0 ps for its flops). A late capture takes hold margin from the spine into
the partitions' input registers (review finding R12). The top's timer sees this
through the views, and the layout constraints give captures at the partitions'
``clk`` pins 3 ps more hold uncertainty than the rest (25 ps up to release
1.1), for the pins' measured drift from global route to sign-off
(``runs/t06_hold_area_power.rst``).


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
  of it, beside it in the spine, while a ``BUFx2`` or ``BUFx4`` brings the pin
  nearer L - I_p without making it late. Routing moves every pin later against
  its target than this estimate, so a buffer that overshoots here lands later
  still. The buffers are kept out of later repair. In run t04 no pin takes one.
- The constraints are read again on the built tree, so that the port budgets
  count from the new L, and only then is timing repaired.
- The extracted layout reads L about 38 ps earlier than the placement
  estimates did (546.3 against 584.7 ps at SS) and the pins 22 to 42 ps
  earlier, and global-route estimates read the whole tree about 40 ps later
  than extraction. The figures here are the extracted ones.

``scan_en`` is buffered as a high-fanout net that drives the ``clk`` registers'
enables, the clock gates' test enables and the partitions' ``scan_en`` pins.
Its paths are bounded to the 10 ns shift period in the layout constraints, so
that timing repair does not chase them at 1 GHz. ``scan_reg_en`` drives the 86
flops of chain 35 and is timed against ``reg_clk``. The top's ``scan_shift``
sign-off mode leaves both free.


Run
===

The figures come from run t04: the frozen RTL of run t03, laid out through the
flow in ``flow/moab_pbuf`` with the partition's views and GDS of the same run.
The flow's own timer reads +34.4 ps of setup and +10.3 ps of hold slack on that
layout, and sign-off reads +36.7 ps and +8.4 ps.
