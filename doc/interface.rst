=================================
Moab-PBUF interface specification
=================================

Moab-PBUF stores 256-bit cells for the queue manager of one 200G port group.
The queue manager writes a cell with its descriptor and gets back a 12-bit cell
address. Later it reads the cell by that address with a 5-bit tag, and the cell
returns, tagged, to the egress assembler. The read frees the slot. A 1,024-bit
pass-through bus from the ingress parser to the egress scheduler crosses the
block, and a register port on a separate clock gives status and counters.
Identifiers such as R8 or S3 name the cases of the Moab-PBUF design review.


Conventions
===========

- Edge n is the n-th rising edge of ``clk``. Ports are sampled and launched on
  rising edges of their clock.
- A transfer on a valid/ready port happens at an edge at which valid and ready
  are both high.
- A signal launched at edge n comes from a flop loaded at edge n, and the
  receiver samples it at edge n+1.
- A ready output comes from a flop (gated only by reset and test inputs) and
  does not depend on the valid input of the same cycle. While ready is low the
  sender may change or drop its request.
- Budgets are the external input or output delay, counted from a reference
  clock whose latency is the block's recorded clock arrival target for that
  corner and mode (Moab-PBUF design specification, section Clock tree and
  arrival target). The minimum delay is 0 for all ports.
- Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs see 5 fF.
- In ``scan_shift`` all ports take 40% of their 10 ns clock.


Ports
=====

The edge column is the side of the block on which the pin stands.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     -
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - west
     -
     - register clock, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - west
     -
     - register reset, active low

Write and cell address
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (ps)
     - Meaning
   * - ``wr_valid``
     - in
     - 1
     - clk
     - west
     - 550
     - a cell is offered
   * - ``wr_ready``
     - out
     - 1
     - clk
     - west
     - 500
     - the block can take a cell
   * - ``wr_data``
     - in
     - 256
     - clk
     - west
     - 550
     - cell payload
   * - ``wr_queue``
     - in
     - 12
     - clk
     - west
     - 550
     - queue number
   * - ``wr_length``
     - in
     - 6
     - clk
     - west
     - 550
     - length
   * - ``wr_sop``
     - in
     - 1
     - clk
     - west
     - 550
     - start of packet
   * - ``wr_eop``
     - in
     - 1
     - clk
     - west
     - 550
     - end of packet
   * - ``wr_addr_valid``
     - out
     - 1
     - clk
     - west
     - 500
     - a cell address is given out
   * - ``wr_addr``
     - out
     - 12
     - clk
     - west
     - 500
     - cell address {bank[4:0], slot[6:0]}

Read request and read data
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (ps)
     - Meaning
   * - ``rq_valid``
     - in
     - 1
     - clk
     - west
     - 550
     - a read is requested
   * - ``rq_ready``
     - out
     - 1
     - clk
     - west
     - 500
     - the block can take a request
   * - ``rq_addr``
     - in
     - 12
     - clk
     - west
     - 550
     - cell address
   * - ``rq_tag``
     - in
     - 5
     - clk
     - west
     - 550
     - tag returned with the data
   * - ``rd_valid``
     - out
     - 1
     - clk
     - east
     - 400
     - a return is on ``rd_*``
   * - ``rd_tag``
     - out
     - 5
     - clk
     - east
     - 400
     - tag of the request
   * - ``rd_data``
     - out
     - 256
     - clk
     - east
     - 400
     - cell payload
   * - ``rd_queue``
     - out
     - 12
     - clk
     - east
     - 400
     - queue number
   * - ``rd_length``
     - out
     - 6
     - clk
     - east
     - 400
     - length
   * - ``rd_sop``
     - out
     - 1
     - clk
     - east
     - 400
     - start of packet
   * - ``rd_eop``
     - out
     - 1
     - clk
     - east
     - 400
     - end of packet
   * - ``rd_error``
     - out
     - 1
     - clk
     - east
     - 400
     - the slot held no cell

Pass-through
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (ps)
     - Meaning
   * - ``pt_in``
     - in
     - 1024
     - clk
     - west
     - 450
     - from the ingress parser, bits 511:0 lane 0, 1023:512 lane 1
   * - ``pt_out``
     - out
     - 1024
     - clk
     - east
     - 450
     - to the egress scheduler, same bit order

