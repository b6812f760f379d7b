===========================
Moab-PBUF integration notes
===========================

Moab-PBUF (``moab_pbuf``) is a hard block, one for each 200G port group of the
traffic manager. It holds eight copies of the hardened partition
``pbuf_partition`` (``u_part_0`` to ``u_part_7``) around a spine of top logic,
runs ``clk`` at 1.0 GHz at SS (0.63 V, 100 C) and takes its power only through
its own bumps. Its ports and protocols are defined in the Moab-PBUF interface
specification, and its floorplan and grid are derived in the Moab-PBUF design
specification, sections Floorplan and Power grid. The figures below come from
run r9, the clean rebuild of release 1.4.2, except where a section names
another run. Release 1.4.2 holds ``wr_ready`` and ``rq_ready`` low from the
first edge at which ``mbist_en`` is high until a core reset has finished, for
any high time of the pin (section Memory test). Release 1.4.1 had made
``mbist_en`` a ``clk`` input with the test ports' 40% budget (section Port
budgets). The top was laid out again for release 1.4.2, and the arrival target
moved with it (section Clocks and arrival target).


Outline
=======

The die and the core are both 640.008 x 456.84 um, with the origin at the
lower-left corner. The width is a whole number of placement sites (0.054 um)
and the height a whole number of rows (0.27 um). All figures in these notes are
for the block placed in R0. Each partition is 150 x 150 um, and the west and
east margins (19.968 and 20.040 um) hold the port buffers.

==============================  =============================  ===========
Instance or region              Lower-left corner (um)         Orientation
==============================  =============================  ===========
``u_part_0`` to ``u_part_3``    (19.968 + 150p, 0)             R0
``u_part_4`` to ``u_part_7``    (19.968 + 150(p - 4), 306.84)  MX
spine                           y = 150 to 306.84
==============================  =============================  ===========


Pins
====

All 2,805 signal pins are on M4, 1,498 on the west edge and 1,307 on the east
edge. The north and south edges have none. The table gives the span of the pin
centres in run t04, in block coordinates.

======================  ====  ==================  =============================
Ports                   Edge  Centres (y, um)     Neighbour
======================  ====  ==================  =============================
``pt_in[511:0]``        west  109.932 to 148.476  ingress parser
``pt_in[1023:512]``     west  308.364 to 346.908  ingress parser
``pt_out[511:0]``       east  109.932 to 148.476  egress scheduler
``pt_out[1023:512]``    east  308.364 to 346.908  egress scheduler
``rd_*``                east  207.372 to 234.444  egress assembler
``wr_*``, ``rq_*``      west  152.076 to 304.812  queue manager
``reg_*``               west  152.076 to 304.812  control plane
clocks, resets, test    west  152.076 to 304.812  chip clock, reset and test
======================  ====  ==================  =============================

``pt_in[i]`` and ``pt_out[i]`` stand at the height of the partition lane pin
that they connect to, so the parser's and the scheduler's lane wiring can run
straight on the same tracks. The other pins are placed within the band from 152 to 304.84
um, and the LEF abstract gives each position.


Clocks and arrival target
=========================

``clk`` and ``reg_clk`` are asynchronous to each other. ``clk`` runs at 1.0 ns
in the ``func`` and ``mbist`` modes and at 10 ns in ``scan_shift``, and
``reg_clk`` at 10 ns in every mode. The block synchronizes every signal that
crosses between them.

The block's port registers, its spine registers and the partitions' flops share
one clock arrival target L after the ``clk`` pin (Moab-PBUF design
specification, section Clock tree and arrival target). ``reg_clk`` has its own.

===========  ======  ===========  ==============================
Clock        Corner  Target (ps)  Clock arrival script (ps)
===========  ======  ===========  ==============================
``clk``      SS      538.3        539.3
``clk``      TT      407.4        not measured
``clk``      FF      332.9        334.6
``reg_clk``  SS      66.8         66.9
``reg_clk``  TT      48.4         not measured
``reg_clk``  FF      37.8         37.8
===========  ======  ===========  ==============================

