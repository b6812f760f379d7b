=========================
Moab-PBUF release notes
=========================

Release 1.4.2
=============

Release 1.4.2 mends the memory test once more. In release 1.4.1 the readies
fell as ``mbist_en`` rose, but if it fell again within two edges they rose for
one or two edges and took requests before any core reset, since the
allocator's self-test flag reaches the ready flops only at the second edge
after the first edge at which ``mbist_en`` is high. Its commit is the one that
adds this section, and run r9 rebuilt it from a clean checkout of aaf21cd. The
partition's RTL and final database are those of release 1.3. The record is
``runs/r9_release.rst``.

Changes
-------

- Both ready flops (``buffer_ready`` and ``window_ready``) load 0 at every edge
  at which ``mbist_en`` or its register is high. The ready gate is unchanged.
- The layout's feedthrough hook removes any buffer that timing-driven
  placement put on ``mbist_en``'s net, gives the port buffer of ``mbist_en``
  a ``BUFx2`` off the path, and drives ``rq_ready``'s acceptance from a copy
  of the ready gate behind that buffer, so that each ready gate drives its
  port buffer alone. The path takes 65 ps of its 70.
- The testbench's ``mbist`` run raises ``mbist_en`` for one cycle and then for
  two with both requests offered until 30 cycles after it falls. It fails on
  release 1.4.1's RTL and passes on this one.

Interface change
----------------

- The readies stay low from the first edge at which ``mbist_en`` is high until
  a core reset has finished its initialization, however briefly it is high,
  as the interface specification's Sequences already required.
- The top's clock tree came out deeper (path depth 9 to 18 against 8 to 16).
  L is 538.3 ps at SS, 407.4 ps at TT and 332.9 ps at FF (``reg_clk`` 66.8,
  48.4 and 37.8 ps), against release 1.4.1's 515.8, 390.0 and 319.0 ps. The
  standalone constraints of ``make handoff`` carry it.
- The ports, the other budgets, the outlines and pins of both levels and the
  scan chains are unchanged.

Status
------

- ``pbuf_partition``: SIGNOFF PASS in the clean rebuild (run r9), and also
  under ``signoff run --release`` (29 checks, record 19 of 19).
- ``moab_pbuf``: SIGNOFF OPEN in the clean rebuild, on drc alone: rule M4.W.3
  marks 8,425 via enclosures on the SRAM power pins inside the partition
  copies, the listed 'tool:' item, and ``make nested-pin-markers`` places all
  of them on such pins. Every other check passes. Under ``signoff run
  --release``, run after the rebuild in its checkout, it gives SIGNOFF FAIL on
  that drc row alone, with the same 8,425 markers, 29 checks passed and the
  record 20 of 20 (``runs/r9_release.rst``, section Top release run).
- Hold buffers: 580 in each partition copy and 3,078 at the top (aim 2,000
  missed), 7,718 in the block.
- Sign-off: setup +5.0 ps and hold +3.4 ps at the top, +125.9 ps and +8.1 ps
  at the partition. The top's worst setup path is ``mbist_en`` to
  ``rq_ready``, 65 ps of its 70. Flat timing +5.0 and +3.4 ps in every mode
  at SS and FF.
- Both timing models lie within 1.83 ps of flat timing at SS and FF, and
  ``make handoff`` passes. The model check compares no combinational arc.
- Open: partition utilization is 41.5% against 47%. The drift of hold slack
  from global route to sign-off was not measured on this layout.

Release 1.4.1 against 1.4.2:

===============================================  ==============  ==============
Figure                                           1.4.1 (run r8)  1.4.2 (run r9)
===============================================  ==============  ==============
hold buffers, top                                2,537           3,078
hold buffers, block                              7,177           7,718
block standard-cell area (um2)                   19,594.7        19,641.0
block power at the workload (mW)                 586.1           586.5
cells placed, all levels                         132,428         132,992
top setup and hold, sign-off (ps)                +5.4, +3.1      +5.0, +3.4
flat setup at SS and hold at FF (ps)             +5.4, +3.1      +5.0, +3.4
arrival target L at SS, TT and FF (ps)           515.8, 390.0,   538.3, 407.4,
                                                 319.0           332.9
timing models, largest difference (ps)           2.42            1.83
===============================================  ==============  ==============

Release 1.4.1
=============

Release 1.4.1 mends the memory test's start. In release 1.4 the ready outputs
took ``mbist_en`` from the pin and the acceptance of both requests took it
through a two-flop synchronizer, so for the two edges after the pin rose the
block took requests that its ports showed as refused, and gave out their
addresses and returns during the self-test. ``mbist_en`` is now a ``clk``
input with the test ports' 40% budget, and the acceptance takes the same
readies as the ports. Its commit is the one that adds this section, and run r8
rebuilt it from a clean checkout of 603f718. The partition's RTL and final
database are those of release 1.3. The record is ``runs/r8_release.rst``.

