r9: the readies held low through a short self-test, and the clean rebuild of release 1.4.2
===========================================================================================

Release 1.4.1 held the readies low from the first edge at which ``mbist_en`` is high, but only while the
pin stayed high. When it fell within two edges of its rise, ``wr_ready`` and ``rq_ready`` rose again for one
or two edges and took a cell and a read each time, before any core reset.

Cause and fix
-------------

The ready gate takes the pin, and nothing else holds the readies until the allocator's self-test flag does.
That flag (``self_tested``, beside ``init_done`` in the bank state) takes ``mbist_en`` through its register
and sets at the edge after the first high edge, and the two ready flops load from ``init_done`` one edge
later still. Between the pin's fall and that second edge neither the pin nor the flag held them.

Commit d87cb9f gives both ready flops ``ready_hold`` from test control, the pin or its register, and each
loads 0 at every edge at which it is high. The flops now hold the readies low at the two edges before the
flag does, for any high time. The ready gate is unchanged, so the path from the pin to the ports still holds
that gate alone. The pin now also reaches both ready flops, which ``func`` times with the 40% budget.

The check
---------

The locked testbench's ``mbist`` run has a new step after the one that offers requests as ``mbist_en``
rises. Twice, after traffic and a drain, ``mbist_en`` rises at a falling ``clk`` edge with both requests
offered (reads to any address), falls one cycle later on the first pass and two on the second, and the
offers go on for 30 cycles. It was run alone (``+test=mbist +seed=9``) on the RTL of 4cd175f (release 1.4.1)
and of d87cb9f::

    4cd175f:
    ERROR at 10814.500 ns (clk edge 10815): wr_ready=1 rq_ready=1 after a self-test with no core reset since
    ERROR at 12346.500 ns (clk edge 12347): wr_ready=1 rq_ready=1 after a self-test with no core reset since
    2 errors
    BENCH FAIL

    d87cb9f:
    BENCH PASS

Every other run of the bench passed on d87cb9f too (12 of 12), and so did the sign-off command's lock,
design, bench, coverage and mutants at both levels. The mutant check drew no mutant on the new lines, so
four were made by hand and run through the ``mbist`` run. Each fails it:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - ``ready_hold`` without the pin
     - 1 error, clk edge 10815, both readies high
   * - ``ready_hold`` without the register
     - 1 error, clk edge 10816, both readies high
   * - ``buffer_ready`` without ``ready_hold``
     - 2 errors, edges 10815 and 12347, ``wr_ready`` high
   * - ``window_ready`` without ``ready_hold``
     - 2 errors, edges 10815 and 12347, ``rq_ready`` high

The step also offers requests at the edge at which ``mbist_en`` falls, which no earlier run did.

Layout trials
-------------

The partition was not changed. The top was laid out four times, each trial from the previous one with one
change, and judged by the sign-off command's ``slack`` and ``electrical`` checks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - a
     - the RTL above
     - the feedthrough hook stopped after global placement (FLW-0944): the ready gates no longer sat on the
       port buffer's net, since timing-driven placement had put a ``BUFx6f`` of its own (``rebuffer9663``)
       between the pin and the port buffer
   * - b
     - the hook collects the pin's whole buffer tree, moves every load behind the port buffer and removes the
       placement's buffers
     - slack FAIL: ``mbist_en`` to ``rq_ready`` -0.9 ps at SS, the path 70.9 ps; hold +2.3 ps; electrical PASS
   * - c
     - a copy of ``rq_ready``'s gate behind the port buffer drives the acceptance, so each ready gate drives its
       port buffer alone
     - slack and electrical PASS: setup +1.0 ps (the path 69.0 ps), hold +9.5 ps
   * - d
     - ``mbist_en``'s port buffer is a ``BUFx2``
     - slack and electrical PASS: setup +5.0 ps (the path 65.0 ps), hold +3.4 ps (``wr_data[193]`` into
       ``u_write_input.entry[469]``, FF); the same database as the rebuild (SHA-1 0f4a2a3)