The target column is the mean register clock arrival that the sign-off of run
r9 (release 1.4.2) measured in each corner over the top's own registers, the
same in all three modes, and every port delay counts from it. The last column
is the clock arrival script of the same run, the mean over every register of
the block with the partitions' flops, at SS and FF only. It lies 1.0 ps later
at SS and 1.7 ps later at FF. Every register of the block lies within 19.6 ps
of the script's figure at SS and 16.9 ps at FF in every mode, and the top's 884
port registers of ``func`` within 12.9 ps and 5.1 ps (Moab-PBUF top clock
notes, section Arrival target).

Release 1.3 changed these figures, an interface change. Release 1.3 gave 522.1,
393.1 and 320.0 ps (run r5), release 1.2 506.2, 382.8 and 313.6 ps (run r4),
and release 1.1 535.5, 406.2 and 333.1 ps (run t04). The partition's tree is
that of release 1.2, and the top's tree came out longer in release 1.3, so L
rose by 16.0, 10.3 and 6.4 ps, and ``reg_clk``'s by 3.2, 1.8 and 1.2 ps.
Release 1.3.1 moved L by 0.2 ps at most (521.9, 393.0 and 320.0 ps, run r6).
Release 1.4 moved it by -5.4, -5.7 and -6.2 ps (516.5, 387.3 and 313.8 ps, run
r7), and ``reg_clk``'s by -3.1, -1.9 and -1.4 ps. Release 1.4.1 moved L by
-0.7 ps at SS, +2.7 ps at TT and +5.2 ps at FF (515.8, 390.0 and 319.0 ps, run
r8), and ``reg_clk``'s by +2.6, +1.7 and +1.4 ps.
Release 1.4.2 moves L by +22.5 ps at SS, +17.4 ps at TT and +13.9 ps at FF, and
``reg_clk``'s by -2.2, -1.7 and -1.4 ps (run r9), an interface change. The
partition is that of release 1.4.1, and L rose because the tree builder built a
deeper tree for the top on the new placement, with paths of 9 to 18 buffers
against 8 to 16 and 515 clock buffers against 476. The chip's tree must balance
the neighbours' registers to the new L, and the standalone constraints of
``make handoff`` carry it.

Each port delay counts from a reference clock edge that reaches the neighbour's
register L after the edge at the block's ``clk`` pin. An input budget is the
latest time after that edge at which the chip may deliver data to the pin. An
output budget is the time that the chip may take from the pin to its capturing
register, setup included. All minimum delays are 0. The chip must therefore
balance its tree so that the neighbours' registers on these interfaces are
clocked L after the block's ``clk`` pin, in each corner. If it clocks them at
the pin instead, every output path loses L of setup time and every input path L
of hold margin.

The chip's tree builder must take L as the insertion delay of the block's
``clk`` pin. A timing view's clock tree delay for the pin is the latest
register's arrival, which is later than L, and a builder that uses it leads the
pin too far. Inside the top this happened with the partitions' pins (Moab-PBUF
top clock notes, section How the trees are built).


Port budgets
============

Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 5 fF
load. A heavier load or a weaker driver needs a buffer outside the block. In
``scan_shift`` every port takes 40% of its 10 ns clock.

====  =======  ===========  ==========  ========================================
Dir   Clock    func, mbist  scan_shift  Ports
====  =======  ===========  ==========  ========================================
in    clk      550 ps       4.0 ns      ``wr_valid``, ``wr_data``, ``wr_queue``,
                                        ``wr_length``, ``wr_sop``, ``wr_eop``,
                                        ``rq_valid``, ``rq_addr``, ``rq_tag``
out   clk      500 ps       4.0 ns      ``wr_ready``, ``rq_ready``,
                                        ``wr_addr_valid``, ``wr_addr``
out   clk      400 ps       4.0 ns      ``rd_*``
in    clk      450 ps       4.0 ns      ``pt_in``
out   clk      450 ps       4.0 ns      ``pt_out``
in    reg_clk  4.0 ns       4.0 ns      ``reg_req``, ``reg_we``, ``reg_addr``,
                                        ``reg_wdata``
out   reg_clk  4.0 ns       4.0 ns      ``reg_ack``, ``reg_rdata``
in    clk      400 ps       4.0 ns      ``test_mode``, ``scan_en``,
                                        ``mbist_en``, ``scan_in[34:0]``
out   clk      400 ps       4.0 ns      ``mbist_done``, ``mbist_fail``,
                                        ``scan_out[34:0]``