Changes
-------

- Test control builds ``wr_ready`` and ``rq_ready`` from the ``mbist_en`` pin,
  and the write input and the read window take those same readies. The
  allocator and every partition take one register of ``mbist_en`` in place of
  the synchronizer.
- The top's constraints give ``mbist_en`` the test inputs' 40% input delay in
  every mode that leaves it free. Its 1.0 ns bound, its hold exception and the
  crossing entry that named it asynchronous are gone. From the pin through
  the ready gate to the readies the path has 70 ps.
- The layout builds that path by hand after global placement: the two ready
  gates get a ``BUFx6f`` of their own on the pin's net beside the port buffer,
  both ready outputs' port buffers are ``BUFx6f``, and the repairs leave the
  path alone. They also leave its hold to sign-off, since the router's timer
  reads a path between two ports 77 ps worse than sign-off.
- The layout frees ``test_mode``, bounded to the 10 ns shift period with no
  hold check, so that the paths from the resets through the reset bypass,
  which ``scan_shift`` times, are repaired too.
- The top's tree-stage hook aims each partition's ``clk`` pin 10 ps ahead of
  its target and chooses among four buffer sizes.
- The project's flat timing runs in OpenSTA, whose figures equal sign-off's on
  the path above.
- The testbench's ``mbist`` run offers both requests from the cycle in which
  ``mbist_en`` rises until the test is done. It fails on release 1.4's RTL and
  passes on this one.

Interface change
----------------

- ``mbist_en`` is a ``clk`` input with 40% of the cycle in the interface's
  port table and the integration notes' budget table. No transfer is accepted
  at an edge at which it is high, and ``STATUS[0]`` falls at the edge after the
  first such edge. The rule of release 1.4 that ``wr_valid`` and ``rq_valid``
  stay low while ``mbist_en`` is high is withdrawn.
- L is 515.8 ps at SS, 390.0 ps at TT and 319.0 ps at FF (``reg_clk``
  69.1, 50.0 and 39.2 ps), against release 1.4's 516.5, 387.3 and
  313.8 ps. The standalone constraints of ``make handoff`` carry it.
- The ports, the other budgets and the outlines and pins of both levels are
  unchanged. The top's scan chain 32 is one flop shorter (1,878) and no longer
  inverts (integration notes, section Scan).

Status
------

- ``pbuf_partition``: SIGNOFF PASS in the clean rebuild (run r8), and also
  under ``signoff run --release`` (29 checks, record 19 of 19).
- ``moab_pbuf``: SIGNOFF OPEN in the clean rebuild, on drc alone: rule M4.W.3
  marks 9,115 via enclosures on the SRAM power pins inside the partition
  copies, the listed 'tool:' item, and ``make nested-pin-markers`` places all
  of them on such pins. Every other check passes. Under ``signoff run --release``, run after
  the rebuild in its checkout, it gives SIGNOFF FAIL on that drc row alone, with
  the same 9,115 markers, 29 checks passed and the record 20 of 20
  (``runs/r8_release.rst``, section Top release run).
- Hold buffers: 580 in each partition copy and 2,537 at the top (aim 2,000
  missed), 7,177 in the block.
- Sign-off: setup +5.4 ps and hold +3.1 ps at the top, +125.9 ps and +8.1 ps
  at the partition. The top's worst setup path is ``mbist_en`` to ``wr_ready``,
  65 ps of its 70. Flat timing +5.4 and +3.1 ps in every mode at
  SS and FF.
- Both timing models lie within 2.42 ps of flat timing at SS and FF, and
  ``make handoff`` passes. The model check compares no combinational arc, such
  as ``mbist_en`` to the readies.
- Open: partition utilization is 41.5% against 47%. The drift of hold slack
  from global route to sign-off was not measured on this layout.

Release 1.4 against 1.4.1:

===============================================  ==============  ==============
Figure                                           1.4 (run r7)    1.4.1 (run r8)
===============================================  ==============  ==============
hold buffers, top                                2,832           2,537
hold buffers, block                              7,472           7,177
block standard-cell area (um2)                   19,619.9        19,594.7
block power at the workload (mW)                 585.9           586.1
cells placed, all levels                         132,716         132,428
top setup and hold, sign-off (ps)                +47.1, +5.4     +5.4, +3.1
flat setup at SS and hold at FF (ps)             +39.4, +5.5     +5.4, +3.1
arrival target L at SS, TT and FF (ps)           516.5, 387.3,   515.8, 390.0,
                                                 313.8           319.0