Register
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (ns)
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - west
     - 4
     - access requested
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - west
     - 4
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - west
     - 4
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - west
     - 4
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - west
     - 4
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - west
     - 4
     - read data

Test and memory test
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 40%
     - scan test, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - clk
     - west
     - 40%
     - shift enable of chains 0 to 34
   * - ``scan_reg_en``
     - in
     - 1
     - reg_clk
     - west
     - 40%
     - shift enable of chain 35
   * - ``scan_in``
     - in
     - 36
     - clk, reg_clk for bit 35
     - west
     - 40%
     - chain inputs
   * - ``scan_out``
     - out
     - 36
     - clk, reg_clk for bit 35
     - west
     - 40%
     - chain outputs
   * - ``mbist_en``
     - in
     - 1
     - clk
     - west
     - 40%
     - run the memory test
   * - ``mbist_done``
     - out
     - 1
     - clk
     - west
     - 40%
     - memory test finished
   * - ``mbist_fail``
     - out
     - 1
     - clk
     - west
     - 40%
     - memory test found a fault

Static inputs are constant in each timing mode. They change only between modes,
as the sections Resets and Test describe. ``mbist_en`` changes within its
budget on ``clk``, as the section Memory test describes.


Write port
==========

- The queue manager offers a cell with ``wr_valid`` high and ``wr_data``,
  ``wr_queue``, ``wr_length``, ``wr_sop`` and ``wr_eop`` valid. The cell is
  accepted at an edge at which ``wr_valid`` and ``wr_ready`` are high.
- At most one cell is accepted per edge, and cells can be accepted at
  consecutive edges.
- The block does not interpret the descriptor fields. They are stored and
  returned with the cell unchanged.
- The block holds at most two accepted cells for which no slot has been
  chosen, so up to three accepted cells can be without a launched address.
  ``wr_ready`` is low when both places may be taken at the next edge.

Example of two back-to-back cells with idle banks:

.. list-table::
   :header-rows: 1

   * - Edge
     - Port activity
   * - 0
     - cell A accepted
   * - 1
     - cell B accepted
   * - 2
     - earliest launch of A's address on ``wr_addr``
   * - 3
     - earliest launch of B's address

Cell address
============

- Each accepted cell gets one address on ``wr_addr`` with ``wr_addr_valid``
  high for one cycle. Addresses leave in acceptance order.
- A cell accepted at edge 0 has its address launched at edge 2 at the earliest.
  There is no maximum, because a write waits while no bank is eligible (R9).
  Checks compare order, not delay.
- ``wr_addr_valid`` has no ready. The queue manager must take each address.
- ``wr_addr`` is undefined while ``wr_addr_valid`` is low.
- An address is {bank[4:0], slot[6:0]}. It names a slot that was free when it
  was chosen, in a bank that exists.
- The bank is chosen from a pseudo-random start and is not part of the
  interface.

Read request
============

- The requester offers ``rq_addr`` and ``rq_tag`` with ``rq_valid`` high. The
  request is accepted at an edge at which ``rq_valid`` and ``rq_ready`` are
  high, at most one per edge.
- ``rq_addr`` is normally an address given out on ``wr_addr`` and not read
  since. Other addresses are allowed and have defined outcomes (Where requests
  meet).
- The block holds at most nine reads that have not issued, eight in the window
  and one in the input register. Outside reset, initialization and test,
  ``rq_ready`` launched at an edge is low exactly when nine reads are held
  after that edge (accepted and not yet issued).
- The requester keeps at most 32 reads outstanding, one per tag. A read is
  outstanding from its acceptance to the edge at which its return is sampled.

Read data
=========

- Each accepted read returns once, on ``rd_*`` with ``rd_valid`` high for one
  cycle and ``rd_tag`` equal to its ``rq_tag``.
- A return with ``rd_error`` low carries the cell's payload and descriptor as
  written.
- A return with ``rd_error`` high means the slot held no cell. ``rd_data``,
  ``rd_queue``, ``rd_length``, ``rd_sop`` and ``rd_eop`` are then undefined.
- There is no ready. The egress assembler must take each return, and at most
  one return is launched per edge.
