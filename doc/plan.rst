==============================
Moab-PBUF design specification
==============================

Moab-PBUF is the shared cell buffer of one 200G port group in a router's
traffic manager. It stores 256-bit cells and their descriptors in 32 SRAM
banks. Each written cell goes to an idle bank chosen from a pseudo-random
start, and the block returns its 12-bit cell address. Reads carry a 5-bit tag,
leave an 8-entry lookahead window out of order and free their slot. A 1,024-bit
pass-through bus from the ingress parser to the egress scheduler crosses the
block. The target is ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

What is seen at the ports and registers is given in the Moab-PBUF interface
specification. Identifiers such as R7 or S2 name the cases of the Moab-PBUF
design review.


Levels
======

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Holds
     - Cells (estimate)
     - SRAMs
   * - partition
     - ``pbuf_partition``
     - four banks, lane register, refill logic, MBIST engine
     - 22,000
     - 12
   * - top
     - ``moab_pbuf``
     - write input, bank-state allocator, read scheduler, spine, read
       return, register port, test control
     - 14,000 of its own
     - 0

The partition is hardened once and placed eight times, as ``u_part_0`` to
``u_part_7``. Partition p sits in row p/4 (row 0 is south) and column p%4
(column 0 is west), and holds global banks 4p to 4p+3. A cell address is
{bank[4:0], slot[6:0]}, where the bank field is {partition[2:0], local
bank[1:0]}. Local bank c of a partition stands in its bank column c.

The bank count per partition is ``BANKS_PER_PARTITION`` in ``pbuf_pkg``. It is
4 and may become 3 after the first synthesis (see Size and bank count). The top
instantiates the partition without a parameter override.


Memories
========

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Per bank
     - Size (um)
     - Wrapper
   * - cell data
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - ``pbuf_sram_256x64``
   * - link and descriptor
     - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6
     - ``pbuf_sram_128x64``

A bank holds 128 slots. Slot s uses words 2s and 2s+1 of both data SRAMs. Beat
b of a cell is bits 64b+63 to 64b, and it is stored in data SRAM b%2 at word
2s+b/2. One access is four beats on four consecutive cycles, and a bank is busy
for those four cycles.

The link SRAM holds one word per slot:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid (the slot holds a cell)
   * - 62:51
     - queue
   * - 50:45
     - length
   * - 44
     - sop
   * - 43
     - eop
   * - 6:0
     - link (next free slot, used while valid is 0)
   * - others
     - 0

Both macros are single-ported, have no write mask, have their pins on the west
edge on M4 and obstruct M1 to M4. ``rd_out`` is registered, and the data of the
address sampled at one edge is valid after that edge. The views give a
clock-to-output of 218 ps and a setup and hold of 50 ps. They are typical views
only. The SRAMs therefore take a 10% derate, and all SRAM timing figures at the
SS and FF corners are estimates. The project writes both simulation models, because the
kit's 256x64 model ORs a write into the old word and the 128x64 has none. In
the project's models a write with ``ce_in`` and ``we_in`` high replaces the word, and
read data with ``ce_in`` low is undefined.


Data flow
=========

Write path
----------

- A cell accepted at edge 0 is held in the two-entry input buffer. ``wr_ready``
  comes from a flop and is high when the buffer will have room.
- The allocator takes the head entry in a cycle in which some bank is eligible
  (idle, with a non-empty slot cache). It picks the bank, pops a slot from that
  bank's cache and loads the command {bank, slot, descriptor, 256-bit data}
  into the issue register. The cell address is therefore known when the command
  issues.
- ``wr_addr`` is launched from a flop at the edge at which the write command
  enters the issue register, or at the next edge, and never before edge 2.
  Addresses leave in acceptance order, one for each accepted cell.
- The command travels the spine like a read (below). In the partition the link
  word {valid=1, descriptor} and beat 0 are written at E+2 and beats 1 to 3
  follow from the 192-bit holding register.

Read path
---------

A request accepted at edge 0 enters the window at edge 1. In each cycle the
scheduler issues the oldest window entry whose bank is idle, one read per
cycle. The table follows a read to bank column c (c = 0 to 3) whose bank is
idle and which has no older issuable entry.

