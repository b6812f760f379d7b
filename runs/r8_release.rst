r8: mbist_en timed as a clk input, and the clean rebuild of release 1.4.1
==========================================================================

Release 1.4 built ``wr_ready`` and ``rq_ready`` from the ``mbist_en`` pin, and the acceptance of both requests
from a two-flop synchronizer of it. For the two edges after the pin rose, the ports showed both readies low
while the write input and the read window still took requests. The block then gave out addresses and returns
for them during the self-test, and the event counters counted them.

Cause and fix
-------------

The ready outputs and the acceptance took ``mbist_en`` at different edges. Commit 61b8eac makes ``mbist_en``
a ``clk`` input with the test ports' 40% budget, as the limits give it:

- Test control builds the readies from the pin, and the write input and the read window take those same
  readies, so a request is taken exactly when the ports show a transfer.
- The allocator and every partition take one register of the pin (``core_mbist_en``) in place of the
  synchronizer, so each flop that takes ``mbist_en`` sits on a timed path.
- ``mbist_en`` joins the test inputs' input delay in the top's constraints. Its 1.0 ns bound, its hold
  exception and the crossing entry that named it asynchronous are gone.
- From the pin through the ready gate to ``wr_ready`` and ``rq_ready`` the path has 70 ps (1.0 ns less
  400 ps in, 500 ps out and 30 ps of setup uncertainty).

The check
---------

The locked testbench's ``mbist`` run has a new step: after a drain, ``mbist_en`` rises at a falling ``clk``
edge, and both drivers offer requests (reads to any address) from that cycle until the test is done. It was
run alone (``+test=mbist +seed=9``) on the RTL of 6ecb914 (release 1.4) and of 61b8eac::

    6ecb914:
    ERROR at 6619.500 ns (clk edge 6620): wr_addr_valid=1 rd_valid=0 with mbist_en high
    ERROR at 6619.500 ns (clk edge 6620): wr_addr 0x000 given with no accepted cell waiting for an address
    ERROR at 6630.500 ns (clk edge 6631): wr_addr_valid=0 rd_valid=1 with mbist_en high
    ERROR at 6630.500 ns (clk edge 6631): rd_tag or rd_error unknown with rd_valid high
    8 errors
    BENCH FAIL

    61b8eac:
    BENCH PASS

Every other run of the bench passed on 61b8eac too (12 of 12).

Layout trials
-------------

The partition was not changed. The top was laid out six times besides the rebuilds, each trial from the
previous one with one change, and judged by the sign-off command's ``slack`` check, with ``electrical`` from
trial d on and the clock arrival script in trial f.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - a
     - the RTL and constraints above
     - FAIL: mbist_en to wr_ready -4.5 ps at SS. The path held a hold buffer (24.5 ps) and both port buffers
       (25.9 ps at the output), 74.5 ps in all.
   * - b
     - the layout leaves the feedthrough's hold to sign-off
     - the hold buffer gone; the port buffers left 70.8 ps (not signed off)
   * - c
     - no port buffers on ``mbist_en``, ``wr_ready`` and ``rq_ready``
     - FAIL: setup in ``scan_shift`` at SS -32.8 ps, ``rst_n`` into ``u_reg_core.write_count[28]``, 9 of 23,752
       endpoints; the feedthrough 45 ps
   * - d
     - layout frees ``test_mode`` (10 ns bound, no hold check)
     - slack PASS, 63 of 63 items: setup +25.0 ps (``mbist_en`` to ``wr_ready``), hold +5.6 ps; electrical
       FAIL: ``mbist_en``, ``rq_ready`` and ``wr_ready`` meet logic with no buffer
   * - e
     - port buffers again; the ready gates get a ``BUFx6f`` of their own on ``mbist_en``'s net, both ready
       outputs' port buffers are ``BUFx6f``, and the path is kept from the repairs
     - slack and electrical PASS: setup +5.2 ps (the path 65.0 ps), hold +0.9 ps (``wr_queue[8]`` into
       ``u_write_input.entry[272]``, FF); a whole rebuild of this commit (77141ac) then failed two clock
       targets in the project's scripts (below)
   * - f
     - the tree-stage hook aims each partition's ``clk`` pin 10 ps ahead of its target, with four buffer sizes
     - slack and electrical PASS: setup +5.4 ps, hold +3.1 ps; clock arrival passes in ``func`` SS,
       ``scan_shift`` SS and FF: pins -13.7 to +9.9 ps from their targets, port registers within 25.7 ps

Trial b was needed because the router's timer reads a path between two ports, whose delays both count from one
reference register, at that register's late arrival at the input and its early arrival at the output, with
no reconvergence credit. At SS those lie 77 ps apart, so the flow asked the path for 85 ps of hold, where
sign-off asks for the 8 ps of uncertainty, and its hold buffer broke the 70 ps of setup.