- While ``rd_valid`` is low, ``rd_error`` is low and the other ``rd_*`` outputs
  are undefined.
- Reads return in the order in which they issue, which is not the request
  order. Of two reads to one bank, the older issues first.

Read latency
------------

The latency of a read is the number of edges from the edge at which it is
accepted (edge 0) to the edge at which its ``rd_valid`` is launched. A
testbench that samples at rising edges sees the return one edge later and
subtracts one.

A read has latency 13 when, in the cycle before edge 2, its bank is idle and no
older window entry is issuable. Each cycle that it then waits for its bank or
for older issuable entries adds one. The specification's limit of 14 cycles
applies to reads that meet this condition (R8).

From the ports, a read accepted at edge 0 meets the condition when:

- every read accepted before it has returned (its ``rd_valid`` sampled at or
  before edge 0), and
- every cell accepted at or before edge 0 has had its address sampled on
  ``wr_addr`` at or before edge -1 (so no cell is accepted at edge -1 or edge
  0).

Read and write timing
---------------------

A read accepted at or after the edge at which a cell's address is sampled on
``wr_addr`` finds the cell written. Its bank cannot take it until four edges
after the write issued, and the write's address is launched at the write's
issue edge or one edge later.


Pass-through lanes
==================

- Bit i sampled on ``pt_in`` at edge k is launched on ``pt_out[i]`` at edge
  k+3, and the egress scheduler samples it at edge k+4. That is four cycles
  from edge to edge.
- Bits 511:0 (lane 0) cross the south row of partitions and bits 1023:512 (lane
  1) the north row. Each partition registers its lane once.
- The lanes have no valid, no ready and no reset. They pass data in the
  ``func`` and ``mbist`` modes and during either reset. While ``test_mode`` is
  high, ``pt_out`` follows the chains like the other outputs.


Register port
=============

The port is a four-phase request/acknowledge handshake on ``reg_clk``:

1. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` valid. They must stay stable until ``reg_ack`` is high.
2. The block performs the access in the core domain and raises ``reg_ack``. For
   a read, ``reg_rdata`` is valid with ``reg_ack`` and holds its value while
   ``reg_ack`` is high. For a write it is undefined.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``. The requester may raise ``reg_req`` again once
   it has sampled ``reg_ack`` low.

While the core is out of reset, ``reg_ack`` rises within 8 ``reg_clk`` cycles
of ``reg_req`` being sampled high, and falls within 8 cycles of ``reg_req``
being sampled low. All registers live in the core domain and are reached
through a synchronized request and acknowledge with held data.

Register map
------------

Registers are 32 bits wide at byte addresses. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0x50420001
     - block identifier
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - [0] ready, [1] mbist_done, [2] mbist_fail
   * - 0x0008
     - ``LFSR_SEED``
     - RW [15:0]
     - 0xACE1
     - a write loads the allocator's LFSR with the value, or with 0xACE1
       when the value is 0. A read returns the last value written.
   * - 0x000C
     - ``SCRATCH``
     - RW
     - 0
     - no effect
   * - 0x0010
     - ``WRITE_COUNT``
     - RO
     - 0
     - cells accepted on the write port since the core reset, wraps
   * - 0x0014
     - ``READ_COUNT``
     - RO
     - 0
     - returns on ``rd_*`` since the core reset, errors included, wraps
   * - 0x0018
     - ``ERROR_COUNT``
     - RO
     - 0
     - returns with ``rd_error`` since the core reset, wraps

- ``STATUS[0]`` (ready) is 1 once the initialization after the last core reset
  has finished, and 0 whenever ``wr_ready`` and ``rq_ready`` are held low by
  reset, initialization or test. ``STATUS[2:1]`` follow ``mbist_done`` and
  ``mbist_fail``.
- Any other address, unaligned ones included, reads 0 and ignores writes.
  Writes to RO registers are ignored. Both are acknowledged.
- A counter read returns the count at the core edge at which the access is
  performed, which lies between ``reg_req`` rising and ``reg_ack`` rising. A
  read performed at edge p counts the cells accepted up to edge p-2 and the
  returns launched up to edge p-3. A write to ``LFSR_SEED`` takes effect while
  the access is performed.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A write and a read pick one bank in the same cycle
     - The read issues. The write takes the next eligible bank from the
       LFSR start, or waits a cycle when there is none. Nothing is lost.
   * - Read of a slot still being written
     - A read accepted at or after the edge at which the cell's address is
       sampled on ``wr_addr`` returns the cell (Read and write timing).
   * - Read of an address not yet given out, or given out after the read
       was accepted
     - The order is free. The read returns the cell if the write reaches
       the bank first, and ``rd_error`` otherwise. If the address has not
       been launched on ``wr_addr`` at or before the edge at which the
       read's ``rd_valid`` is launched, ``rd_error`` is set.
   * - Read of a free slot (never written since the core reset, already
       read, or waiting in a slot cache)
     - ``rd_error`` is set at the normal latency. The free list is not
       changed. The return counts in ``READ_COUNT`` and ``ERROR_COUNT``.
   * - The same address read twice
     - The older read issues first, returns the cell and frees the slot. The
       younger returns ``rd_error``, unless the slot has been written again
       before it issues, in which case it returns the new cell and frees it.
       From the ports, the rules of the two rows above decide which, applied
       to the address when it is given out again on ``wr_addr``.
   * - Read of an absent bank (three banks per partition)
     - ``rd_error`` is set at the normal latency. No address on ``wr_addr``
       names an absent bank.
   * - Window full
     - ``rq_ready`` is low until an entry issues. No request is lost.
   * - Write buffer full
     - ``wr_ready`` is low until the head cell issues. No cell is lost.
   * - No free slot in any bank
     - Writes wait until reads free slots. ``wr_ready`` falls once two
       cells wait. It is not an error.
   * - 32 tags outstanding
     - The block does not look at tags and accepts reads while ``rq_ready``
       is high. The requester stops at 32. A tag reused while outstanding
       returns twice, in issue order, which the ports do not show.
   * - Register access to any address, started while the core is in
       reset
     - The access waits and completes after the core reset ends. A read
       returns the value after the reset, and a write takes effect after it.
       A core reset that arrives during an access is covered in Minimum
       lengths.


Resets
======

Core reset
----------

``rst_n`` alone resets the core domain and the partitions:

- ``wr_ready`` and ``rq_ready`` fall within 1.0 ns of ``rst_n`` falling. At an
  edge 1.5 ns or more after ``rst_n`` falls no transfer is accepted. A transfer
  at an earlier edge may be counted by the sender, and it is then discarded
  with the other accepted requests.
- ``rd_valid`` and ``wr_addr_valid`` may still be launched at the first edge
  after ``rst_n`` falls. Such a launch is a whole return or address of a
  request from before the reset, and the neighbours ignore it. From the second
  edge they stay low until new requests are accepted.
- A core reset discards the accepted cells that have no address yet, the stored
  cells (all slots become free, and a read of an address given out before the
  reset returns ``rd_error``) and the accepted reads whose ``rd_valid`` has not
  been launched.
- Core registers return to their reset values, and the LFSR to 0xACE1.
- The register domain runs on. An access to a core register waits (Where
  requests meet).
- The lanes go on passing data.
- After ``rst_n`` rises, each bank sweeps its free list and the slot caches are
  filled. ``wr_ready``, ``rq_ready`` and ``STATUS[0]`` rise no earlier than 128
  and within 200 ``clk`` cycles, counted from the first ``clk`` edge after
  ``rst_n`` rises, as edge 1, to the edge that launches the ready. If
  ``mbist_en`` or ``test_mode`` is still high, they rise that long after both
  are low. The lower bound is the sweep of the 128 link words, so a ready that
  rises earlier shows a sweep that did not run. A request offered in the first
  cycle in which a ready is high is accepted as usual.

Register reset
--------------

``reg_rst_n`` alone resets the register domain:

- ``reg_ack`` is low from the first ``reg_clk`` edge after ``reg_rst_n`` falls
  until the reset ends.
- An access in progress is abandoned. A write in progress takes effect whole in
  the core or not at all. A read is lost.
- The reset ends at the second rising ``reg_clk`` edge after ``reg_rst_n``
  rises. A ``reg_req`` that is high then, or later, starts a new access, which
  completes as usual.
- Core registers, traffic and the lanes are not affected.

Minimum lengths
---------------

Either clock may stop while no register access is in progress and, for
``clk``, while the core is idle. Both clocks must run while either reset is
low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Covers
   * - ``rst_n``
     - 50 ns
     - four ``reg_clk`` periods plus the synchronizers, so that a register
       access in flight completes or restarts whole (R4)
   * - ``reg_rst_n``
     - 40 ns
     - four ``reg_clk`` periods, in which the request clears, the core drops
       its acknowledge and the register side sees it low

A register read that meets a core reset of at least 50 ns returns either the
value from before the reset or the value after it, never a mix of the two. A
write may take effect before the reset (and be cleared by it), after it, or
both.

Sequences
---------

After power-up and after scan both resets are required:

1. ``test_mode``, ``scan_en`` and ``scan_reg_en`` are low and both clocks
   run.
2. ``rst_n`` and ``reg_rst_n`` are asserted, in either order.
3. ``rst_n`` is released only after ``reg_rst_n`` has been low across at least
   two rising edges of ``reg_clk``, so that a stale register request left by
   scan cannot reach the reset core (S3).
4. Each reset is held for at least its minimum length. The two releases may
   come in either order.

Until both resets have been given after scan, the block's behaviour is
undefined.

After MBIST a core reset alone is required. It may be given while ``mbist_en``
is still high, because the sweep waits until ``mbist_en`` and ``test_mode`` are
both low (S2). If ``mbist_en`` rises more than 4 ``clk`` cycles after ``rst_n``
has risen, ``wr_ready`` and ``rq_ready`` stay low from the rise, and
``STATUS[0]`` from the edge after the first edge at which ``mbist_en`` is high,
until the next core reset has finished its initialization. An ``mbist_en`` rise
within those 4 cycles may be treated either way.


Test
====

Scan
----

- ``test_mode`` high selects scan test and bypasses the reset synchronizers.
  ``scan_en`` high shifts chains 0 to 34 on ``clk``, and low captures.
  ``scan_reg_en`` does the same for chain 35 on ``reg_clk``. Each enable must
  settle within 40% of its own clock's period before the next edge, and the
  tester normally drives both together. Both clocks run at 100 MHz at most,
  and ``rst_n`` and ``reg_rst_n`` stay high and static through shift and
  capture, since the bypass passes them straight to the registers.
- ``scan_in[k]`` feeds chain k and ``scan_out[k]`` ends it. Chains 0 to 31 are
  the partitions' (chain 4p+j is chain j of partition p), 32 to 35 are the
  top's, and chain 35 is on ``reg_clk``. Lengths and inversions come from the
  stitched netlist.
- While ``test_mode`` is high, ``wr_ready`` and ``rq_ready`` are low and the
  other outputs change with the chain contents. The neighbours must ignore
  them.

Memory test
-----------

- Before ``mbist_en`` rises, the core must be out of reset and idle (all
  accepted cells have their addresses out and all accepted reads have
  returned), and ``test_mode`` must be low.
- ``wr_ready`` and ``rq_ready`` fall when ``mbist_en`` rises, and
  ``wr_addr_valid`` and ``rd_valid`` stay low while it is high.
- ``mbist_en`` is an input on ``clk`` with 40% of the cycle. The readies take
  the pin, so no transfer is accepted at the first edge at which it is high,
  and none at a later edge until a core reset has finished its
  initialization (Sequences), however briefly it stays high. The rest of the
  block takes it through
  one register, and ``STATUS[0]`` falls at the edge after the first edge at
  which ``mbist_en`` is high.
- Each partition runs March C- on its 12 SRAMs in parallel. ``mbist_done``
  rises within 3,000 ``clk`` cycles of ``mbist_en`` rising. ``mbist_fail`` is
  valid while ``mbist_done`` is high and is 1 when any SRAM miscompared.
- Both hold their values until ``mbist_en`` falls or a core reset arrives, are
  0 again within 16 ``clk`` cycles of that, and are 0 at all other times. A core reset while ``mbist_en`` is high restarts
  the test when the reset ends.
- The test destroys the stored cells. A core reset must follow (Sequences).