Trial b's path lost 6 ps against run r8 in three places. The pin's net carried 2.45 fF against 1.75 fF,
since placement had sized the port buffer up to a ``BUFx6f`` (1.16 fF at its input against 0.52 fF for the
``BUFx2`` of run r8), and the slower edge slowed the ready gates' buffer by 1.1 ps. Synthesis had hung
``rq_ready``'s acceptance on the ready gate's output, which added 1.5 ps there. The port buffer's loads (the
register, the ready hold and the acceptance) all have most of the cycle, so trials c and d take them off
the path. Sign-off's lines for the path in trial b and in the rebuild (``func``, SS)::

    trial b
         2    2.4526    0.0239    0.0095    0.9669 ^ mbist_en (in)
         2    4.1847    0.0141    0.0235    0.9904 ^ ready_enable_buffer9679/Y (BUFx6f_ASAP7_75t_L)
         2    1.8670    0.0174    0.0126    1.0030 v _23950_/Y (NOR2x2_ASAP7_75t_L)
         1    5.0958    0.0135    0.0249    1.0279 v output2765/Y (BUFx6f_ASAP7_75t_L)
                                           -0.0009   slack (VIOLATED)
    rebuild
         2    1.7684    0.0190    0.0069    0.9843 ^ mbist_en (in)
         2    4.1657    0.0138    0.0224    1.0067 ^ ready_enable_buffer9679/Y (BUFx6f_ASAP7_75t_L)
         1    1.2459    0.0158    0.0111    1.0178 v _23950_/Y (NOR2x2_ASAP7_75t_L)
         1    5.0799    0.0135    0.0243    1.0421 v output2765/Y (BUFx6f_ASAP7_75t_L)
                                            0.0050   slack (MET)

The columns are fanout, capacitance (fF), slew, delay and time (ns), and the clock lines are left out. The
hook of run r8 also set ``dont_touch`` on the name ``ready_enable_buffer``, which ``insert_buffer`` had
numbered ``ready_enable_buffer9527``, so that buffer was not held. The hook now takes the name that
``insert_buffer`` returns.

Rebuild
-------