.. list-table::
   :header-rows: 1

   * - Edge
     - Read step
   * - 0
     - request captured in the input register
   * - 1
     - request in the window
   * - 2
     - issue register (read pick from the window and busy vector of edge 1)
   * - 3+c
     - spine command stage of column c
   * - 4+c
     - partition input register
   * - 5+c to 8+c
     - beats 0 to 3 sampled by the SRAMs, link word read at 5+c
   * - 9+c
     - partition output register holds cell, descriptor and tag
   * - 10+c to 13
     - return stages of columns c to 3
   * - 13
     - column-3 return stage launches ``rd_*``

The read therefore takes 13 cycles against the specification's limit of 14,
counted as the interface specification defines in its section Read latency.
Each older entry that issues first adds a cycle.

Spine
-----

Commands travel west to east with one register at each column junction. The
command stage of column c drives partitions c (south) and c+4 (north). Read
returns also travel west to east. The return stage of column c merges column
c's two partitions with the output of stage c-1, and the column-3 stage drives
``rd_*``. A command for column c takes c+1 stages out and 4-c stages back,
which gives all banks the same latency. Because reads issue one per cycle and
all take the same time, at most one read reaches a return stage in a cycle.
Spine data registers sit behind ``pbuf_clock_gate``.

Bank-state allocator and read scheduler
---------------------------------------

This unit holds a 2-bit busy counter and a four-entry slot cache for each of
the 32 banks. A bank that receives a command at the issue register is busy for
four cycles, and the next command to it can issue four edges later. One busy
vector feeds two single-cycle loops:

- The read pick marks each window entry issuable when it is valid and its bank
  is idle. The bank is decoded one-hot when the entry enters the window. The
  oldest issuable entry wins.
- The write choice uses eligible = idle and cache not empty. A 16-bit maximal
  LFSR gives a 5-bit start bank each cycle. From that start the unit finds the
  first and second eligible banks in rotating priority, in parallel with the
  read pick, and takes the second when the first equals the read pick's bank. A
  write and a read issued together always go to different banks.
- Both picks load the busy counters. Only the encoded commands leave the loop,
  through the issue register, which keeps the fan-out to 32 banks outside it.

With three banks per partition the eight absent bank codes are not eligible for
writes. For a read they count as idle, and the partition answers such a read
with ``rret_error`` at the normal latency. A read of an absent bank would
otherwise stay in the window for good and its tag would never return.

Refill and credits
------------------

Each partition has a refill channel (``refill_valid``, ``refill_bank[1:0]``,
``refill_slot[6:0]``) from its output register, at most one slot a cycle,
chosen among its banks. The top pipelines each channel west with one register
per column and pushes the slot into the bank's cache. Each partition keeps a
credit of four per bank (reset value 4). Sending a refill takes a credit, and a
write command for the bank captured at the partition's input register gives one
back. A cache cannot overflow.

The refill round trip is at most about 14 cycles for column 3, counting up to
three cycles of refill arbitration. A bank takes at most four writes in that
time, which four cache entries cover.

Partition
---------

Each bank has a beat sequencer, a 192-bit write holding register for beats 1 to
3, read assembly, and a free list. The times below count from the edge E at
which the column stage launches a command.

.. list-table::
   :header-rows: 1

   * - Edge
     - Bank step
   * - E+1
     - input register captures ``wcmd_*`` or ``rcmd_*``
   * - E+2
     - beat 0 sampled, link word written with {valid=1, descriptor} for a
       write or read for a read
   * - E+3
     - beat 1 sampled
   * - E+4
     - beat 2 sampled, link word {valid=0, link=old head} written for a
       read that found valid=1 (push)
   * - E+5
     - beat 3 sampled
   * - E+6
     - ``rret_*`` launched from the output register (all reads return)

A read that finds valid=0 returns ``rret_error`` and pushes nothing. Its data
and descriptor are undefined.

The free list of a bank is a head register, a prefetched next register, the
links in the link SRAM and a free count. A refill pop hands out the head, moves
next into head and prefetches the link of the new head. Bank commands use the
link SRAM only in their beat-0 and beat-2 cycles, and pops use the other
cycles. A push overrides and cancels a prefetch of the same bank that is still
in flight.

