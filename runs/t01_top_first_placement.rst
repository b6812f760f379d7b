t01: first placement of the top
===============================

The top was placed on its first netlist (16,937 cells) with eight copies of the partition's floorplan-stage
abstract, timed by a Liberty view written from the partition's unplaced floorplan. Partition-boundary figures
rest on that view and are estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Die
     - 640.008 x 456.84 um (1.40:1), spine 156.84 um
   * - Spine utilization
     - 3.9%
   * - WNS / TNS at global placement
     - -274 ps / -16.5 ns
   * - WNS / TNS after detailed placement
     - -217 ps / -10.2 ns, 114 endpoints
   * - Hold (ideal clock)
     - +29 ps
   * - Partition interface slack
     - at least +323 ps into the partitions, +168 ps out of them
   * - Port slack
     - at least +25 ps (rq_* inputs)
   * - Routability estimate
     - peak 98% in one gcell at the allocator, none over 100%

Every failing endpoint is in one loop between the write input's control and the allocator. The worst path,
``u_write_input.entry_valid[0]`` to ``u_bank_state.wcmd_slot[2]``, takes about 1,100 ps: 790 ps of logic over
18 levels, 140 ps in the buffer of the head-valid signal (58 loads, 140 um to the allocator), 180 ps of other
buffers and 160 ps of wire. Synthesis had met this path with no time to spare.

A placement region holding the allocator at the west end of the spine was tried in four versions. TNS came
out at -3.5, -21, -26 and -69 ns against -10.2 ns without it, so the floorplan has no region. The loop is being
shortened in the RTL (head-valid applied last, slots of the first and second eligible bank selected in
parallel), with synthesis held to about 750 ps for this loop to leave room for wires.

Not run: clock tree, routing, sign-off.