timing models, largest difference (ps)           1.69            2.42
===============================================  ==============  ==============

Release 1.4
===========

Release 1.4 takes ``mbist_en`` as an asynchronous input. Every timing mode had
held it constant, so nothing timed its changes, yet it reached registers at
both levels as a ``clk`` input, and one cycle of skew between two of them could
let the readies rise after a self-test without a core reset (design review
W1). Its commit is the one that adds this section, and run r7 rebuilt it from
a clean checkout of 26f3f5a. The later commit 9ba1fca fixes the standalone
constraints of ``make handoff``, which was run again with it, and changes no
layout or sign-off input. The partition's RTL and final database are those of
release 1.3. The development and rebuild record is ``runs/r7_release.rst``.

Changes
-------

- The top's test control takes ``mbist_en`` through one two-flop
  synchronizer. Its output drives the allocator, the acceptance of both
  requests and every partition's ``mbist_en``. Only the ready outputs also take
  the pin, so they still fall as it rises.
- ``func`` leaves ``mbist_en`` free at both levels. At the top it has no budget
  and is bounded to 1.0 ns with no hold check, as the resets are. In the
  partition its boundary register is timed with the 40% budget. The flow's
  constraints free it as ``func`` does.
- The top's sign-off configuration names ``mbist_en`` as an asynchronous input
  with a synchroniser scheme. The crossing check fails on the RTL of release
  1.3.1 (37 registers and partition pins take the pin) and passes on this one.
- ``scripts/clock_arrival.tcl`` counts the partitions' ``mbist_en`` pins with
  the spine, since no mode holds them constant now.
- The standalone constraints keep the value of a bound that ignores clock
  latency on paths into output ports. Without this the read-back of
  ``mbist_en``'s path to the readies differed by 478 ps.
- The top was laid out again. Its hold buffers fell from 3,847 to 2,832.

Interface change
----------------

- ``mbist_en`` is asynchronous, with no budget, in the interface's port table
  and the integration notes' budget table. The block takes it two ``clk``
  edges after the pin changes, and ``STATUS[0]`` falls one edge after that.
  ``wr_valid`` and ``rq_valid`` must be low from the last edge before
  ``mbist_en`` rises until it falls. The readies still fall as it rises, and
  the other rules of the memory test hold as before.
- L is 516.5 ps at SS, 387.3 ps at TT and 313.8 ps at FF (``reg_clk`` 66.5,
  48.3 and 37.8 ps), 5.4, 5.7 and 6.2 ps earlier than release 1.3.1's. The
  chip's tree must balance the neighbours' registers to it, and the standalone
  constraints of ``make handoff`` carry it.
- The ports, the other budgets and the outlines and pins of both levels are
  unchanged. The top's scan chain 32 is one flop longer and now inverts, and
  chain 34 is one flop longer and no longer inverts (integration notes,
  section Scan).

Status
------

- ``pbuf_partition``: SIGNOFF PASS in the clean rebuild (run r7), and also
  under ``signoff run --release`` (29 checks, record 19 of 19).
- ``moab_pbuf``: SIGNOFF OPEN in the clean rebuild, on drc alone: rule M4.W.3
  marks 8,503 via enclosures on the SRAM power pins inside the partition
  copies, the listed 'tool:' item, and ``make nested-pin-markers`` places all
  8,503 on such pins. Every other check passes, the crossing check with
  ``mbist_en`` among them. Under ``signoff run --release``, run after the
  rebuild in its checkout, it gives SIGNOFF FAIL on that drc row alone, with
  the same 8,503 markers, 29 checks passed and the record 20 of 20
  (``runs/r7_release.rst``, section Top release run).
- Hold buffers: 580 in each partition copy and 2,832 at the top (aim 2,000
  missed), 7,472 in the block.
- Sign-off: setup +47.1 ps and hold +5.4 ps at the top, +125.9 ps and +8.1 ps
  at the partition. Flat timing +39.4 and +5.5 ps in every mode at SS and FF.
- Both timing models lie within 1.69 ps of flat timing at SS and FF, and
  ``make handoff`` passes at 9ba1fca.
- Open: partition utilization is 41.5% against 47%. The drift of hold slack
  from global route to sign-off was not measured on this layout.

Release 1.3.1 against 1.4:

===============================================  ==============  ==============
Figure                                           1.3.1 (run r6)  1.4 (run r7)
===============================================  ==============  ==============
hold buffers, top                                3,847           2,832
hold buffers, block                              8,487           7,472
block standard-cell area (um2)                   19,746.8        19,619.9
block power at the workload (mW)                 587.2           585.9
cells placed, all levels                         133,901         132,716
top setup and hold, sign-off (ps)                +37.5, +9.4     +47.1, +5.4
flat setup at SS and hold at FF (ps)             +24.4, +3.2     +39.4, +5.5
arrival target L at SS, TT and FF (ps)           521.9, 393.0,   516.5, 387.3,
                                                 320.0           313.8
timing models, largest difference (ps)           1.75            1.69
===============================================  ==============  ==============

Release 1.3.1
=============

Release 1.3.1 closes two items that release 1.3 left open: the paths on which
hold slack falls the most from global route to sign-off had no margin of their
own, and the top's timing model missed the 5 ps bar on one arc. Its commit is
the one that adds this section, and run r6 rebuilt it from a clean checkout of
4c4bdbc. The later commits change documents and records, and the timing model
check (18e3165), with which ``make handoff`` was run again. The partition
is release 1.3's, and its final database is the same file. The testbench and
the bench section of ``design.json`` are those of release 1.2. The development
record is ``runs/t09_write_gate_margin.rst``, the rebuild's
``runs/r6_release.rst``.

Changes
-------

- The top's layout constraints keep 6 ps more hold margin, 22 ps in all, on
  paths launched from the spines' write-gated command registers and captured
  in another clock branch. Every fall of hold slack beyond the top's 16 ps
  margin in run r4, trial e1 of run t07 and trials a and i of run t08 was on
  such a path, most of them scan links (up to 21.7 ps), while every other kind
  of path fell by 16.0 ps at most.
  The margin is a minimum delay on those paths, which sign-off does not read.
  It costs 173 hold buffers.
- The top's timing model is written, and checked against flat timing, with
  every gate input switching alone, as sign-off's timer times it. The model
  writer had timed two inputs of one AO32 that ``wr_valid`` reaches as one
  switch, and wrote that hold arc 5.1 ps above flat timing. The router's own
  command is reached through ``tools/layout_commands.tcl``.
- The flow's hooks reach the router's own commands (the partition's tree
  repair and routed repair, and the trial buffers at the top's partition
  pins) through the same file in ``tools/``. Both final databases of release
  1.3 were laid out again with it, each the same file as before.
- ``scripts/hold_drift_by_branch.py`` sorts the fall of hold slack from
  global route to sign-off by the clock branches of each path's ends.

Interface change
----------------

None. L is 521.9 ps at SS, 393.0 ps at TT and 320.0 ps at FF (``reg_clk``
69.6, 50.2 and 39.2 ps), within 0.2 ps of release 1.3's. The ports, their
budgets and the outlines and pins of both levels are unchanged. The top's
timing model moved on the arcs that joined inputs had changed. Written again
from run r5's files, its hold arcs of ``rq_addr``, ``rq_tag``, ``rq_valid``
and ``test_mode`` fell by up to 20.85 ps at SS (run t09).

Status
------

- ``pbuf_partition``: SIGNOFF PASS in the clean rebuild (run r6), and also
  under ``signoff run --release`` (29 checks, record included).
- ``moab_pbuf``: SIGNOFF OPEN in the clean rebuild, on drc alone: rule M4.W.3
  marks 9,307 via enclosures on the SRAM power pins inside the partition
  copies, the listed 'tool:' item, and ``make nested-pin-markers`` places all
  9,307 on such pins. Every other check passes. Under ``signoff run
  --release``, run alone after the rebuild in its checkout, it gives
  SIGNOFF FAIL on that drc row alone, with the same 9,307 markers, 29 checks
  passed and the record 20 of 20 (``runs/r6_release.rst``, section Top release run).
- Hold buffers: 580 in each partition copy and 3,847 at the top (fewer than
  3,885, aim 2,000 missed), 8,487 in the block.
- Sign-off: setup +37.5 ps and hold +9.4 ps at the top, +125.9 ps and +8.1 ps
  at the partition. Flat timing +24.4 and +3.2 ps in every mode at SS and FF.
- Both timing models lie within 1.75 ps of flat timing at SS and FF, and
  ``make handoff`` passes. The model check now reads every end of a reset's
  bound, since a bound that ignores clock latency orders its ends by slack
  and not by the capture clock that the model subtracts; it had read the
  top's ``rst_n`` setup arc 6.13 ps below the model on the rebuild's
  hand-off. ``make handoff`` was run again with that change (commit
  18e3165), which touches no layout or sign-off input.
- Open: partition utilization is 41.5% against 47%.

Release 1.3 against 1.3.1:

===============================================  ==============  ==============
Figure                                           1.3 (run r5)    1.3.1 (run r6)
===============================================  ==============  ==============
hold buffers, top                                3,674           3,847
hold buffers, block                              8,314           8,487
block standard-cell area (um2)                   19,739.9        19,746.8
block power at the workload (mW)                 587.1           587.2
cells placed, all levels                         133,716         133,901
top setup and hold, sign-off (ps)                +29.5, +8.9     +37.5, +9.4
flat setup at SS and hold at FF (ps)             +28.5, +7.3     +24.4, +3.2
arrival target L at SS, TT and FF (ps)           522.1, 393.1,   521.9, 393.0,
                                                 320.0           320.0
timing models, largest difference (ps)           5.10            1.75
===============================================  ==============  ==============

Release 1.3
===========

Release 1.3 removes the hold that the block did not need, at its cause, in
both levels. Its commit is the one that adds this section, and run r5 rebuilt
it from a clean checkout of 8768829, whose later commits change documents and
records only. The testbench and the bench section of ``design.json`` are those
of release 1.2. The development record is ``runs/t08_hold_at_cause.rst``, the
rebuild's ``runs/r5_release.rst``.

Changes
-------

- Every hold repair of both levels runs without the router's padding: the
  tree stage, global route, and the partition's repair after routing. By
  default the repair also padded endpoints that already met its margin; in
  release 1.2 that gave 1,089 of the partition's 2,336 hold buffers (run t08).
  The option is set in one flow hook, ``flow/common/hold_repair_padding.tcl``,
  sourced by every step that repairs hold.
- Every hold margin is set from a measured fall of hold slack and names it in
  the flow settings: the partition's routed repair keeps 8 ps (16 ps before),
  from a fall of at most 3.5 ps from its own timing to sign-off and a loss in
  context of 0.3 ps; the top keeps 16 ps (11 ps before), the largest fall from
  global route to sign-off on the first unpadded layout (15.4 ps); the 3 ps
  more at the partitions' ``clk`` pins is gone, since their largest fall was
  10.3 ps.
- The lanes between abutted copies are budgeted as a pair. ``pt_out`` now holds
  a minimum output delay of -20 ps, so it guarantees 20 ps of hold to the next
  copy, and ``pt_in`` keeps the specification's minimum input delay of 0 ps. A
  copy that captures a lane may be clocked up to 20 ps after the copy that
  launches it.
- In ``scan_shift`` the partition's command inputs count from the same 30 ps
  minimum as in traffic, the delay of the spine route's own cells and wires.
  A smaller figure there had given the tree stage 430 buffers on the write
  commands.
- The repairs of both levels leave ``mbist_en`` free, so that they time the
  MBIST paths with the traffic paths.
- ``scripts/clock_arrival.tcl`` fails a layout in which a copy's ``clk`` pin
  lies more than 15 ps from its target, or a copy that captures a lane is
  clocked more than 20 ps after the copy that launches it, with a failing case.
- ``scripts/hold_buffer_classes.tcl`` and ``.py`` count a layout's hold
  buffers by the repair that inserted them and by the class of the paths they
  serve, and read the fall of hold slack between stages by kind of endpoint.
  They count an output's hold as sign-off does.

Interface change
----------------

The top's clock tree came out longer, so the clock arrival target L is now
522.1 ps at SS, 393.1 ps at TT and 320.0 ps at FF (``reg_clk`` 69.6, 50.2 and
39.2 ps), against 506.2, 382.8 and 313.6 ps in release 1.2. Each moves by more
than 5 ps (+16.0, +10.3 and +6.4 ps). Every port budget counts from L, so the
chip's tree must balance the neighbours' registers to the new figures, which
the standalone constraints of ``make handoff`` carry. The ports, their budgets
and the outlines and pins of both levels are unchanged. Inside the block the
partition's ``pt_out`` budget changed (above); it is no port of the block.

Status
------

- ``pbuf_partition``: SIGNOFF PASS in the clean rebuild (run r5), and also
  under ``signoff run --release`` (29 checks, record included).
- ``moab_pbuf``: SIGNOFF OPEN in the clean rebuild, on drc alone: rule M4.W.3
  marks 9,307 via enclosures on the SRAM power pins inside the partition
  copies (8,425 in release 1.2), the listed 'tool:' item, and
  ``make nested-pin-markers`` places all 9,307 on such pins. Every other check
  passes. Under ``signoff
  run --release``, run alone after the rebuild in its checkout, it gives
  SIGNOFF FAIL on that drc row alone, with the same 9,307 markers, 29 checks
  passed and the record 20 of 20 (``runs/r5_release.rst``, section Top release
  run).
- Hold buffers: 580 in each partition copy (aim 1,200 met) and 3,674 at the
  top (fewer than 3,885, aim 2,000 missed), 8,314 in the block. Every hold
  repair of both levels runs without padding.
