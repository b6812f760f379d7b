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
own registers: 538.3 ps at SS, 407.4 ps at TT and 332.9 ps at FF in run r9's
sign-off, release 1.4.2 (515.8, 390.0 and 319.0 ps in run r8's, release 1.4.1,
516.5, 387.3 and 313.8 ps in run r7's, release 1.4, 521.9, 393.0 and 320.0 ps
in run r6's, release 1.3.1, and 506.2, 382.8 and 313.6 ps in run r4's, release
1.2). The clock arrival script's L, the mean over every register of the block
with the partitions' flops, is 539.3 ps at SS and 334.6 ps at FF in run r9, 1.0
and 1.7 ps later, since the partitions' flops arrive on average later than the
top's own registers. In run r8 it lay 0.3 ps earlier and 0.9 ps later, in run
r7 1.5 and 2.9 ps later, and in run r4 the two lay within 1 ps. Both figures
are given in the integration notes.

Release 1.3 kept the partition's tree (mean register arrival 206.6 ps at SS
and 121.8 ps at FF, 206.6 and 121.6 ps in run r4), and its top repairs hold
without padding. The top's tree came out longer: the tree step's placement
estimate set L at 563.9 ps at SS, against 545.5 ps in run r4, and the
extracted L moved by +16.0 ps at SS, +10.3 ps at TT and +6.4 ps at FF from
release 1.2, an interface change.

Release 1.4.2 keeps the partition's final database of release 1.4.1, and the
top was laid out again. L rose because the tree builder built a deeper tree
for the top on this placement, with paths of 9 to 18 buffers against 8 to 16
in run r8 and 515 clock buffers against 476. The tree step's placement
estimate set L at 580.9 ps at SS, against 553.6 ps in run r8, and the extracted
L moved by +22.5 ps at SS, by +17.4 ps at TT and by +13.9 ps at FF from
release 1.4.1. That of ``reg_clk`` moved by -2.2, -1.7 and -1.4 ps. This is an
interface change that the chip's tree must follow. Why the builder built a
deeper tree was not measured.


Arrival target
==============

The figures below come from run r9 (``make clock-arrival`` on the top's final
netlist and sign-off parasitics, one session for each corner, with both levels'
netlists and parasitics read flat). Arrivals are taken midway between early and
late, with the 5 % derates of the constraints, in ``func`` mode. The typical
corner was not measured. The tables of this section and the next are generated:
``make clock-notes-tables`` writes them with ``scripts/clock_notes_tables.py``
from that script's output, and they were pasted here from run r9's.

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
     - 539.3
     - 2,431
     - 522.2
     - 549.7
     - 17.1
   * - top port registers
     - ``clk``
     - SS
     - 539.3
     - 884
     - 530.2
     - 552.2
     - 12.9
   * - register port
     - ``reg_clk``
     - SS
     - 66.9
     - 83
     - 66.3
     - 67.3
     - 0.6
   * - top spine
     - ``clk``
     - FF
     - 334.6
     - 2,431
     - 324.3
     - 339.2
     - 10.3
   * - top port registers
     - ``clk``
     - FF
     - 334.6
     - 884
     - 329.5
     - 339.5
     - 5.1
   * - register port
     - ``reg_clk``
     - FF
     - 37.8
     - 83
     - 37.2
     - 38.4
     - 0.6

The skew of ``clk`` over the top's spine registers is 27.6 ps at SS and 14.9 ps
at FF. The 884 port registers of the top lie within 12.9 ps of the script's L,
against the specification's 30 ps. In the ``scan_shift`` mode the partitions'
flops lie up to 19.6 ps from L at SS (``u_part_1``), which is the block's worst.


Partition clock pins
====================

The partition's insertion delay I_p is its mean register clock arrival behind
its ``clk`` pin, which the partition's view session records with each view:
206.6 ps at SS and 121.8 ps at FF. In the top, with the wire into the pin, the
measured I_p is 208.5 to 209.4 ps at SS and 123.5 to 123.8 ps at FF in ``func``
(up to 212.3 and 124.1 ps in ``scan_shift``). The pin target is L - I_p, with
the script's L and each copy's measured I_p.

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
     - 330.5
     - +0.7
     - 9.0
     - 209.6
     - -1.1
     - 5.0
   * - ``u_part_1``
     - 330.8
     - +0.9
     - 9.3
     - 209.1
     - -1.7
     - 5.6
   * - ``u_part_2``
     - 326.5
     - -4.3
     - 12.2
     - 211.6
     - +0.5
     - 4.4
   * - ``u_part_3``
     - 325.8
     - -5.0
     - 12.9
     - 214.3
     - +3.2
     - 7.1
   * - ``u_part_4``
     - 328.7
     - -2.1
     - 10.0
     - 211.5
     - +0.4
     - 4.3
   * - ``u_part_5``
     - 327.2
     - -3.6
     - 11.5
     - 209.1
     - -2.0
     - 5.9
   * - ``u_part_6``
     - 324.9
     - -5.9
     - 13.8
     - 210.1
     - -1.0
     - 4.9
   * - ``u_part_7``
     - 329.5
     - -0.4
     - 8.3
     - 214.4
     - +3.6
     - 7.5