After each core reset every bank sweeps its 128 link words to {valid=0,
link=i+1}, all banks in parallel, in 128 cycles. Its free list is then 0, 1,
..., 127 and refills may start. Link words from before a reset are not trusted,
because power-up, scan and MBIST leave them random. The sweep and the refill
logic are held at their start while ``mbist_en`` or ``test_mode`` is high, and
a sweep runs only with the MBIST muxes released.

All partition inputs except ``pt_in`` go into a boundary register, and all
outputs except ``pt_out`` come from a flop. The lane runs from ``pt_in``
through one register in the middle of the partition to ``pt_out``.


Throughput
==========

The specification asks for a write and a read on 95 of every 100 cycles, in
every window of 100 cycles, with random read addresses. The sizes below give
that with margin.

- Each command keeps its bank busy four cycles. A write and a read in each
  cycle therefore keep at most 8 of the 32 banks busy. The 32 banks follow from
  the 12-bit address and 128 slots a bank. They offer eight accesses a cycle
  against the two needed.
- A write finds at least 23 idle banks besides the read's bank. It waits only
  when all of their caches are empty, which the refill round trip above rules
  out in steady traffic.
- A random read meets a busy bank with a probability of at most 8/32. With
  in-order issue, a quarter of the reads would each stall the port for up to
  three cycles. The window issues in any cycle in which one of its entries has
  an idle bank. When the entries are taken as independent, all eight are
  blocked with a probability below 2e-5.
- Because ``wr_ready`` is registered, a single-entry write buffer could accept
  only in alternate cycles. The second entry takes the transfer that is already
  under way when the head waits.
- With a read offered in each cycle the window runs nearly full. A read then
  waits about eight cycles in the window, and about 21 reads are outstanding.
  That is below the requester's 32 tags, and the tags do not limit the rate.

The workload run of the testbench measures the figure.


Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - scan_shift
     - mbist
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - 1.0 ns
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns
     - 10 ns
     - 10 ns

The clocks are asynchronous to each other. Uncertainty is 30 ps for setup and 8
ps for hold on both. Cells and nets take a 5% derate early and late, and the
SRAMs 10%.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Use
   * - ``func``
     - scan_en=0, scan_reg_en=0, test_mode=0; mbist_en free
     - traffic, and the start and end of a self-test
   * - ``scan_shift``
     - test_mode=1, mbist_en=0; scan_en and scan_reg_en free
     - chains shift and capture at 100 MHz
   * - ``mbist``
     - scan_en=0, scan_reg_en=0, test_mode=0, mbist_en=1
     - MBIST engines drive the SRAMs at 1 GHz

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Each is
asserted asynchronously and released through ``pbuf_reset_sync``, which
``test_mode`` bypasses. All other flops take the synchronized reset
synchronously, because ASAP7 scan flops have no asynchronous reset, and only
control state (valid bits, counters, state machines) has a reset. The
synchronized core reset reaches each partition's ``rst_n`` through one register
per column stage. ``wr_ready`` and ``rq_ready`` are the AND of their flop, the
core reset synchronizer's output, ``~test_mode`` and ``~mbist_en``, so they
fall as soon as a core reset or a self-test starts. The acceptance of both
requests takes the same readies as the ports. ``mbist_en`` is an input on
``clk`` with the test ports' 40% budget. Apart from the ready gate the block
takes it through one register, which feeds the allocator and every partition's
``mbist_en``. The path from the pin through the ready gate to ``wr_ready`` and
``rq_ready`` has 70 ps (1.0 ns less the 400 ps input budget, the 500 ps output
budget and 30 ps of setup uncertainty). Every port that switches has a buffer,
so the path holds three: ``mbist_en``'s pin drives a ``BUFx6f`` of the two
ready gates' own beside its port buffer (a ``BUFx2``, which takes the rest of
its loads), and each ready gate drives its output's ``BUFx6f`` port buffer
alone. Where the acceptance takes a ready gate's output, a copy of the gate
behind the port buffer drives it. The layout keeps the path as built. The resets' behaviour, minimum lengths and sequences are
given in the interface specification, section Resets. Asynchronous paths (both
resets) and the register crossing are bounded by ``set_max_delay`` of 1.0 ns
with ``set_false_path -hold``.


Floorplan
=========

Partition outline
-----------------

