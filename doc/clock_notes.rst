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
no longer leads the partition pins by the longer tree, and L fell with it.


Arrival target
==============

The figures below come from run r4 (``make clock-arrival`` on the top's final
netlist and sign-off parasitics, one session for each corner, with both levels'
netlists and parasitics read flat). Arrivals are taken midway between early and
late, with the 5 % derates of the constraints, in ``func`` mode. The typical
corner was not measured. The tables of this section and the next are generated:
``make clock-notes-tables`` writes them with ``scripts/clock_notes_tables.py``
from that script's output, and they were pasted here from run r4's.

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
     - 506.5
     - 2,430
     - 491.7
     - 518.1
     - 14.8
   * - top port registers
     - ``clk``
     - SS
     - 506.5
     - 883
     - 491.7
     - 511.2
     - 14.8
   * - register port
     - ``reg_clk``
     - SS
     - 66.4
     - 83
     - 66.0
     - 66.8
     - 0.4
   * - top spine
     - ``clk``
     - FF
     - 313.6
     - 2,430
     - 299.4
     - 322.8
     - 14.2
   * - top port registers
     - ``clk``
     - FF
     - 313.6
     - 883
     - 301.5
     - 318.4
     - 12.1
   * - register port
     - ``reg_clk``
     - FF
     - 38.0
     - 83
     - 37.4
     - 38.4
     - 0.5

The skew of ``clk`` over the top's spine registers is 26.4 ps at SS and 23.5 ps
at FF. The 883 port registers of the top lie within 14.8 ps of L, against the
specification's 30 ps. In the ``scan_shift`` mode the partitions' flops lie up
to 20.1 ps from L at SS (``u_part_2``), 0.1 ps more than in ``func``.


Partition clock pins
====================

The partition's insertion delay I_p is its mean register clock arrival behind
its ``clk`` pin, which the partition's view session records with each view:
206.6 ps at SS and 121.6 ps at FF. In the top, with the wire into the pin, the
measured I_p is 208.2 to 208.3 ps at SS and 122.9 ps at FF. The pin target is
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
     - 298.1
     - -0.2
     - 8.0
     - 193.6
     - +2.9
     - 6.5
   * - ``u_part_1``
     - 298.5
     - +0.3
     - 8.4
     - 193.6
     - +2.9
     - 6.5
   * - ``u_part_2``
     - 285.4
     - -12.9
     - 20.0
     - 180.6
     - -10.1
     - 13.6
   * - ``u_part_3``
     - 296.3
     - -1.9
     - 9.0
     - 192.3
     - +1.6
     - 5.2
   * - ``u_part_4``
     - 298.0
     - -0.3
     - 7.9
     - 193.5
     - +2.8
     - 6.4
   * - ``u_part_5``
     - 298.4
     - +0.2
     - 8.3
     - 187.3
     - -3.3
     - 6.8
   * - ``u_part_6``
     - 294.0
     - -4.2
     - 11.3
     - 189.9
     - -0.8
     - 4.2
   * - ``u_part_7``
     - 295.0
     - -3.3
     - 10.3
     - 190.8
     - +0.2
     - 3.7

Every copy has its flops within 20.0 ps of L at SS and 13.6 ps at FF in
``func``, against the 30 ps of the specification, and every pin lies within
12.9 ps of its target. The pin of ``u_part_2`` is the earliest at both corners,
as it was in the tree step's placement estimate (297.6 ps before its buffer,
against 303.4 to 308.8 ps for the other copies). Each pin takes one delay
buffer in run r4 (none in run t04). In run t03 the tree step gave ``u_part_5`` one, from placement
estimates, and its pin landed 25.4 ps late (38.0 ps for its flops). A late
capture takes hold margin from the spine into the partitions' input registers
(review finding R12). The top's timer sees this through the views, and the
layout constraints give captures at the partitions' ``clk`` pins 3 ps more hold
uncertainty than the rest (25 ps up to release 1.1), for the pins' measured
drift from global route to sign-off (``runs/t06_hold_area_power.rst``).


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
  still. The buffers are kept out of later repair. In run r4 every pin takes one
(a ``BUFx2`` or ``BUFx4``), and the estimate then put the pins 6 to 19 ps ahead
of their target of 338.9 ps; in run t04 no pin took one.
- The constraints are read again on the built tree, so that the port budgets
  count from the new L, and only then is timing repaired.
- The extracted layout reads L 39 ps earlier than the placement estimates did
  (506.5 against 545.5 ps at SS in run r4; 546.3 against 584.7 ps in run t04)
  and the pins 34 to 38 ps earlier (22 to 42 ps in run t04). In run t04,
  global-route estimates read the whole tree about 40 ps later than extraction;
  run r4 did not measure this. The figures here are the extracted ones.

``scan_en`` is buffered as a high-fanout net that drives the ``clk`` registers'
enables, the clock gates' test enables and the partitions' ``scan_en`` pins.
Its paths are bounded to the 10 ns shift period in the layout constraints, so
that timing repair does not chase them at 1 GHz. ``scan_reg_en`` drives the 86
flops of chain 35 and is timed against ``reg_clk``. The top's ``scan_shift``
sign-off mode leaves both free.


Run
===

The figures come from run r4, the clean rebuild of release 1.2
(``runs/r4_release.rst``): the top laid out through the flow in
``flow/moab_pbuf`` with the partition's views and GDS of the same run. The
flow's own timer reads +43.1 ps of setup and +7.1 ps of hold slack on that
layout, and sign-off reads +49.5 ps and +6.5 ps. The tree step's estimates are
from the layout log of run r4 (messages FLW-0913). Earlier runs' figures stand
where a sentence names them.