Every copy has its flops within 13.8 ps of L at SS and 7.5 ps at FF in
``func``, against the 30 ps of the specification, and every pin lies within
5.9 ps of its target. ``scripts/clock_arrival.tcl`` fails a layout in which a
pin lies more than 15 ps from its target, the bound from which the partition
takes its allowance for its context, or in which a copy that captures a lane
is clocked more than 20 ps after the copy that launches it, the 20 ps that the
partition's ``pt_out`` holds beyond what its ``pt_in`` counts on. An earlier
whole rebuild in run r8, before the tree step aimed the pins ahead of their
targets, failed in ``scan_shift`` at SS, with the pin of ``u_part_5`` 17.2 ps
after its target and its latest flop 33.0 ps after L. In run r9 the largest lag
of a capturing copy is 4.6 ps (``u_part_6`` to ``u_part_7`` at SS). The
earliest pin is that of ``u_part_6`` at SS, and at FF the pins of ``u_part_1``
and ``u_part_5`` arrive together at 209.1 ps. In run r8 it was that of
``u_part_6`` at SS and that of ``u_part_4`` at FF, in run r7 that of
``u_part_7`` at SS and that of ``u_part_5`` at FF, and in runs r4 to r6 that of
``u_part_2`` at both corners. In run r9 every pin takes one delay buffer, as in
runs r4 to r7. In run r8 the pins of ``u_part_0``, ``u_part_3``, ``u_part_5``
and ``u_part_7`` took one each and the other four none. In run
t03 the tree step gave ``u_part_5`` one, from placement estimates, and its pin
landed 25.4 ps late (38.0 ps for its flops). A late capture takes hold margin
from the spine into the partitions' input registers (review finding R12). The
top's timer sees this through the views. Up to release 1.2 the layout
constraints gave captures at the partitions' ``clk`` pins more hold uncertainty
than the rest (3 ps in release 1.2, 25 ps before); release 1.3 gives them none,
since the pins' largest fall of hold slack from global route to sign-off,
10.3 ps on the first unpadded layout of run t08, lies under the top's 16 ps
margin.


How the trees are built
=======================

- The tree builder uses LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``) with a
  ``BUFx12f`` root and a skew limit of 25 ps. Clock wires are estimated on M5,
  since the platform's mean clock wire is about 2.5 times as resistive, and the
  tree is routed on M4 to M7.
- The builder treats each partition ``clk`` pin as a sink with the latest
  register arrival of the view (``max_clock_tree_path``), which is more than
  I_p, so it leads the pins too much. Right after the tree is built, a hook
  measures each pin at SS on placement estimates and aims it 10 ps ahead of
  L - I_p. Routing moves every pin later against its target than this estimate
  (3.7 to 19.4 ps in an earlier layout of run r8, 0 to 19 ps in run t03), and
  the lead lies near the middle of that range.
- The hook tries an LVT buffer in front of the pin, beside it in the spine, in
  four sizes (``BUFx2``, ``BUFx4``, ``BUFx4f`` and ``BUFx6f``), whose delays
  differ by a few ps. It keeps the size that lands nearest the aim if that is
  nearer than the pin stands without it, and repeats until no buffer helps. The
  buffers are kept out of later repair.
- In run r9 the estimate gave L as 580.9 ps at SS, so with I_p of 206.6 ps the
  aim was 364.3 ps. Every pin took one buffer, which left the pins 9.1 to
  15.6 ps ahead of their target of 374.3 ps. After routing they lay 7.9 to
  11.3 ps later against their targets than this estimate. In run r8 four pins
  took one buffer and the other four none, and routing moved them 2.1 to
  16.4 ps later. In run t04 no pin took a buffer.
- The constraints are read again on the built tree, so that the port budgets
  count from the new L, and only then is timing repaired.
- The extracted layout reads L 41.6 ps earlier than the placement estimates did
  (539.3 against 580.9 ps at SS in run r9, 515.5 against 553.6 ps in run r8,
  518.0 against 563.5 ps in run r7 and 506.5 against 545.5 ps in run r4) and
  the pins 32 to 36 ps earlier (24 to 36 ps in run r8). At
  global route the estimate reads every register's clock later still: 45 to
  65 ps later than extraction on run r4's layout (run t08), since it prices the
  tree's global routes on M4 and M5, where detailed routing lays the trunks on
  M6 and M7, and about 40 ps in run t04. The figures here are the extracted
  ones.

``scan_en`` is buffered as a high-fanout net that drives the ``clk`` registers'
enables, the clock gates' test enables and the partitions' ``scan_en`` pins.
Its paths are bounded to the 10 ns shift period in the layout constraints, so
that timing repair does not chase them at 1 GHz. ``scan_reg_en`` drives the 86
flops of chain 35 and is timed against ``reg_clk``. The top's ``scan_shift``
sign-off mode leaves both free.


Run
===

The figures come from run r9, the clean rebuild of release 1.4.2, in which the
top was laid out through the flow in ``flow/moab_pbuf`` with the partition's
views and GDS of the same run. Sign-off reads +5.0 ps of setup (``mbist_en`` to
``rq_ready`` and to ``wr_ready``, ``func`` at SS) and +3.4 ps of hold on that
layout. The tree step's estimates are from the layout log of run r9 (messages
FLW-0913). Earlier runs' figures stand where a sentence names them.