in    reg_clk  4.0 ns       4.0 ns      ``scan_reg_en``, ``scan_in[35]``
out   reg_clk  4.0 ns       4.0 ns      ``scan_out[35]``
====  =======  ===========  ==========  ========================================

``rst_n`` and ``reg_rst_n`` are asynchronous and have no budget. The
assertion of each reset is bounded to 1.0 ns from the pin to its synchronizer,
with no hold check. ``mbist_en`` also reaches ``wr_ready`` and ``rq_ready``
through the ready gate in the same cycle. That path has 70 ps from pin to pin,
which is what remains of the 1.0 ns cycle after the 400 ps input budget, the
500 ps output budget and 30 ps of setup uncertainty. The pin drives a ``BUFx6f``
reserved for the two ready gates, and each gate drives only the ``BUFx6f`` port
buffer of its output, which makes three buffers on the path as before. The port
buffer of ``mbist_en`` is a ``BUFx2`` off the path, and it carries the pin's
other loads, among them a copy of ``rq_ready``'s gate that drives the
acceptance. The test inputs are constant by case analysis in the modes that do
not use them. At the sign-off of run r9 the block met every budget over every
mode and corner with a worst setup slack of +5.0 ps, which is this path from
``mbist_en`` to ``rq_ready`` and to ``wr_ready`` (``func``, SS), and a worst
hold slack of +3.4 ps. Flat timing of both levels gives the same +5.0 ps
and +3.4 ps.


Resets
======

``rst_n`` resets the core domain and the partitions, and ``reg_rst_n`` the
register domain. Each is asserted asynchronously and released through a
two-flop synchronizer. Both clocks must run while either reset is low.

=============  ===========  ===============================================
Reset          Minimum low  Release
=============  ===========  ===============================================
``rst_n``      50 ns        second ``clk`` edge, then one more register per
                            spine column to each partition
``reg_rst_n``  40 ns        second rising ``reg_clk`` edge
=============  ===========  ===============================================

After power-up and after scan, the chip's reset control must give both resets:

1. Drive ``test_mode``, ``scan_en`` and ``scan_reg_en`` low, with both clocks
   running.
2. Assert ``rst_n`` and ``reg_rst_n``, in either order.
3. Release ``rst_n`` only after ``reg_rst_n`` has been low across at least two
   rising edges of ``reg_clk``. This clears a register request that scan may
   have left, before the core can act on it.
4. Hold each reset for at least its minimum. The releases may come in either
   order.

After MBIST a core reset alone is enough. The sequences and what each reset
discards are given in the Moab-PBUF interface specification, section Resets.
For the neighbours this means:

- ``wr_ready`` and ``rq_ready`` fall within 1.0 ns of ``rst_n`` falling.
- A core reset discards the accepted cells, the cell addresses given out and the
  reads in flight. The queue manager and the egress assembler must flush their
  records of the block's traffic with it.
- After ``rst_n`` rises, the readies and ``STATUS[0]`` stay low for 128 to 200
  ``clk`` cycles while every bank rebuilds its free list. The queue manager
  waits for the readies and needs no timer.
- The pass-through lanes keep running through both resets, and the parser and
  the scheduler take no part.


Register port
=============

The register port is a four-phase request and acknowledge handshake on
``reg_clk``:

1. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` valid, and holds them until ``reg_ack`` is high.
2. The block performs the access in the core domain and raises ``reg_ack``. For
   a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``. A new request may start once the requester has
   sampled ``reg_ack`` low.

While the core is out of reset, ``reg_ack`` rises within 8 ``reg_clk`` cycles
of ``reg_req`` being sampled high and falls within 8 cycles of it being sampled
low. An access to a core register during a core reset waits and completes after
it. The registers are listed in the Moab-PBUF interface specification, section
Register map, where ``STATUS`` holds ready, ``mbist_done`` and ``mbist_fail`` in
bits 0 to 2.


Scan
====

The block has 36 mux-D chains, which chip test control connects to its scan
channels. ``scan_in[k]`` feeds chain k and ``scan_out[k]`` ends it, and all 72
pins are in the west band. The lengths come from the chain tables of both final
netlists of run r9, whose shift and capture simulation passed with every flop
checked.

================  =================================  =======  =====  =======
Chains            Contents                           Clock    Flops  Inverts
================  =================================  =======  =====  =======
4p and 4p+2       chains 0 and 2 of ``u_part_p``     clk      743    yes
4p+1 and 4p+3     chains 1 and 3 of ``u_part_p``     clk      744    no
32 to 34          top                                clk      1,878  no
35                top, ``reg_clk`` domain            reg_clk  86     no
================  =================================  =======  =====  =======

That is 29,512 scan flops, 5,720 of them in the top, and a load takes 1,878
shift cycles (18.8 us at 100 MHz). The scan flops have only an inverted output,
so a chain with an odd number of flops inverts.

- ``test_mode`` is high through the whole scan test. It bypasses both reset
  synchronizers, so that ``rst_n`` and ``reg_rst_n`` act directly, and it holds
  ``wr_ready`` and ``rq_ready`` low. The other outputs follow the chain
  contents, and the neighbours must ignore them. ``mbist_en`` stays low, and
  both resets stay high and static through shift and capture.
- ``scan_en`` high shifts chains 0 to 34 and low captures. ``scan_reg_en`` does
  the same for chain 35, the ``reg_clk`` domain. The tester normally drives
  both together. Both clocks run at 100 MHz at most, for shift and for capture.
- After scan, both resets follow as in the section Resets.

In the block's ``scan_shift`` timing mode, ``test_mode`` is held at 1 and
``mbist_en`` at 0 by case analysis, and both scan enables are free with 40% of
their own clock, so that shift, capture and the enables' transitions are all
timed at sign-off. ``scan_en`` is timed against ``clk`` and reaches only ``clk``
registers, and ``scan_reg_en`` against ``reg_clk`` and reaches only the 86
flops of chain 35, so neither enable crosses between the clocks. Each reaches
its sinks through the block's own buffer tree.


Memory test
===========

Each partition runs March C- on its 12 SRAMs in parallel, and the top combines
the eight results. Chip test control runs it as follows:

1. Bring the core out of reset and let it go idle, with every accepted cell's
   address out and every accepted read returned. ``test_mode`` is low.
2. Raise ``mbist_en``. The readies fall, and ``wr_addr_valid`` and ``rd_valid``
   stay low.
3. Wait for ``mbist_done``, which rises within 3,000 ``clk`` cycles.
4. Read ``mbist_fail`` while ``mbist_done`` is high (also ``STATUS[2:1]``).
5. Lower ``mbist_en``.
6. Give a core reset (``rst_n`` low for at least 50 ns) and wait for the
   readies.

The test destroys the stored cells, so the core reset in step 6 is required,
and the readies stay low until it has finished. It may also come before step 5,
since the free-list sweep waits until ``mbist_en`` and ``test_mode`` are both
low, but it then restarts the test until ``mbist_en`` falls. ``mbist_en`` is
an input on ``clk`` with the test ports' budget. The readies take the pin, so
no request is accepted at an edge at which it is high, and from the first such
edge none until the core reset has finished, however briefly it stays high. The
rest of the block takes it through one register. The ``func`` mode leaves it
free, so its changes are timed into that register, the two ready flops, the
acceptance and the ready outputs. The
``mbist`` timing mode times the engines at 1.0 GHz, with ``mbist_en`` at 1 and
``scan_en`` and ``test_mode`` at 0.


Power
=====

The block has one supply pair, VDD and VSS. The power below is the sign-off of
run r9 (release 1.4.2) in ``func`` mode over the testbench's workload window
(6,000 ns of a write and a read in each cycle, with random data and every lane
bit toggling), at TT with the TT parasitics and a 0.70 V supply. The workload
is taken as the peak, and the IR limit applies at 1.25 times it.

=====  =============  ============  =============  ============
Rail   Workload (mW)  Current (mA)  At 1.25x (mW)  Current (mA)
=====  =============  ============  =============  ============
VDD    586.5          838           733.1          1,047
VSS    586.5          838           733.1          1,047
=====  =============  ============  =============  ============

Of the 586.5 mW, the top's own cells take 25.7 mW and each partition copy 70.1
mW, of which 58.9 mW is its SRAMs'. The static drop at the workload's power is
10.7 mV (1.52%) on VDD and 9.7 mV (1.38%) on VSS in the top, from the bumps to
the partitions' feed points, and 2.8 mV (0.40%) on each rail inside a
partition. Drop in the package is not part of these figures.

The table gives each placement's drop at 1.25 times peak, which is 1.25 times
the sum of the top's drop at that copy and the partition's own drop. It comes
from run r9, and the limit is 3% of 0.70 V on each rail.

============  ==========  ==========  ==========  ==========
Copy          VDD top     VDD at      VSS top     VSS at
              (mV)        1.25x (%)   (mV)        1.25x (%)
============  ==========  ==========  ==========  ==========
``u_part_0``  10.216      2.328       6.453       1.652
``u_part_1``  7.561       1.854       9.039       2.113
``u_part_2``  10.212      2.328       6.445       1.650
``u_part_3``  7.554       1.853       9.015       2.109
``u_part_4``  10.666      2.409       7.023       1.753
``u_part_5``  7.960       1.926       9.657       2.224
``u_part_6``  10.656      2.407       7.013       1.752
``u_part_7``  7.953       1.924       9.562       2.207
============  ==========  ==========  ==========  ==========

The partition's own drop is 2.823 mV on VDD and 2.796 mV on VSS in every copy.
The worst placement is ``u_part_4`` on VDD, at 2.41%.


Bumps and layers
================

Power enters only through 108 bumps, 54 on each rail, in a VDD/VSS checkerboard
at a 50 um pitch. The bump map table lists the name, rail and position of each
bump, and the bump map picture draws them over the outline.

- Nine rows, lettered A to I from the south at y = 28.42 + 50i um. Row E lies on
  the spine centre line (y = 228.42 um).
- Twelve columns, numbered 1 to 12 from the west at x = 44.968 + 50j um, which
  puts three columns over each partition column.
- Bump (row i, column j) is VDD when i + j is even. A1 is VDD.
- Each pad, taken as 20 um square, feeds the M9 straps of its own rail under
  it.

The package's bump grid must pass through these positions with the same VDD and
VSS phase.

The block's signals route on M7 and below, and M8 and M9 carry only its supply
mesh. The chip routes nothing across the outline on any layer up to M9. It
reaches the block only at the M4 edge pins and through the bumps.

=====  ===================================================================
Layer  Use in the block
=====  ===================================================================
M1     cell rails, VDD and VSS on every row
M2     cell rails and signals
M3-M6  signals, and inside the partitions the M5 and M6 straps
M7     signals, and a VDD/VSS strap pair every 10 um (0.544 um wide)
M8     horizontal VDD/VSS straps, 1.4 um wide, alternating every 2.5 um
M9     vertical VDD/VSS straps, 1.4 um wide, alternating every 2.5 um,
       which are the supply pins and take the bumps
=====  ===================================================================


Hand-off views
==============

``make handoff`` builds all views after ``make signoff``, one folder for each
level in ``build/handoff``, with a SHA-256 list of its files
(``files.sha256``). None of them is kept in the repository. The top's timing
model is then held to flat timing of both levels at SS and FF
(``make timing-model-check``).

================  ==================  ======================================
View              Corners or modes    Notes
================  ==================  ======================================
GDS                                   the top's is merged with the eight
                                      partition copies
LEF abstract                          pins, supply pins and obstructions
Liberty           SS, TT, FF          each written in a session with its
                                      corner alone, from an SDC without a
                                      driving cell on the clock port
Verilog netlist                       final routed netlist with the chains
                                      stitched
SPEF              SS, TT, FF          the partition's is read once for each
                                      copy
SDC               func, scan_shift,   standalone, one for each mode and
                  mbist at SS, TT     corner, with every port delay and the
                  and FF              arrival target as numbers
``files.sha256``                      SHA-256 of every file in the folder
================  ==================  ======================================

- Floorplan and route the chip with the LEF abstract, and stream the GDS in its
  place.
- Time the chip with the Liberty view of each corner. Its arcs count from the
  ``clk`` pin and include the block's own clock insertion delay.
- For a flat check, read the top's netlist and SPEF, and the partition's netlist
  and SPEF once for each copy (``u_part_0`` to ``u_part_7``). The chip needs
  the partition's folder only for this.
- The SDC of each mode re-times the block alone with the budgets of the section
  Port budgets and needs none of the project's scripts. Its arrival target is
  the one the chip balances to.
- Check the folder against ``files.sha256`` before use.

Both levels' Liberty models are held to flat timing of the same port paths at
SS and FF (``make timing-model-check``): the partition's views against the
partition's own timing, and the top's model against flat timing of the whole
block. An arc fails when it differs by more than 5 ps. The TT views are not
compared. The partition's views are written from its sign-off parasitics with
sign-off's derates set. The model takes the derates into its setup and hold
arcs, while its delay arcs come out without them and take the chip's derates
like any cell's, and its clock tree paths are scaled by the early and late
derates after writing. The top's model is written from both levels' netlists
and sign-off parasitics, read flat.

=================  ===============  ===============  ===============  ===============
Class              Partition SS     Partition FF     Top SS           Top FF
=================  ===============  ===============  ===============  ===============
clock pin          0.00 / 0.00      0.00 / 0.00      0.00 / 0.00      0.00 / 0.00
address            0.00 / +0.53     0.00 / +0.24     0.00 / +1.56     0.00 / +0.77
request            -0.01 / +0.01    -0.01 / 0.00     -0.01 / +1.83    -0.01 / +1.05
read data          0.00 / +0.56     0.00 / +0.24     0.00 / +1.61     0.00 / +0.80
lanes              -0.01 / +0.61    -0.01 / +0.27    -0.01 / +1.64    -0.01 / +0.81
register port                                        0.00 / +0.24     -0.01 / +0.17
scan and test      0.00 / +0.51     0.00 / +0.23     -0.01 / +1.77    -0.01 / +1.13
=================  ===============  ===============  ===============  ===============

Each entry gives the worst optimistic and the worst pessimistic arc of the
class in ps, model less flat timing, from ``make timing-model-check`` on the
hand-off of run r9. Every arc of both models lies within 1.83 ps of flat
timing. The top's model and its check time every gate input as switching
alone, as sign-off does. In run r5 the model writer had joined two inputs of
one gate that ``wr_valid`` reaches, and wrote that hold arc 5.10 ps above flat
timing (run t09). A negative difference on a setup, hold or late delay arc,
or a positive one on an early delay arc, is optimistic.

- Apply the chip's cell derates to the models' delay arcs, as to any cell, and
  no derate to their setup and hold arcs, which carry the block's own.
- The top's own sign-off times the partitions through the partition's views.
  Each input's buffer stands at its pin, so the view gives every input 0.6 to
  1.4 fF and no wire behind it. ``make view-timing-check`` holds the top's
  timing through the views to flat timing at every input of all eight copies:
  in run r9 they agree within 0.7 ps in every mode at SS and FF.
- Inside the block, each lane runs from one copy's ``pt_out`` into the next
  copy's ``pt_in`` with no cell between. The partition's constraints budget the
  pair: ``pt_out`` holds a minimum output delay of -20 ps, so it keeps 20 ps of
  hold for the next copy, and ``pt_in`` counts on the specification's 0 ps. The
  top's layout must clock a capturing copy no more than 20 ps after the
  launching one, which ``scripts/clock_arrival.tcl`` checks (4.6 ps at most in
  run r9, ``u_part_6`` to ``u_part_7`` at SS). The partition's standalone SDC
  carries both budgets.


Estimates and open items
========================

The SRAMs have typical views only, so the following figures are estimates:

- SRAM timing at SS and FF, which takes a 10% derate early and late, and every
  slack on a path through an SRAM, in the partition's sign-off and in its timing
  views. The hold buffers in front of the SRAM inputs were sized from the same
  typical view.
- SRAM power. It is 58.9 mW of each partition's 70.1 mW (34.1 mW from the
  typical view and 24.8 mW from the sign-off allowance of 2.5 mW for each
  256x64 and 1.2 mW for each 128x64), or 471 mW of the block's 586.5 mW, so the
  block's power and every IR drop above are estimates too.

The partition gives SIGNOFF PASS, and the top SIGNOFF OPEN in run r9:

- drc fails rule M4.W.3 with 8,425 markers (9,115 in run r8, 8,503 in run r7
  and 9,307 in run r6), each on the M4 enclosure of a grid via that lands on an
  SRAM power pin inside a partition copy. The check draws a black box's pins
  only at the level that places it, and the partition's own run, which draws
  them, passes. The block is therefore not signed off.
- The partition fills 41.5% of its outline against the target of 47%.

Under ``signoff run --release`` in run r9 the partition gives SIGNOFF PASS
(29 checks, record 19 of 19) and the top SIGNOFF FAIL on that drc row alone
(29 checks passed, record 20 of 20).