- Sign-off: setup +29.5 ps and hold +8.9 ps at the top, +125.9 ps and +8.1 ps
  at the partition, the hold of each from its margin. Flat timing +28.5 and
  +7.3 ps in every mode at SS and FF. The top's setup slack fell from +49.5 ps.
- The views agree with flat timing within 0.7 ps at every partition input.
  The partition's views agree with its own
  timing within 0.61 ps. The top's model misses the 5 ps bar on one arc: its
  hold arc of ``wr_valid`` (falling) at SS is 5.10 ps pessimistic, so
  ``make handoff`` exits nonzero on ``make timing-model-check``; every other
  arc of both models lies within 4.82 ps. The cause was not found.
- Open: the top's 16 ps margin does not cover every layout's largest fall of
  hold slack (20.9 ps in trial i of run t08, 20.6 ps on scan links in run r4),
  and the scan links have no margin of their own. Partition utilization is
  41.5% against 47%.

Release 1.2 against 1.3:

===============================================  ==============  ==============
Figure                                           1.2 (run r4)    1.3 (run r5)
===============================================  ==============  ==============
hold buffers, each partition copy                2,336           580
hold buffers, top                                3,885           3,674
hold buffers, block                              22,573          8,314
block standard-cell area (um2)                   20,691.4        19,739.9
block power at the workload (mW)                 588.7           587.1
top's own cells, each partition copy (mW)        25.8, 70.36     26.4, 70.09
cells placed, all levels                         147,735         133,716
partition setup and hold, sign-off (ps)          +106.4, +19.1   +125.9, +8.1
top setup and hold, sign-off (ps)                +49.5, +6.5     +29.5, +8.9
flat setup at SS and hold at FF (ps)             +48.3, +6.5     +28.5, +7.3
arrival target L at SS, TT and FF (ps)           506.2, 382.8,   522.1, 393.1,
                                                 313.6           320.0
worst IR drop at 1.25 times peak                 2.42%           2.41%
===============================================  ==============  ==============

Release 1.2
===========

Release 1.2 recovers the hold buffers, cell area and power that the top's
hold margins of release 1.1 cost, and removes the error of the partition's
timing views at its cause. Its commit is 60da5fd, the one that adds this
section, and run r4 rebuilt it from a clean checkout of b3990b0, whose later
commits change documents and records only. The top's release run and the
clock notes' tables of run r4 were recorded after 60da5fd. Later commits also
add a hold buffer trim to the top's flow (run t07), off by default: with it
off, the top's global-route database is the same file as run r4's (the
replay of run t07 checks its checksum). Release 1.2 is rebuilt as the section
Rebuilding a release says, at 60da5fd.

Changes
-------

- Every input of the partition has its buffer placed and fixed at its pin
  (``mbist_en``, which has none, its first register). The views had given the
  wire behind each input only as a pin capacitance of up to 19.7 fF, driven at
  the top by an ideal ramp, so the top's sign-off read the lanes' hold up to
  10.9 ps better than flat timing. The views now give every input 0.6 to
  1.4 fF, and agree with flat timing within 0.7 ps at every input of all eight
  copies. No cell is added.
- ``pt_out`` is loaded with 9 fF, the last copy's route to the block's port
  and that port's load, where 25 fF had counted the next copy's input wire,
  which is now the partition's own.
- The top repairs hold with 11 ps in hand, where it kept 15 ps, and captures at
  the partitions' ``clk`` pins take 3 ps more hold uncertainty, where they took
  25 ps. Both come from measured figures (``runs/t06_hold_area_power.rst``).
- The partition's tree came out one level shorter, so its insertion delay and
  the block's clock arrival target L fell. This is an interface change (below).
- New project check ``make view-timing-check``, run by ``make signoff``: the
  top's own sign-off timing through the views against flat timing at every
  partition input, by class, within 5 ps.
- The flat timing script picks its port reference register among the top's
  own registers, as sign-off does.
- The scan capture test counts a flop with an unknown expected value as not
  checked, by cause, and fills and reads the SRAMs before the capture, which
  leaves no such flop.
- The scripts' summary tells a miss with its row in ``signoff/pending`` from
  one without, and ``make signoff`` fails on the latter.

Interface change
----------------

The clock arrival target L is now 506.2 ps at SS, 382.8 ps at TT and 313.6 ps
at FF (``reg_clk`` 66.4, 48.3 and 38.0 ps), against 535.5, 406.2 and 333.1 ps
in the integration notes of release 1.1. Every port budget counts from L, so
the chip's tree must balance the neighbours' registers to the new figures,
which the standalone constraints of ``make handoff`` carry. The ports, their
budgets and the partition's outline and pins are unchanged.