The SRAMs of one partition take 8 x 16.72 x 42.0 + 4 x 16.72 x 21.6 = 7,062
um2. The partition's sides must be whole bump pitches (50 um) for all eight
placements to see the same straps. That fixes the outline, not the synthesized
area. The core is inset by four rows (1.08 um) on each side.

- Width. Four bank columns of 16.72 um, each with a logic channel on its west
  side facing the SRAM pins. A channel must be at least 14 um wide, or its rows
  get no taps. Four columns and the inset need 4 x (16.72 + 14) + 2.16 = 125.0
  um, and 150 um is the narrowest width on the grid.
- Height. A column stacks 42.0 + 42.0 + 21.6 = 105.6 um. The band above it must
  hold the boundary registers and the 512 lane pins of each side edge, which
  take 24.6 um at one pin per M4 track (0.048 um). With the inset and a 2 um
  macro halo that needs about 133 um, and the height is 150 um.
- Utilization. 150 x 150 um gives 22,500 um2, of which the SRAMs fill 31.4%.
  The cell estimate (22,000 cells at about 0.124 um2 each) gives about 43.5%.
  Reaching 47% would take 0.160 um2 a cell. The next outlines on the grid (150
  x 200 and 200 x 150 um) give about 33%, which leaves 150 x 150 the nearest to
  47%. The floorplan check reports the measured utilization against 47%.

Bank columns and channels
-------------------------

The four columns share the core width evenly. Each has a logic channel of
(147.84 - 4 x 16.72)/4 = 20.24 um on its west side and its SRAM stack east of
that, and the east column's stack ends at the core's east edge. Each stack
stands on the core's south edge, from y = 1.104 um (the first M4 track
multiple, which puts the SRAM pins on M4 tracks), with the two 256x64 at the
bottom and the 128x64 on top. All macros are in R0, with their pins facing the
channel. The channels hold the bank logic, the MBIST muxes and the hold buffers
that the SRAM inputs need (50 ps at every corner, an estimate from the typical
view). The only gaps between macros are these channels, and the partition has
no plain channel.

The north band runs from the top of the stacks and their halo (y = 108.7 um) to
the north edge, about 41 um. It holds the boundary registers, the refill and
MBIST control and the lane register at mid-width. It has about 860 M4 tracks,
and the lane takes 512 of them. The 286-bit write bus and the 283-bit return
bus spread to the bank columns on M6, which is free over the macros and has
about 2,340 tracks over the partition's height before straps. These track
counts are estimates, and the first routed partition confirms them.

Partition pins:

- ``pt_in`` on the west edge and ``pt_out`` on the east edge, on M4 only (R10),
  in the north band. ``pt_in[i]`` and ``pt_out[i]`` share one track, and the
  east pins of a partition meet the west pins of its neighbour.
- All other pins on the spine-side (north) edge on M5, clear of the M5 straps,
  about 610 pins on about 2,850 free tracks.
- Partitions route on M1 to M6.
- Each input's buffer stands at its pin and is fixed there (``mbist_en``, which
  has no buffer, its first register). A timing view gives the wire behind an
  input only as a pin capacitance, which the top drives with an ideal ramp, so
  a long wire there makes the view optimistic on hold. With the buffer at the
  pin that wire lies inside the buffer's modelled arc, and no cell is added.
  Lane registers at the pins were not chosen: with nothing between pin and
  register, the partition's hold repair would buffer all 512 lanes in each of
  the eight copies.

Top outline
-----------

- Width. Four partitions of 150 um and a margin at each side edge. The margins
  hold the port buffers and their hold buffers (2,048 port buffers for the
  lanes alone). Rows shorter than 14 um get no taps, and the rows also need
  clearance from the partitions, which gives margins of about 20 um (R6). The
  die is 640.008 um wide, a whole number of placement sites (0.054 um). The
  west margin is 19.968 um, a multiple of the M5 pitch, which keeps the
  partitions' spine-side pins on the top's tracks. The east margin is 20.040
  um.
- Height. About 1.4:1 gives 640/1.4 = 457 um. The top's core fills the die, so
  the height is a whole number of rows (0.27 um). The north row is mirrored
  (MX) and flush with the north edge, and its M4 edge pins land on the top's
  tracks only when its origin is 0.024 um modulo 0.048 um (R10). The nearest
  height that meets both is 456.84 um (1,692 rows), with the north row at y =
  306.84 um. The outline is 1.401:1.
