===========================
Moab-PBUF integration notes
===========================

Moab-PBUF (``moab_pbuf``) is delivered as a hard block, one for each 200G port
group of the traffic manager. It holds eight copies of the hardened partition
``pbuf_partition``. Signals route on M1 to M7 and power on M8 and M9, which the
block feeds from its bumps. The block uses all layers up to M9, and the chip
routes nothing across it. Its outline, placements and grid are derived in the
Moab-PBUF design specification, sections Floorplan and Power grid, and its
ports and protocols are given in the Moab-PBUF interface specification.


Neighbours
==========

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Neighbour
     - Side
   * - write, cell address, read request
     - ``wr_*``, ``wr_addr_valid``, ``wr_addr``, ``rq_*``
     - queue manager
     - west
   * - read data
     - ``rd_*``
     - egress assembler
     - east
   * - pass-through in
     - ``pt_in``
     - ingress parser
     - west
   * - pass-through out
     - ``pt_out``
     - egress scheduler
     - east
   * - register port
     - ``reg_*``
     - control plane
     - west
   * - clocks, resets, test
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``test_mode``,
       ``scan_*``, ``mbist_*``
     - chip clock, reset and test control
     - west


Pins
====

All signal pins are on M4, on the west and east edges. There are 1,498 on the
west edge and 1,307 on the east edge, and none on the north and south edges.
The bands below are in block coordinates from the lower-left corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Band (y, um)
   * - ``pt_in[511:0]``
     - west
     - 108.7 to 150 (south row)
   * - ``pt_in[1023:512]``
     - west
     - 306.84 to 348.1 (north row)
   * - ``pt_out[511:0]``
     - east
     - 108.7 to 150
   * - ``pt_out[1023:512]``
     - east
     - 306.84 to 348.1
   * - ``rd_*``
     - east
     - 152 to 304.84 (spine)
   * - all other ports
     - west
     - 152 to 304.84

``pt_in[i]`` and ``pt_out[i]`` stand at the same height, which lets the
parser's and the scheduler's lane wiring run straight on the same tracks.
Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 5 fF
load. A stronger load or a weaker driver needs a buffer outside the block.


Clocks
======

The block's port registers, the spine flops and the partitions' flops share one
clock arrival target, L after the ``clk`` pin (Moab-PBUF design specification,
section Clock tree and arrival target). The port budgets in the interface
specification count from a clock with that latency. Integration must therefore
balance the chip tree so that the neighbours' registers on these interfaces are
clocked L after the block's ``clk`` pin.

- Give the chip's tree builder L as the insertion delay of the block's ``clk``
  pin, for each corner. The clock notes of the block's layout runs record L and
  the measured skew for each corner and mode.
- The block's Liberty arcs count from the ``clk`` pin and include L. A chip
  timer that reads these views sees the same paths as the block's sign-off.
- ``reg_clk`` works the same way, with a separate arrival target, for the
  register port.
- ``clk`` and ``reg_clk`` are asynchronous to each other. The block
  synchronizes all signals that cross between them, and its SDC declares the
  crossings.


Resets
======

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released inside the
block. The chip's reset control must give the sequences of the interface
specification, section Resets.

- After power-up and after scan, both resets are required, and ``rst_n`` may be
  released only once ``reg_rst_n`` has cleared the register side. Both clocks
  must run throughout.
- After MBIST, a core reset alone is required.
- Each reset must last at least its stated minimum.
- A core reset discards all accepted requests, the cell addresses given out and
  the reads in flight. The queue manager and the egress assembler must flush
  their records of the block's traffic with it.
- The pass-through lanes keep running through both resets, and the parser and
  the scheduler need not take part.
- The block's ready outputs stay low after a core reset until it has
  initialized. The queue manager needs no timer for this.


Test
====

- Chip test control connects the block's chains (``scan_in`` and ``scan_out``,
  one of them on ``reg_clk``) to its scan channels and shifts them at the rate
  that the interface specification allows.
- ``test_mode`` bypasses the block's reset synchronizers, and the chip drives
  the block's resets directly during scan capture.
- For the memory test, chip test control raises ``mbist_en`` with the block
  idle, waits for ``mbist_done``, reads ``mbist_fail`` (also in ``STATUS``),
  lowers ``mbist_en`` and then gives a core reset.


Power and bumps
===============

The block has one supply pair, VDD and VSS. Power enters only through its
bumps, a VDD/VSS checkerboard at a 50 um pitch whose positions and rails are in
the bump map. The floorplan script writes the map and it is kept with the
scripts. Integration must place the block so that the package's bump grid
passes through these positions with the same VDD and VSS phase.

The block's share of the static IR limit covers the drop from its bumps to its
cells, at both levels. Drop in the package and outside the bumps is not part of
it. The block's power comes from the workload run of its testbench, and the IR
maps are reported for each rail, and at the top for each placement.


Hand-off views
==============

``make handoff`` builds all views after ``make signoff``, one folder for each
level in ``build/handoff``, with a SHA-256 list of its files
(``files.sha256``). None of them is kept in the repository. The top's timing
model is then held to flat timing of both levels at SS and FF
(``make timing-model-check``).

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Corners or modes
     - Notes
   * - GDS
     - ``moab_pbuf`` with the partitions merged, ``pbuf_partition``
     -
     -
   * - LEF abstract
     - ``moab_pbuf``, ``pbuf_partition``
     -
     - pins, supply pins and obstructions
   * - Liberty timing model
     - ``moab_pbuf``, ``pbuf_partition``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - one corner for each session, written from constraints without a
       driving cell on the clock port
   * - netlist
     - ``moab_pbuf``, ``pbuf_partition``
     -
     - final routed Verilog with the scan chains stitched
   * - SPEF
     - ``moab_pbuf``, ``pbuf_partition``
     - SS, TT, FF
     - the partition's is read once for each instance
   * - SDC
     - ``moab_pbuf``, ``pbuf_partition``
     - ``func``, ``scan_shift``, ``mbist``, each at SS, TT and FF
     - port delays as numbers from the clock port, with the arrival target
       of that corner added in
   * - bump map
     - ``moab_pbuf``
     -
     - position and rail of each bump
   * - IR maps
     - ``moab_pbuf``, ``pbuf_partition``
     - workload power, reported at 1.25 times
     - each rail, and each placement at the top
