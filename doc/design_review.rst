=======================
Moab-PBUF design review
=======================

Before design work the plan was checked against the requirements by working
concrete cases through it, and each fault was kept only with a case that
shows it (R1 to R12). A second reading of the plan found three more cases
(S1 to S3), and a reading of release 1.0 as a chip integrator reads it found
two (T1, T2). The plan of release 1.2, which recovers the top's hold, area and
power, was read in the same way and gave five (U1 to U5), and so was the plan of release 1.3, which repairs
hold without padding (V1 to V5). A reading of release 1.3.1's memory test sequence against
its timing modes found one more (W1). Each fix below is now part of the design specification or the
interface specification. The last column names the testbench run, layout
check or script that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset leaves the link words as they were. A read of an old
       address then finds valid set, returns stale data without an error and
       frees a slot that is later handed out a second time. Random link
       words after power-up, scan or MBIST do the same.
     - serious
     - Every core reset sweeps all 128 link words of every bank (valid
       cleared, free list 0 to 127), and the readies stay low until the
       sweep and the first refills are done.
     - reset_core (addresses from before a mid-traffic reset and
       never-written slots read back after each reset)
   * - R2
     - A refill pop's prefetch and a read's push on the same bank write the
       next register on one edge. If the prefetch wins, a slot drops out of
       the free list and the count later hands out a live slot.
     - serious
     - A push overrides and cancels a prefetch of the same bank still in
       flight.
     - full (writes and reads held to a few banks with free slots, so that
       refill pops meet pushes; no address given out twice)
   * - R3
     - ``rst_n`` falls in mid-cycle while both valids and the registered
       readies are high. The neighbour counts a transfer at the next edge
       that the reset drops, and each later address pairs with the wrong
       cell.
     - serious
     - The readies are gated by the core reset synchronizer's
       asynchronously asserting output and by ``test_mode`` and
       ``mbist_en``. The interface bounds the window and states what a core
       reset discards.
     - reset_core (``rst_n`` falling at six phases of a cycle with both
       valids high)
   * - R4
     - A core reset shorter than the register crossing's handshake clears
       the acknowledge in mid-transfer. After release the core reloads the
       held data while the register side captures it, and a read returns a
       mix of two values.
     - serious
     - The core reset's minimum length covers four ``reg_clk`` periods plus
       the synchronizers.
     - reset_transfer (minimum-length core reset started in each
       ``reg_clk`` cycle of a register transfer)
   * - R5
     - Chain 35 runs on ``reg_clk``, and after shift the crossing's request
       flop may be set. A core reset alone then lets the core perform a
       random register write that nobody asked for.
     - serious
     - Both resets must follow scan, in the order that S3 fixes. A core
       reset alone suffices only after MBIST.
     - scan shift simulation (ends with both resets and reads the reset
       values back)
   * - R6
     - With 5 um side margins the rows of the 2,048 lane port buffers are
       too short for taps, and the buffers break the tap distance. Moving
       them into the spine needs more tracks than the bands have.
     - serious
     - 20 um west and east margins with tap rows. The top becomes about
       640 x 457 um.
     - floorplan check (margins), sign-off placement check (taps)
   * - R7
     - The partition's IR run fed along its whole M6 pins counts no drop on
       M6, about 0.8% with same-rail M7 straps 50 um apart and more than the
       partition's 0.6%. Adjacent placements also get five or four bumps of
       a rail.
     - serious
     - The partition's run is fed at the M7/M6 crossings, same-rail M7
       straps are at most 10 um apart, and the top's drop is reported for
       each placement and rail.
     - IR runs (partition with crossing sources, top for each placement and
       rail at 1.25 times peak)
   * - R8
     - Two older reads that wait for busy banks become issuable in the same
       cycle as a younger read to an idle bank. Oldest-first issue delays
       the younger one to 15 cycles.
     - minor
     - The latency limit applies to a read whose bank is idle and which has
       no older issuable entry. The interface defines the count and the
       condition from the ports.
     - latency
   * - R9
     - After a reset, or with a full buffer, the slot caches are empty, and
       a write waits for an eligible bank. No fixed address latency exists.
     - minor
     - ``wr_addr`` is marked by ``wr_addr_valid``, in acceptance order, with
       a minimum latency and no maximum.
     - workload, errors (the scoreboard checks order, not delay)
   * - R10
     - A mirrored 150 um partition cannot put both M4 and M6 edge pins on
       the top's tracks. M4 needs an origin of 0.024 modulo 0.048 um and M6
       one of 0.048 modulo 0.064 um.
     - minor
     - West and east edge pins on M4 only, and the north row placed on the
       M4 track phase.
     - floorplan check (pin layers and sides), sign-off routing check
   * - R11
     - Synthesis cannot choose the partition outline, because only whole
       bump pitches keep the straps alike. At 150 x 150 um the estimate
       gives about 43.5% against the planned 47%.
     - minor
     - The outline is fixed at 150 x 150 um, the nearest to 47% on the
       grid, and the measured utilization is reported against 47%. The
       measured 42.0% misses it and is listed as open.
     - floorplan check (utilization), script summary
   * - R12
     - On a stock tree the partitions' flops can be clocked about 85 ps
       after the top's. The spine-to-partition paths, about 45 ps at FF,
       then miss hold by about 50 ps on about 2,400 bits.
     - minor
     - The top's tree reaches each partition's ``clk`` pin early by the
       partition's insertion delay from its timing view, and all flops share
       one arrival target, which the clock notes record. Captures at the
       partitions' ``clk`` pins take 3 ps more hold margin in layout, for
       the pins' drift from global route to sign-off (25 ps up to release
       1.1, when the views undervalued hold on the lanes into them).
     - flat timing script at FF (+6.5 ps, run r4), view timing check
       (within 0.7 ps, run r4), clock arrival script, clock notes
   * - S1
     - Port delays had no stated clock reference. With a 300 ps arrival
       target and budgets counted from the ``clk`` pin, a 700 ps ``pt_in``
       path passes sign-off and fails by 180 ps once the neighbours are
       balanced to the target. Outputs lose the same 300 ps.
     - serious
     - Port delays count from a reference clock whose latency is the
       recorded arrival target, per corner and mode. The constraints, the
       timing views and the integration notes use it.
     - sign-off port budgets (mean arrival at the port registers), flat
       timing script
   * - S2
     - MBIST finishes, the tester pulses ``rst_n`` and then lowers
       ``mbist_en``. The sweep's link writes are lost behind the MBIST
       muxes, the readies rise over March data, and a bank hands out one
       slot twice.
     - serious
     - The sweep and refill logic are held at their start while
       ``mbist_en`` or ``test_mode`` is high. An MBIST started with the core
       out of reset keeps the readies low until the next core reset.
     - mbist (core reset while ``mbist_en`` is high, then a fill of all
       4,096 slots with no address given out twice)
   * - S3
     - After scan the register side holds a random pending write. If
       ``rst_n`` is released before ``reg_rst_n`` clears it, the fresh core
       performs the write and a core register keeps the random value.
     - serious
     - ``reg_rst_n`` gets a minimum length, and ``rst_n`` is released only
       after ``reg_rst_n`` has been low across two rising ``reg_clk`` edges,
       with both clocks running.
     - reset_reg (three orders of the two resets, read-back of the reset
       values), scan shift simulation
   * - T1
     - The top's ``scan_shift`` held ``scan_en`` at 1, so its capture cycle
       and the enable's transitions were not timed at sign-off. One enable
       switched the ``clk`` chains and the ``reg_clk`` chain, and its path
       into the latter was a crossing that the 1.0 ns limit on
       ``set_max_delay`` cannot bound with a 4.0 ns input budget.
     - serious
     - The ``reg_clk`` chain takes its own enable, ``scan_reg_en``, timed
       against ``reg_clk`` (an RTL change after the freeze, for this case).
       Both enables are free in ``scan_shift`` at both levels.
     - sign-off of the top in ``scan_shift`` with both enables free, scan
       capture simulation of the final netlists
   * - T2
     - The partition's timing views came from the layout's own extraction
       and without derates, so the top read hold at the lanes into the
       partitions up to 34 ps better than flat timing. A chip that times the
       block with the top's model would under-fix hold at ``pt_in``.
     - serious
     - The views are written from the partition's sign-off parasitics with
       sign-off's derates set, which the model carries into its setup and
       hold arcs. The top derates the delay arcs as any cell's.
     - timing model check of both models against flat timing, 5 ps
   * - U1
     - Moving the partition's input wire inside the partition moves its power
       from the driver's count (the previous copy's 25 fF ``pt_out`` load, or
       the top's pin load) into the partition's own. A before-and-after
       comparison of the block's power would then measure a change of
       counting, not a recovery.
     - moderate
     - The power is given split into the top's own cells and the partition's,
       and release 1.1's partition is restated with ``pt_out`` loaded by its
       own ``pt_in`` pin (20 fF), so that each lane wire counts once on both
       sides.
     - partition power of run r3 with the restated load (run t06), release
       record of run r4
   * - U2
     - Moving the lane registers to the partition's pins leaves nothing between
       pin and register. The partition's hold repair would then buffer all 512
       lanes in each of eight copies, more cells than the top's hold buffers it
       saves.
     - serious
     - The partition's input buffers are placed and fixed at their pins. No
       cell is added, and the lane registers stay where placement puts them.
     - partition hold buffers (2,336 against 2,497 in run r3), view timing
       check
   * - U3
     - A development record, the clean rebuild and a release run would each be a
       whole sign-off of the top, which took 2.5 hours beside other runs in
       release 1.1.
     - moderate
     - Development layouts are judged with ``--only`` runs of the groups that
       they change. The clean rebuild is the one whole sign-off of the release
       layout, run alone, and the release runs follow it.
     - runs t06 and r4
   * - U4
     - A change of the partition's insertion delay moves the arrival target L,
       which the integration notes and the standalone constraints hand to the
       chip. Made late in the release, it would leave the hand-off views behind.
     - moderate
     - Any change of the partition's tree goes into the same rebuild as its
       input buffers, and the new L at each corner is given as an interface
       change, from the clean rebuild, with the standalone constraints written
       from it.
     - clock arrival script and ``make handoff`` on run r4
   * - U5
     - The views' error was measured on the lanes of ``u_part_0`` and
       ``u_part_4`` alone. The six copies fed by a neighbour, and the other
       input classes, were not measured, so a margin set from those figures
       could miss them.
     - moderate
     - ``make view-timing-check`` compares every input pin of all eight copies
       by class, in every mode at SS and FF, and the margin at the partitions'
       pins is set from its worst copy.
     - view timing check, with its failing case (one hold arc moved by 6 ps)
   * - V1
     - With the repair's padding off, every repaired endpoint ends at the
       margin, so the margin alone must cover the largest fall of any single
       endpoint. The top's 11 ps was set from a 99th percentile.
     - serious
     - Each hold margin is set from the largest fall within 40 ps of its kind,
       measured on the first unpadded layout, and the flow settings name the
       run and the figure. Falls that the margin does not cover are listed.
     - drift tables of run t08 (``scripts/hold_buffer_classes.py drift``);
       every fall beyond the top's 16 ps, 20.9 ps in trial i at most, lies on
       a path from a spine's write-gated registers into another branch, and
       those paths keep 22 ps since release 1.3.1
       (``scripts/hold_drift_by_branch.py``, run t09)
   * - V2
     - Between abutted copies a lane runs from ``pt_out`` into the next copy's
       ``pt_in`` with no cell at the top, so the top can't repair it. A larger
       minimum delay at ``pt_in`` is safe only if ``pt_out`` guarantees it,
       and skewing the lane registers gains nothing, since each both captures
       ``pt_in`` and launches ``pt_out``.
     - serious
     - The lanes are budgeted as a pair: ``pt_out`` holds 20 ps, ``pt_in``
       counts on 0 ps, as the specification's input budget asks, and a
       capturing copy may trail the launching one by up to 20 ps.
     - partition sign-off of run t08 (``pt_out`` hold at 73 ps without a
       cell), clock arrival lane bound with its failing case
   * - V3
     - The partition's allowance for its context depends on where the top's
       tree puts each copy's ``clk`` pin, and this release changes the top's
       tree.
     - moderate
     - Each pin is bounded within 15 ps of its target and each lane's
       capturing copy within 20 ps of the launching one, on every layout.
     - clock arrival script and ``tests/cases/clock_arrival_pin_offset``;
       trials a, c and i of run t08
   * - V4
     - The in-context arrival at inputs that the top drives includes the top's
       own hold buffers, which this release removes, so it can't set a
       partition's minimum input delay.
     - moderate
     - The spine commands' minimum is raised only to the 30 ps that the spine
       route's cells and wires give (45 ps at FF), in scan shift as in
       traffic, and the repair that this moves into the top is counted.
     - partition trial f and top trials i and j of run t08
   * - V5
     - The flow's constraints hold ``mbist_en`` at 0, so no repair times the
       MBIST paths, and without padding a buffer after the MBIST mux that an
       ``mbist`` path needs looks unneeded.
     - serious
     - Both levels leave ``mbist_en`` free in their repairs, which time the
       MBIST and the traffic paths together.
     - sign-off slack and flat timing in ``mbist`` of run t08
   * - W1
     - Every mode held ``mbist_en`` constant, so nothing timed its changes, yet
       it reached registers at both levels as if it were a ``clk`` input. The
       allocator saw its rise from two registers on separate paths. With one
       cycle of skew between them the rise is missed, and after the test the
       readies rise without a core reset, over slot caches that the partitions
       refill again.
     - serious
     - ``func`` times ``mbist_en`` as a ``clk`` input with the test ports'
       40% budget. The readies take the pin, and the acceptance of both
       requests takes the same readies as the ports. The allocator and every
       partition take one register of it. The ready flops load 0 at each edge
       at which the pin or that register is high, so they hold the readies
       low until the allocator's self-test flag does, however briefly
       ``mbist_en`` is high.
     - sign-off of both levels in ``func`` with ``mbist_en`` timed (run r9),
       the mbist run of the testbench, whose requests offered from the cycle
       of the rise until the test is done fail on release 1.4's RTL, and
       whose requests offered around an ``mbist_en`` high for one cycle and
       then for two fail on release 1.4.1's RTL