- Spine. The spine lies between the rows, from y = 150 to 306.84 (156.84 um),
  with its centre line at y = 228.42 um. Its height follows from the outline
  rather than from its logic, which fills a small part of it. The column stages
  sit in a band of about 27 um along the centre line, about 65 um from the pins
  of either row. The allocator, read scheduler, register port and test control
  sit at its west end, and the ``rd_*`` output registers at its east end.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower-left corner (um)
     - Orientation
   * - ``u_part_0`` to ``u_part_3``
     - (19.968 + 150c, 0), c = p
     - R0
   * - ``u_part_4`` to ``u_part_7``
     - (19.968 + 150c, 306.84), c = p - 4
     - MX

Each row of four partitions abuts. The lanes connect at the shared edges, so
the top routes the lanes only in the margins. The top routes on M1 to M7, and
M8 and M9 carry power only. Top pins are described in the Moab-PBUF integration
notes.


Clock tree and arrival target
=============================

The partition has a tree from its ``clk`` pin on the spine-side edge. Its
insertion delay I_p at each corner is taken from the partition's timing view
for that corner.

The top's tree starts at the ``clk`` port on the west edge and runs along the
spine. It reaches the spine and margin registers at the arrival target L and
each partition's ``clk`` pin at L - I_p. The partitions' flops then also arrive
at L. Partition flops, spine flops and port registers therefore share one
arrival target. L is the least value that the trunk allows at the farthest
partition pin. The clock notes record L and the measured skew for each corner
and mode. Registers on port paths, at both levels, arrive within 30 ps of L.

Port delays count from a reference clock whose latency is the recorded arrival
target, for each corner and mode. The constraints use the mean arrival at the
port registers for this, the timing views carry it, and chip integration
balances the neighbours' registers to it. If a budget were counted from the
``clk`` pin instead, an input path could take L more than its share and pass
sign-off, then fail on the chip once the neighbours are balanced to L. An
output would lose the same amount.

``reg_clk`` has a separate tree at the west end of the spine, for the register
port and the top's ``reg_clk`` scan chain, with an arrival target recorded in
the same way.


Partition port budgets
======================

The partition is timed alone with budgets at its pins. They count from the mean
arrival at the partition's port registers, which is L once the partition is
placed in the top. For each path across the partition's edge, the time that the
partition keeps and the time that the other side is given add up to at most the
period less the setup uncertainty (1000 - 30 = 970 ps). A path that meets both
budgets therefore meets flat timing.

- Spine inputs come from a column stage register about 65 um away, which also
  drives the partition on the other side of the spine. The top needs its
  clock-to-output, the 65 um route (a repeater and about 40 ps of wire at SS)
  and hold buffers at the fast corner. The partition's boundary register stands
  within a few microns of its pin. The top gets 600 ps, which leaves the
  partition 370 ps for pin to register and setup. The minimum is 30 ps, below
  the 45 ps that the spine route gives at FF (R12).
- Spine outputs come from the partition's output register and go to a return or
  refill stage register about 65 um away, through the return merge and the
  clock-gate enable of the stage. The same split applies.
- The lane is partition to partition. Each side gets a budget of 550 ps and
  keeps 420 ps, and the two together leave 130 ps spare for the abutment. At
  the block's edges the 550 ps covers the top port's budget and 100 ps for the
  margin buffer.
- ``test_mode`` is constant by case analysis in each mode, ``mbist_en`` in
  ``scan_shift`` and ``mbist``, and the scan enables in ``func`` and ``mbist``.
  In ``func`` the partition's ``mbist_en`` comes from a register of the top
  and is timed with its budget. In ``scan_shift`` the scan
  enables are free with their 40% budget at both levels, so that the shift
  cycle, the capture cycle and the enables' own transitions are all timed at
  the 100 MHz test clock. Scan ports are timed in ``scan_shift`` and split the
  10 ns period evenly, because the top port already takes 40% on the other
  side.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Input delay max / min (ps)
     - Output delay max / min (ps)
   * - ``wcmd_*``, ``rcmd_*``, ``rst_n``
     - 600 / 30
     -
   * - ``rret_*``, ``refill_*``, ``mbist_done``, ``mbist_fail``
     -
     - 600 / 0
   * - ``pt_in``, ``pt_out``
     - 550 / 0
     - 550 / 0
   * - ``scan_in``, ``scan_out``
     - 50% / 0
     - 50% / 0
   * - ``test_mode``, ``scan_en``, ``mbist_en``
     - 40% / 0
     -