Trial c's miss is a path that the flow never timed. The flow's constraints hold ``test_mode`` at 0, which
blocks the reset bypass, so the paths from ``rst_n`` through it to the registers' synchronous resets are timed
only in ``scan_shift`` at sign-off, against the resets' 1.0 ns bound. In run r7 they had +124.8 ps. In trial c
the placer put the core reset synchronizer at x = 209.1 um (111.3 um in r7), and eight buffers carried
``rst_n`` to it. Trial d frees ``test_mode`` in the layout, bounded to the 10 ns shift period with no hold
check, so the flow repairs those paths too.

Trial d's layout had no port buffer on the three ports of the path, and sign-off's electrical check wants a
buffer or pad at every port that switches. The fastest ``BUFx6f`` at each of the three places costs about
20 to 24 ps at SS, so the path in trial e takes 65.0 ps of its 70, and ``mbist_en``'s port buffer keeps its
register and the acceptance off the path. Trial e ran the layout with four threads and gave the same database as the rebuild with six (SHA-1 ef00020).

Partition clock pins
--------------------

The whole rebuild of 77141ac gave the same sign-off verdicts as the rebuild below, but the project's clock
arrival script failed in ``scan_shift`` at SS::

    FAIL  u_part_5         clk      2974 registers  insertion   519.1 to   545.7 ps, mean   529.9  skew   26.6 ps  worst   33.0 ps from L   512.7
    FAIL  u_part_5         pin bound  off by  +17.2 ps  within 15 ps

At the tree stage the hook had measured ``u_part_5``'s pin at 318.7 ps on placement estimates, 28.3 ps ahead of
its target, and put a ``BUFx4`` before it that left it 2.8 ps ahead. After routing the pin lay 14.3 ps late in
``func``. Six pins took no buffer, since a buffer would have made them late at the estimate. Against the
estimate, routing moved the eight pins 3.7 to 19.4 ps later (run t03 gave 0 to 19 ps). The hook now aims each
pin 10 ps ahead of its target and keeps a buffer only where it lands nearer that aim, in one of four sizes
(``BUFx2``, ``BUFx4``, ``BUFx4f``, ``BUFx6f``) whose delays differ by a few ps (603f718). In trial f
``u_part_5`` takes a ``BUFx6f`` that leaves it 10.3 ps ahead of its target at the estimate and 3.5 ps late
after routing.

Flat timing
-----------

The project's flat timing read trial d in the router's timer at -50.9 ps in setup and -51.2 ps in hold
(``func`` SS, ``mbist_en`` to ``wr_ready`` and ``rq_ready``), the same late and early reference arrivals as
above. OpenSTA read the same layout at +25.0 and +24.8 ps, sign-off's figures. Flat timing now runs in
OpenSTA (3e6938e). Clock arrival and the view timing check stay in the router's timer.

Rebuild
-------

