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
own registers: 516.5 ps at SS, 387.3 ps at TT and 313.8 ps at FF in run r7's
sign-off, release 1.4 (521.9, 393.0 and 320.0 ps in run r6's, release 1.3.1,
and 506.2, 382.8 and 313.6 ps in run r4's, release 1.2). The clock arrival
script's L, the mean over every register of the block with the partitions'
flops, is 518.0 ps at SS and 316.7 ps at FF in run r7, 1.5 and 2.9 ps later,
since the partitions' flops now arrive on average later than the
top's own registers (in run r4 the two lay within 1 ps). Both figures are given
in the integration notes.

Release 1.3 kept the partition's tree (mean register arrival 206.6 ps at SS
and 121.8 ps at FF, 206.6 and 121.6 ps in run r4), and its top repairs hold
without padding. The top's tree came out longer: the tree step's placement
estimate set L at 563.9 ps at SS, against 545.5 ps in run r4, and the
extracted L moved by +16.0 ps at SS, +10.3 ps at TT and +6.4 ps at FF from
release 1.2, an interface change.


Arrival target
==============

The figures below come from run r7 (``make clock-arrival`` on the top's final
netlist and sign-off parasitics, one session for each corner, with both levels'
netlists and parasitics read flat). Arrivals are taken midway between early and
late, with the 5 % derates of the constraints, in ``func`` mode. The typical
corner was not measured. The tables of this section and the next are generated:
``make clock-notes-tables`` writes them with ``scripts/clock_notes_tables.py``
from that script's output, and they were pasted here from run r7's.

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
     - 518.0
     - 2,431
     - 499.5
     - 531.7
     - 18.5
   * - top port registers
     - ``clk``
     - SS
     - 518.0
     - 884
     - 503.7
     - 526.8
     - 14.3
   * - register port
     - ``reg_clk``
     - SS
     - 66.5
     - 83
     - 66.0
     - 66.9
     - 0.5
   * - top spine
     - ``clk``
     - FF
     - 316.7
     - 2,431
     - 299.6
     - 321.4
     - 17.1
   * - top port registers
     - ``clk``
     - FF
     - 316.7
     - 884
     - 308.0
     - 320.2
     - 8.7
   * - register port
     - ``reg_clk``
     - FF
     - 37.8
     - 83
     - 37.4
     - 38.3
     - 0.5

The skew of ``clk`` over the top's spine registers is 32.2 ps at SS and 21.8 ps
at FF. The 884 port registers of the top lie within 14.3 ps of the script's L,
against the specification's 30 ps. In the ``scan_shift`` mode the partitions'
flops lie up to 23.5 ps from L at SS (``u_part_0``), which is the block's worst.


Partition clock pins
====================

The partition's insertion delay I_p is its mean register clock arrival behind
its ``clk`` pin, which the partition's view session records with each view:
206.6 ps at SS and 121.8 ps at FF. In the top, with the wire into the pin, the
measured I_p is 208.5 ps at SS and 123.5 ps at FF for every copy in ``func``
(up to 211.4 and 123.8 ps in ``scan_shift``). The pin target is L - I_p, with
the script's L.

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
     - 314.3
     - +4.8
     - 13.2
     - 196.9
     - +3.7
     - 7.6
   * - ``u_part_1``
     - 308.7
     - -0.8
     - 8.7
     - 192.5
     - -0.7
     - 4.6
   * - ``u_part_2``
     - 304.3
     - -5.2
     - 13.2
     - 195.0
     - +1.8
     - 5.7
   * - ``u_part_3``
     - 303.0
     - -6.5
     - 14.5
     - 193.8
     - +0.6
     - 4.5
   * - ``u_part_4``
     - 313.8
     - +4.3
     - 12.6
     - 196.6
     - +3.4
     - 7.3
   * - ``u_part_5``
     - 306.6
     - -3.0
     - 10.9
     - 190.2
     - -3.0
     - 6.8
   * - ``u_part_6``
     - 308.1
     - -1.5
     - 9.4
     - 192.1
     - -1.2
     - 5.0
   * - ``u_part_7``
     - 299.0
     - -10.5
     - 18.5
     - 192.4
     - -0.8
     - 4.7

Every copy has its flops within 18.5 ps of L at SS and 7.6 ps at FF in
``func``, against the 30 ps of the specification, and every pin lies within
10.5 ps of its target. ``scripts/clock_arrival.tcl`` fails a layout in which a
pin lies more than 15 ps from its target, the bound from which the partition
takes its allowance for its context, or in which a copy that captures a lane
is clocked more than 20 ps after the copy that launches it, the 20 ps that the
partition's ``pt_out`` holds beyond what its ``pt_in`` counts on. In run r7 the
largest such lag is 2.6 ps (``u_part_1`` to ``u_part_2`` at FF). The earliest
pin is that of ``u_part_7`` at SS and that of ``u_part_5`` at FF, where in runs
r4 to r6 it was that of ``u_part_2`` at both corners. Each pin takes one delay
buffer in run r7, as in runs r4 to r6. In run t03 the tree step gave ``u_part_5``
one, from placement estimates, and its pin landed 25.4 ps late (38.0 ps for its
flops). A late capture takes hold margin from the spine into the partitions'
input registers (review finding R12). The top's timer sees this through the
views. Up to release 1.2 the layout constraints gave captures at the
partitions' ``clk`` pins more hold uncertainty than the rest (3 ps in release
1.2, 25 ps before); release 1.3 gives them none, since the pins' largest fall
of hold slack from global route to sign-off, 10.3 ps on the first unpadded
layout of run t08, lies under the top's 16 ps margin.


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
  still. The buffers are kept out of later repair. In run r7 every pin takes
  one, and the estimate then put the pins 6 to 13 ps ahead of their target of
  356.9 ps at SS; in run t04 no pin took one.
- The constraints are read again on the built tree, so that the port budgets
  count from the new L, and only then is timing repaired.
- The extracted layout reads L 45.5 ps earlier than the placement estimates did
  (518.0 against 563.5 ps at SS in run r7; 506.5 against 545.5 ps in run r4)
  and the pins 32 to 46 ps earlier. At global route the estimate reads every
  register's clock later still: 45 to 65 ps later than extraction on run r4's
  layout (run t08), since it prices the tree's global routes on M4 and M5,
  where detailed routing lays the trunks on M6 and M7, and about 40 ps in run
  t04. The figures here are the extracted ones.

``scan_en`` is buffered as a high-fanout net that drives the ``clk`` registers'
enables, the clock gates' test enables and the partitions' ``scan_en`` pins.
Its paths are bounded to the 10 ns shift period in the layout constraints, so
that timing repair does not chase them at 1 GHz. ``scan_reg_en`` drives the 86
flops of chain 35 and is timed against ``reg_clk``. The top's ``scan_shift``
sign-off mode leaves both free.


Run
===

The figures come from run r7, the clean rebuild of release 1.4, in which the
top was laid out through the flow in ``flow/moab_pbuf`` with the partition's
views and GDS of the same run. Sign-off reads +47.1 ps of setup and +5.4 ps of
hold on that layout. The tree step's estimates are from the layout log of run
r7 (messages FLW-0913). Earlier runs' figures stand where a sentence names
them.