In ``scan_shift`` all partition ports take 50% of the 10 ns period. These
budgets stand in the partition's sign-off configuration.


Power grid
==========

Power enters only from the package's bumps, a VDD/VSS checkerboard at a 50 um
pitch. All strap periods divide 50 um, the vertical patterns repeat from the
west edge of ``u_part_0``, and the horizontal ones are symmetric about the
spine centre line. All eight placements therefore see the same straps.

- Bumps. Rows lie on the spine centre line and at multiples of 50 um from it,
  nine rows from y = 28.42 to 428.42. With an odd row count the mirror image of
  each bump is a bump of the same rail, which an even count would swap. Twelve
  columns lie at x = 44.968 + 50j, which puts the bumps of each partition at
  the same local positions (25, 75 and 125 um). Bump (row i, column j) is VDD
  when i + j is even. That is 108 bumps, 54 of each rail. Each partition has
  nine above it, five of one rail and four of the other, alternating from
  column to column.
- M1 and M2 rails on all rows at both levels.
- In the partition, M5 vertical and M6 horizontal straps run in VDD/VSS pairs
  every 5 um, VDD at 2.5 + 5k um and VSS at 5k um from the partition's origin.
  On the 150 um outline this pattern is its own mirror image, so a mirrored
  copy has the same straps. M5 crosses the SRAMs' M4 supply pins, and the M6
  straps are the partition's supply pins.
- M7 straps run vertically over the whole top, VDD at x = 22.468 + 10m and VSS
  at 27.468 + 10m, which is 2.5 + 10m and 7.5 + 10m from each partition's
  origin. Same-rail straps are 10 um apart (R7).
- M8 straps run horizontally, VDD at y = 228.42 + 10m and VSS at 233.42 + 10m.
- M9 straps run vertically on the same positions as M7. Each bump centre lies
  2.5 um east of a VDD strap and 2.5 um west of a VSS strap, so a pad covers
  straps of both rails and feeds those of its own.

The starting widths are 0.12 um on M5, 0.288 um on M6, 0.544 um on M7 and 1.6
um on M8 and M9. The top's IR run decides the final widths of M7 to M9, and the
periods stay as given.

IR drop
-------

The specification allows 3% static drop per rail at 1.25 times peak power.
Because static drop scales with current, that is 2.4% at the workload's power,
which is the peak load. It is split as follows.

- Partition, 0.6%, from the M7/M6 crossings to the cells and SRAM pins. The
  partition's run is fed at the points where the top's M7 straps cross its M6
  straps, not along the whole M6 pins, which counts the drop along M6 (R7). The
  M6 segments between same-rail crossings are 10 um long. The drop of about
  0.8% along M6 with crossings 50 um apart scales with the square of the
  spacing, to about 0.03%, and the rest of the share is left for M5 and the
  rails.
- Top, 1.8%, from the bumps to the crossings. Its run is fed at the points of
  each bump's rail straps on M9 under the bump's pad (taken as 20 um square).
  M9 is thin and same-rail bumps stand 70.7 um apart, which makes this the
  tighter share.

The top's drop is reported for each placement and each rail. For each, the
top's drop at the partition's crossings plus the partition's drop must stay
within 2.4%, and is reported at 1.25 times against 3%. IR counts each 256x64 at
2.5 mW and each 128x64 at 1.2 mW, all active, which is 24.8 mW per partition
and 198.4 mW for the block. The rest comes from the workload run, which writes
and reads in each cycle with random data and inverts all pass-through bits in
each cycle.


Test
====

- Scan is mux-D with SDFH flops. They have only a QN output, and the chains
  invert. Flops are swapped after the floorplan and chains are stitched by
  location after the first global placement.
- Each partition has four chains and the top has four more, one of them on
  ``reg_clk`` with its own enable, ``scan_reg_en`` (see below). Their mapping to ``scan_in`` and ``scan_out`` is given in the
  interface specification, section Scan. Chain lengths at each level are within
  20% of each other, and no chain ends on the first stage of a synchronizer.
  ``scan_out`` is tied to 0 in the RTL.