Release 1.4.1 was rebuilt from a fresh checkout of 603f718 with an empty ``HOME``, by
``make signoff SIGNOFF_FLAGS="--record -j 12"``, with no other run beside it, from 01:17 to 02:30 (1 hour
13 minutes). The partition's final database is the same file as in runs r5 to r7 (SHA-1 of ``6_final.odb``
9a8d0bb), and the top's is that of trial f (556a53d). The record rewrote the rows of ``runs/signoff.csv``.
The release runs and ``make handoff`` followed in the same checkout.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition: whole sign-off with ``--record``
     - SIGNOFF PASS, 28 checks passed; setup +125.9 ps, hold +8.1 ps, cell area 1,876.3 um2, power 70.09 mW
   * - top: synthesis, equivalence, layout to GDS
     - 18,397 cells at synthesis, 5,724 of them registers; 2,537 hold buffers (2,215 tree stage, 322 global
       route)
   * - top: whole sign-off with ``--record``
     - SIGNOFF OPEN, 28 checks passed; drc open on rule M4.W.3 with 9,115 markers (the 'tool:' row), its drc
       2,937 s; setup +5.4 ps, hold +3.1 ps, cell area 4,584.3 um2, power 586.06 mW, 63,957 endpoints timed,
       11 exceptions covering 1,784
   * - project scripts in ``make signoff``
     - summary OPEN on partition utilization alone (listed); ``make signoff`` exits 0
   * - partition: ``signoff run --release``
     - SIGNOFF PASS, 29 checks passed, record 19 of 19 (with ``-j 4``, beside the top's release run)
   * - top: ``signoff run --release``
     - SIGNOFF FAIL on drc alone, 29 checks passed, record 20 of 20 (66 minutes with ``-j 8``, its drc
       3,943 s): rule M4.W.3 with the same 9,115 markers, the listed 'tool:' row, which a release run does not
       admit
   * - ``make handoff``
     - passed: every mode and corner of both standalone SDCs within 0.001 ps, every compared arc of both models within 2.42 ps (the top's ``rq_ready``, clock to output, SS); the check compares no combinational arc

The worst setup path, +5.4 ps at SS in ``func``, is ``mbist_en`` to ``wr_ready``: 65 ps of its 70. Every other
path has at least +47.5 ps (``rq_valid`` into ``u_read_window.input_tag[1]``), and ``mbist`` +52.3 ps. The
worst hold, +3.1 ps at FF in every mode, runs from ``wr_data[215]`` into ``u_write_input.entry[215]``.

The feedthrough's lines from sign-off (``func``, SS)::

    Startpoint: mbist_en (input port clocked by clk)
    Endpoint: wr_ready (output port clocked by clk)
                              0.4000    0.9552 ^ input external delay
         ...  ready_enable_buffer/Y (BUFx6f_ASAP7_75t_L)
         ...  _23829_/Y (NOR2x2_ASAP7_75t_L)
         ...  output2815/Y (BUFx6f_ASAP7_75t_L)
                                        0.0054   slack (MET)

The lines are shortened.

Top release run
---------------

The top's ``signoff run signoff/moab_pbuf.toml --release -j 8 --out build/signoff/release_moab_pbuf`` ran
after the rebuild, in its checkout of 603f718, beside the partition's release run and ``make handoff``. Its
last lines::

    FAIL  drc          3 of 4 items passed, 3943 s
            fail rule/M4.W.3: 9115 of 'M4 vertical width may not be an even integer multiple of its
            minimum width' at (48.87, 362.66) in moab_pbuf, ... and 9112 more; stock blocks have none
            [open: tool: ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL moab_pbuf (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna,
    rebuilt, faults

The lines are folded and the bracketed reason is shortened. This sixth try of the 'tool:' row gave the same
9,115 markers as the rebuild, all of them on the partitions' SRAM pins (``make nested-pin-markers``). With that
row open the block is not signed off.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - flat setup, every mode at SS and FF (OpenSTA)
     - +5.4 ps (``func`` SS)
   * - flat hold, every mode at SS and FF (OpenSTA)
     - +3.1 ps (``func`` FF)
   * - views against flat timing at the partitions' inputs
     - setup +0.3 ps (lanes, ``u_part_3/pt_in[427]``, SS), hold +0.6 ps (lanes, ``u_part_1/pt_in[152]``, FF)
   * - registers from the arrival target
     - within 25.7 ps (``u_part_0``, ``scan_shift``, SS, L 515.5 ps); the top's port registers within 17.1 ps
   * - partition clock pins from their target (bound 15 ps)
     - -13.7 ps at worst (``u_part_6``, ``func`` SS)
   * - lane's capturing copy behind the launching one (bound 20 ps)
     - +12.6 ps at worst (``u_part_2`` to ``u_part_3``, ``func`` SS)
   * - SLVT share
     - partition 4.1% of 12,307 cells, top 0.0% of 33,972
   * - IR drop at 1.25 times peak
     - 2.41% (VDD, ``u_part_4``), 2.22% (VSS, ``u_part_5``)
   * - top drc markers of M4.W.3 on the partitions' SRAM pins
     - 9,115 of 9,115 (``make nested-pin-markers``)
   * - scan simulation of both final netlists, four-state check
     - 36 chains shift with every flop checked; the four-state check passes on the RTL and the netlist

Release 1.4.1 against release 1.4
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r7 (1.4)
     - r8 (1.4.1)
   * - hold buffers at the top (tree stage, global route)
     - 2,832 (2,351, 481)
     - 2,537 (2,215, 322)
   * - hold buffers in the block
     - 7,472
     - 7,177
   * - top cell area, block standard-cell area (um2)
     - 4,609.5, 19,619.9
     - 4,584.3, 19,594.7
   * - block power at the workload (mW), top's own cells
     - 585.95, 25.2
     - 586.06, 25.3
   * - cells placed, top and all levels
     - 34,260, 132,716
     - 33,972, 132,428
   * - top setup and hold at sign-off (ps)
     - +47.1, +5.4
     - +5.4, +3.1
   * - flat setup at SS and hold at FF (ps)
     - +39.4, +5.5 (router's timer)
     - +5.4, +3.1 (OpenSTA)
   * - arrival target L at SS, TT and FF (ps)
     - 516.5, 387.3, 313.8
     - 515.8, 390.0, 319.0
   * - top drc markers of M4.W.3
     - 8,503
     - 9,115
   * - timing models against flat timing
     - every arc within 1.69 ps
     - every arc within 2.42 ps

The hold buffers of the top came out at 2,446 (77141ac), 2,537 (trial f and the rebuild) and 3,111 (trial d)
on nearly the same netlist. Trial c, which held ``test_mode`` at 0 in the layout as release 1.4 did, gave
3,059 (2,314 and 745), and trial d, which freed it, 3,111. Which paths the differences serve was not
measured.

Not run
-------

- The drift of hold slack from global route to sign-off was not measured on this layout. The worst hold at
  sign-off, +3.1 ps, lies 12.9 ps below the top's 16 ps margin.
- The typical corner's models are written but not compared.
- No run offered a request at the edge at which ``mbist_en`` falls; the bench's step lowers it after the test
  is done and the drivers have stopped.