Release 1.4.2 was rebuilt from a fresh checkout of aaf21cd with an empty ``HOME``, by
``make signoff SIGNOFF_FLAGS="--record -j 12"``, from 04:52 to 06:14 (1 hour 22 minutes), with the
continuous integration run of aaf21cd beside it for its last nine minutes. The partition's final database
is the same file as in runs r5 to r8 (SHA-1 of ``6_final.odb`` 9a8d0bb), and the top's is that of trial d
(0f4a2a3). The record rewrote the top's rows of ``runs/signoff.csv``. The release runs and ``make handoff``
followed in the same checkout.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition: whole sign-off with ``--record``
     - SIGNOFF PASS, 28 checks passed; setup +125.9 ps, hold +8.1 ps, cell area 1,876.3 um2, power 70.09 mW
   * - top: synthesis, equivalence, layout to GDS
     - 18,524 cells at synthesis, 5,724 of them registers; 3,078 hold buffers (2,638 tree stage, 440 global
       route)
   * - top: whole sign-off with ``--record``
     - SIGNOFF OPEN, 28 checks passed; drc open on rule M4.W.3 with 8,425 markers (the 'tool:' row), its drc
       3,166 s; setup +5.0 ps, hold +3.4 ps, cell area 4,630.6 um2, power 586.47 mW, 63,954 endpoints timed,
       11 exceptions covering 1,782
   * - project scripts in ``make signoff``
     - summary OPEN on partition utilization alone (listed); ``make signoff`` exits 0
   * - partition: ``signoff run --release``
     - SIGNOFF PASS, 29 checks passed, record 19 of 19 (with ``-j 4``, beside the top's release run)
   * - top: ``signoff run --release``
     - SIGNOFF FAIL on drc alone, 29 checks passed, record 20 of 20 (80 minutes with ``-j 8``, its drc
       4,791 s): rule M4.W.3 with the same 8,425 markers, the listed 'tool:' row, which a release run does not
       admit
   * - ``make handoff``
     - passed: every mode and corner of both standalone SDCs within 0.001 ps, every compared arc of both
       models within 1.83 ps (the top's ``wr_ready``, clock to output, SS); the check compares no
       combinational arc

The worst setup path, +5.0 ps at SS in ``func``, is ``mbist_en`` to ``rq_ready`` (``wr_ready`` +5.0 ps too).
Every other path has at least +29.8 ps (``wr_valid`` into ``u_write_input.write_pointer``), and ``mbist``
+56.5 ps. The worst hold, +3.4 ps at FF in every mode, runs from ``wr_data[193]`` into
``u_write_input.entry[469]``.

The top's tree came out deeper on this placement: the tree builder reports a path depth of 9 to 18 against 8
to 16 in run r8, and 515 buffers against 476, for the same 5,644 sinks. The tree-stage hook measured the
mean register arrival at 580.9 ps on placement estimates (553.6 ps in run r8) and added one buffer before
every partition's ``clk`` pin. Sign-off's arrival target L rose to 538.3, 407.4 and 332.9 ps at SS, TT and
FF (+22.5, +17.4 and +13.9 ps), an interface change. The hold repair at the tree stage found 2,213 endpoints
against 1,908 and added 2,638 buffers against 2,214. Why the tree builder built a deeper tree on this
placement was not measured.

Top release run
---------------

The top's ``signoff run signoff/moab_pbuf.toml --release -j 8 --out build/signoff/release_moab_pbuf`` ran
after the rebuild and ``make handoff``, in its checkout of aaf21cd, beside the partition's release run, from
06:18 to 07:38. Its last lines::

    FAIL  drc          3 of 4 items passed, 4791 s
            fail rule/M4.W.3: 8425 of 'M4 vertical width may not be an even integer multiple of its
            minimum width' at (48.87, 362.66) in moab_pbuf, ... and 8422 more; stock blocks have none
            [open: tool: ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL moab_pbuf (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna,
    rebuilt, faults

The lines are folded and the bracketed reason is shortened. The 'tool:' row was tried again in the rebuild and
in this run, and both gave the same 8,425 markers, all of them on the partitions' SRAM pins
(``make nested-pin-markers``). With that row open the block is not signed off.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - flat setup, every mode at SS and FF (OpenSTA)
     - +5.0 ps (``func`` SS)
   * - flat hold, every mode at SS and FF (OpenSTA)
     - +3.4 ps (``func`` FF)
   * - views against flat timing at the partitions' inputs
     - setup +0.2 ps (lanes, ``u_part_3/pt_in[427]``, SS), hold +0.7 ps (lanes, ``u_part_2/pt_in[152]``, FF)
   * - registers from the arrival target
     - within 19.6 ps (``u_part_1``, ``scan_shift``, SS, L 539.3 ps); the top's own registers within 17.1 ps
   * - partition clock pins from their target (bound 15 ps)
     - -5.9 ps at worst (``u_part_6``, ``func`` SS)
   * - lane's capturing copy behind the launching one (bound 20 ps)
     - +4.6 ps at worst (``u_part_6`` to ``u_part_7``, ``func`` SS)
   * - SLVT share
     - partition 4.1% of 12,307 cells, top 0.0% of 34,536
   * - IR drop at 1.25 times peak
     - 2.41% (VDD, ``u_part_4``), 2.22% (VSS, ``u_part_5``)
   * - top drc markers of M4.W.3 on the partitions' SRAM pins
     - 8,425 of 8,425 (``make nested-pin-markers``)
   * - scan simulation of both final netlists, four-state check
     - 36 chains shift with every flop checked (the top's chains 32 to 34 of 1,878 flops, in phase); the
       four-state check passes on the RTL and the netlist

Release 1.4.2 against release 1.4.1
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r8 (1.4.1)
     - r9 (1.4.2)
   * - hold buffers at the top (tree stage, global route)
     - 2,537 (2,215, 322)
     - 3,078 (2,638, 440)
   * - hold buffers in the block
     - 7,177
     - 7,718
   * - top cell area, block standard-cell area (um2)
     - 4,584.3, 19,594.7
     - 4,630.6, 19,641.0
   * - block power at the workload (mW), top's own cells
     - 586.06, 25.3
     - 586.47, 25.7
   * - cells placed, top and all levels
     - 33,972, 132,428
     - 34,536, 132,992
   * - top setup and hold at sign-off (ps)
     - +5.4, +3.1
     - +5.0, +3.4
   * - flat setup at SS and hold at FF (ps)
     - +5.4, +3.1
     - +5.0, +3.4
   * - arrival target L at SS, TT and FF (ps)
     - 515.8, 390.0, 319.0
     - 538.3, 407.4, 332.9
   * - top drc markers of M4.W.3
     - 9,115
     - 8,425
   * - timing models against flat timing
     - every arc within 2.42 ps
     - every arc within 1.83 ps

Not run
-------

- The drift of hold slack from global route to sign-off was not measured on this layout. The worst hold at
  sign-off, +3.4 ps, lies 12.6 ps below the top's 16 ps margin.
- The typical corner's models are written but not compared, and the model check compares no combinational
  arc.
- No layout was tried to bring the top's tree back to run r8's depth.