Status
------

- ``pbuf_partition``: SIGNOFF PASS in the clean rebuild (run r4), and also
  under ``signoff run --release`` (29 checks, record included).
- ``moab_pbuf``: SIGNOFF OPEN in the clean rebuild, on drc alone: rule M4.W.3
  marks 8,425 via enclosures on the SRAM power pins inside the partition
  copies, the listed 'tool:' item. Every other check passes. Under ``signoff
  run --release``, run alone after the rebuild from a checkout of the release
  commit 60da5fd, it gives SIGNOFF FAIL on that drc row alone, with the same
  8,425 markers, 29 checks passed and the record 20 of 20
  (``runs/r4_release.rst``, section Top release run).
- The top's hold buffers fell from 6,613 to 3,885, the block's standard-cell
  area from 20,970.7 to 20,691.4 um2, and the block's power at the workload
  from 593.3 mW (release 1.1 restated on the same boundary loads; 598.1 mW as
  recorded) to 588.7 mW.
- Sign-off: setup +49.5 ps and hold +6.5 ps at the top, +106.4 ps and +19.1 ps
  at the partition. Flat timing +48.3 and +6.5 ps in every mode at SS and FF.
- The views agree with flat timing within 0.7 ps at every partition input, and
  both timing models within 1.69 ps of flat timing in every arc class.
- Partition utilization stays at 42.0% against 47%.


Release 1.1
===========

Release 1.1 times the top's capture cycle at sign-off and gives the chip timing
models that agree with flat timing. Its commit is the one that adds this
section, and run r3 rebuilt it from a clean checkout of a0e0766.

Changes
-------

- RTL, after the freeze, for design review T1: chain 35 on ``reg_clk`` takes a
  scan enable of its own, the new input ``scan_reg_en``, timed against
  ``reg_clk`` with 40% of its period. ``scan_en`` now reaches only ``clk``
  registers. With one enable, its path into chain 35 was a crossing that the
  1.0 ns limit on ``set_max_delay`` cannot bound, so ``scan_shift`` held
  ``scan_en`` at 1 and the capture cycle went untimed. The test clock mux that
  would also remove the crossing was not chosen (design specification, section
  Test).
- The top's ``scan_shift`` mode leaves both enables free. Shift, capture and
  the enables' transitions are timed at sign-off in every corner, and the
  resets have a crossing entry of their own in that mode.
- The scan simulation of both final netlists gains a capture test: load, one
  capture edge with both enables low, unload, and a comparison with the next
  state of every flop, reported for the ``clk`` and ``reg_clk`` domains and
  each partition copy.
- Design review T2: the partition's views are written from its sign-off
  parasitics with sign-off's derates set, and the top's model from both levels'
  netlists and sign-off parasitics read flat. ``make timing-model-check`` holds
  both models to flat timing at SS and FF within 5 ps, by arc class.
- ``make signoff`` runs the partition's sign-off before its views, since the
  views read its parasitics.

The top's layout keeps the hold margins of release 1.0.

Status
------

- ``pbuf_partition``: SIGNOFF PASS in the clean rebuild, and also under
  ``signoff run --release``.
- ``moab_pbuf``: SIGNOFF OPEN in the clean rebuild, on drc alone: rule M4.W.3
  marks 7,590 via enclosures on the SRAM power pins inside the partition
  copies, the listed 'tool:' item of release 1.0. Every other check passes,
  ``scan_shift`` with both scan enables free included. Its release run was not
  repeated (``runs/r3_release.rst``).
- Both levels' timing models agree with flat timing within 5 ps in every arc
  class at SS and FF. The worst optimistic arc is 0.01 ps and the worst
  pessimistic 2.52 ps.
- The top's own sign-off still reads the partitions through their views, which
  read hold on the lanes into the first partition of each row up to 10.9 ps
  better than flat timing at SS and 7.6 ps at FF. The lanes keep at least
  33.8 ps of hold in flat timing, and the layout keeps 25 ps of extra hold
  margin at the partitions' clock pins, which these figures allow to be set
  lower in a later layout.
- Partition utilization stays at 42.0% against 47%.

Commits
-------

- Release 1.0: 01cce77
- Release 1.0.1: 64b975d
- Release 1.1: 46bf03c (layout, views and sign-off of run r3 from a0e0766,
  whose later commits change documents and records only)
- Release 1.2: 60da5fd (layout, views and sign-off of run r4 from b3990b0,
  whose later commits change documents and records only)
- Release 1.3: 99c64bb (layout, views and sign-off of run r5 from 8768829,
  whose later commits change documents and records only)