- Clock gates use ``pbuf_clock_gate`` (ICGx1) on the write holding registers,
  the read assembly and the spine data stages, with ``test_enable`` tied to
  ``scan_en``.
- ``test_mode`` bypasses the reset synchronizers.
- The ``reg_clk`` chain has a scan enable of its own, ``scan_reg_en``, timed
  against ``reg_clk``, and ``scan_en`` reaches ``clk`` registers only. With one
  enable for both domains, its path into the ``reg_clk`` chain was a crossing
  that the 1.0 ns limit on ``set_max_delay`` cannot bound with a 4.0 ns input
  budget, so the top's capture cycle went untimed at sign-off. A test clock mux
  that moves the register domain onto ``clk`` in test would remove the crossing
  as well, but it puts a cell into the functional ``reg_clk`` tree, needs that
  branch balanced into the ``clk`` tree while ``test_mode`` is high, and turns
  the synchronized register crossing into same-clock paths that need hold
  repair in test. The second enable changes no clock, and each domain keeps its
  own chain, enable and budget.
- Each partition's MBIST engine runs March C- on its 12 SRAMs in parallel,
  through muxes in each bank in front of the SRAM pins, and reports done and
  fail. The top ANDs the eight done outputs and ORs the fail outputs.
- The allocator's bank state holds a flag (``self_tested``, beside
  ``init_done``) that is set at the edge after the first edge at which
  ``mbist_en`` is high, where its register rises with the core out of reset,
  and cleared by a core reset. While it is set ``init_done`` and
  ``STATUS[0]`` stay low, and the two ready flops, which load from
  ``init_done``, hold the readies low from the edge after. For the two edges
  before, test control's ``ready_hold`` (the pin or its register) makes both
  ready flops load 0, and the ready gate takes the pin itself. For any high
  time of ``mbist_en`` the readies therefore stay low from its first high edge
  until a core reset has finished its initialization, and traffic cannot
  resume over slot caches that predate the test.

The testbench cannot tell the following changes of the RTL from the design at
its ports, and the mutant check keeps them as survivors:

- A clock gate that clocks a bank's write holding register or its beat-0 read
  assembly on the falling edge. Both load from registers that hold their value
  through the cycle, so a zero-delay simulation sees the same data, and only
  static timing shows the half-cycle path.
- The beat-2 read assembly loading during writes as well. Every read loads it
  again before its return, and the partition masks a bank's return data with
  its return valid, so the extra loads cost clock power only.
- A bank's beat phases losing their reset. They empty within five cycles of the
  reset reaching the partition, and a core reset lasts at least 50 ns, so only
  a reset shorter than the minimum would show it.
- A change of the LFSR's feedback taps. The bank that a write starts its search
  from is not part of the interface, so the reference model accepts any idle
  bank, and another pseudo-random sequence passes.


Size and bank count
===================

The estimate is 8 x 22,000 + 14,000 = 190,000 cells and 96 SRAMs. The first
synthesis of each level is counted against 22,000 and 14,000, and
``BANKS_PER_PARTITION`` is then set to 3 or 4, whichever comes nearer the
planned size. Both counts are recorded with the runs.

With three banks the 150 x 150 um outline stays. A 100 um partition would
make the top 440 um wide and about 1:1, far from 1.4:1. Utilization would then
fall to about 33% (an estimate, with the cells scaled by the bank count).

The first synthesis gave 7,763 cells for the partition and 16,937 for the top's
own logic (run s01). Four banks stay, because three would move the partition
further below its estimate. The partition's registers match a count by hand, so
the estimate, not the design, was high. At placement the partition fills 40.7%
of its outline (run p02). The 150 x 150 um outline is still the bump-grid outline
nearest 47%: 100 x 150 um would be 61.5% and 150 x 200 um 30.4%. No logic is
added to reach a size.

The partition's planned size was then corrected to its first synthesis
(7,763 cells, run s01), and its ceiling in the locked limits is 16,000, about
twice that. The top keeps its estimate of 14,000 cells of its own and a
ceiling of 28,000, twice the estimate. Together the planned sizes come to
about 8 x 7,763 + 14,000 = 76,000 cells, against the original estimate of
about 190,000. The as-placed count of all levels together is given with each top
run as the sign-off figure ``all_levels_cells``.
