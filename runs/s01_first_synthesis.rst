s01: first synthesis of both levels
===================================

Both levels were synthesized at SS with RVT and LVT cells, registers kept as written and the flow
constraints (``make synth``). The partition came out at a third of its estimate and the top's own logic at
about a fifth over.

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells
     - Estimate
     - Registers
     - Clock gates
     - LVT
     - SLVT
   * - ``pbuf_partition``
     - 7,763
     - 22,000
     - 2,953
     - 16
     - 1.0%
     - 0%
   * - ``moab_pbuf`` (own)
     - 16,937
     - 14,000
     - 5,419
     - 15
     - 3.5%
     - 0%

The partition's registers match a count by hand: lane 512, boundary input registers 304, 449 per bank,
output register 283, refill arbiter 24, self-test 34. The estimate assumed far larger logic per register than
ASAP7 needs for this datapath. The top is over mostly in registers: the allocator holds 1,569, the write input
557, and each spine and return stage about 300.

Bank count
----------

``BANKS_PER_PARTITION`` stays at 4. With three banks a partition would hold about three quarters of the
7,763 cells, which is further from the 22,000 of the plan, and the top would lose a quarter of its buffer.

Consequences
------------

- The partition's area is 6,880 um2 of SRAM and about 1,276 um2 of cells, so its utilization in the 150 x 150 um
  outline is about 36% before scan, clock tree and repair, against 47%. The outline is still the bump-grid
  outline nearest 47% (see the plan's floorplan section), and no logic is added to reach a size.
- The locked planned sizes (44,000 and 28,000 cells) are twice the estimates of the requirements. The size
  check allows 1.5 times them. Synthesis is held to the requirements' figures in the project's own records, and the
  difference is listed in ``signoff/pending``.

Equivalence of both netlists with the RTL was proved (``make equivalence``, the target then named after the checker), with the partitions as boxes at the
top.