- Release 1.3.1: the commit that adds its section (layout, views and sign-off
  of run r6 from 4c4bdbc, whose later commits change documents, records and
  the timing model check)

Release 1.0.1
=============

Release 1.0.1 repairs the top's rows of the sign-off record. Release 1.0 kept
the top's figures of run t04's whole sign-off in ``runs/signoff.csv``, and run
t04 had timed ``scan_shift`` with false paths on ``scan_en`` that commit
a2ed8d4 took out before the release. A whole sign-off of the released design
times 58,183 endpoints with 11 exceptions covering 1,786, against the recorded
63,925, 13 and 13,270, so a clean rebuild of 7c5c9d9 failed ``record`` at the
top, and ``make signoff`` did not reach the project's scripts.

The design, constraints and layout are those of release 1.0. The top's rows
now come from the whole sign-off with ``--record`` of a clean rebuild of
7c5c9d9 (``runs/r2_release.rst``), and the release commit is the one that
adds this section. A record row is written only by a ``--record`` run on the
same constraints and layout as the commit that holds it.

Rebuilding a release
--------------------

Each release is rebuilt from a fresh clone at its commit, with the locked
limits in place for the sign-off command's ``lock`` check:

.. code-block:: sh

   git checkout COMMIT
   make signoff SIGNOFF_FLAGS="-j 6"
   make handoff

Run one whole sign-off of the top at a time, since each takes about 16 GB. A
release run of a level, ``signoff run signoff/NAME.toml --release --out
build/signoff/release_NAME``, reads the same build; the top's took 97 minutes
with ``-j 12`` in release 1.2. Each release's flow, constraints and scripts
are all in its commit, so an older release builds from its own checkout with
the same commands: release 1.2 from 60da5fd, release 1.3 from 99c64bb and
release 1.3.1 from the commit of its section. Runs r5 and r6 used
``SIGNOFF_FLAGS="--record -j 12"``.

Release 1.0
===========

Release 1.0 is the first hand-off of Moab-PBUF to chip integration: the
frozen RTL of both levels, their constraints by mode, and the flows that take
them to GDS, with the views that ``make handoff`` builds from the routed
databases. Its figures come from run t04, and the clean rebuild of commit
a2ed8d4 gave them again (``runs/r1_release.rst``). The release commit is
01cce77, which changes only a failing case of the project's checks.

Contents
--------

- RTL of ``pbuf_partition`` (four banks of two 256x64 and one 128x64 SRAM) and
  of the top ``moab_pbuf`` (write input, bank-state allocator, read scheduler,
  spine, read return, register port and test control), with its testbench.
- Constraints for ``func``, ``scan_shift`` and ``mbist`` at both levels.
- Floorplan, power grid, scan, clock tree and repair scripts for both levels.
- The partition, hardened once and placed eight times in the top, and the top,
  both routed to GDS.

Status
------

- ``pbuf_partition``: SIGNOFF PASS, also under ``signoff run --release``.
- ``moab_pbuf``: SIGNOFF OPEN. Every check passes but drc, where rule M4.W.3
  marks the via enclosures on the SRAM power pins inside the partition copies.
  The sign-off command draws a black box's pins only for macros that the top
  itself places. The item is listed with a 'tool:' reason, and
  ``make nested-pin-markers`` places every marker on such a pin. Under
  ``signoff run --release`` the top gives SIGNOFF FAIL on drc alone, since the
  release bars accept no open item. The block is therefore not signed off, and
  the release goes ahead from this database.
- Partition utilization is 42.0% against the target of 47%, and is listed as
  open with its cause.
- The top's ``scan_shift`` sign-off mode holds ``scan_en`` at 1, because the
  enable's crossing into the ``reg_clk`` chain cannot be bounded within the
  limits' 1.0 ns cap on ``set_max_delay``. The partition's mode times it free.

Timing, clocks, IR drop, SLVT, channels and size are met, with the figures in
the README and in the integration notes.

Hand-off views
--------------

``make handoff``, after ``make signoff``, builds one folder for each level in
``build/handoff``, with a SHA-256 list of its files:

- ``moab_pbuf``: the GDS merged with the eight partition copies, the LEF
  abstract with the M8 and M9 supply pins, Liberty models at SS, TT and FF, the
  final netlist, SPEF at each corner, a standalone SDC for each mode and corner,
  and the bump map.
- ``pbuf_partition``: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF
  at each corner and the SDC by mode and corner.

The top's timing model is held to flat timing of the same port paths at SS and
FF within 35 ps (``make timing-model-check``). The bump map table, the bump
picture and the IR maps are kept in ``doc/`` with the scripts that draw them.
