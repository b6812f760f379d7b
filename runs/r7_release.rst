r7: mbist_en through a synchronizer, and the clean rebuild of release 1.4
=========================================================================

Every timing mode held ``mbist_en`` constant by case analysis (0 in ``func`` and ``scan_shift``, 1 in
``mbist``), so no check timed a change of it. Yet it reached registers at both levels as if it were a ``clk``
input: the allocator's ``mbist_en_previous`` and ``self_tested``, whose rise detection needs both to see the
change at the same edge, the acceptance registers behind the ready gate, and the boundary register
``mbist_en_q`` of every partition copy. With one cycle of skew between the allocator's two registers the rise
is missed, ``self_tested`` never sets, and after the test the readies rise without a core reset (design
review W1).

Cause and fix
-------------

The input is asynchronous to ``clk`` in use, and nothing made it synchronous. Commit 26f3f5a takes it through
one ``pbuf_sync`` in the top's test control. The synchronized copy drives the allocator, the acceptance of
both requests (``core_wr_ready``, ``core_rq_ready``) and every partition's ``mbist_en``. The ready outputs
take the pin as well, so they still fall as it rises. The partition's RTL is unchanged.

- The top's ``func`` mode leaves ``mbist_en`` free. It has no budget and is bounded to 1.0 ns with
  ``set_max_delay -ignore_clock_latency`` and no hold check, as the resets are. The flow's constraints free it
  too, which replaces the layout's former 10 ns bound from the pin.
- The partition's ``func`` mode leaves its ``mbist_en`` free, so ``mbist_en_q`` is timed with the 40% budget.
- The top's sign-off configuration names ``mbist_en`` in a synchroniser ``[[crossing]]``, so the crossing check
  treats it as asynchronous.
- The interface specification gives ``mbist_en`` the class async with no budget, and asks that ``wr_valid`` and
  ``rq_valid`` stay low while it is high. In the two edges after the pin rises the ports show the readies low
  while the acceptance still sees them high.

The check
---------

The top's crossing check (``signoff run signoff/moab_pbuf.toml --only crossings``) was run on three layouts,
each with the constraints and the crossing entry above.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - release 1.3.1 (d90ed7e), laid out again with the new constraints
     - FAIL: 37 registers and pins take the raw ``mbist_en``, among them ``u_part_0.mbist_en`` to
       ``u_part_7.mbist_en``, ``u_bank_state.mbist_en_previous``, ``self_tested`` and ``init_done``, and 26
       acceptance registers
   * - the synchronizer alone, with the acceptance on the ready outputs
     - FAIL: the same 26 acceptance registers (``u_bank_state.buffer_ready``, ``head_count``,
       ``u_read_window.input_*``, ``u_write_input.entry_valid``, ``write_pointer``, ``u_reg_core.write_event``)
   * - 26f3f5a
     - PASS, 12 of 12 items; ``mbist_en`` reaches only ``u_test_control.u_mbist_sync.meta``

The first run's lines::

    FAIL  crossings    11 of 12 items passed, 63 s
            fail synchroniser/mbist_en: mbist_en reaches u_part_0.mbist_en, which is no flip-flop, mbist_en
            reaches u_part_1.mbist_en, which is no flip-flop, mbist_en reaches u_part_2.mbist_en, which is no
            flip-flop and 34 more

The second run showed that the ready gate reaches the acceptance logic, which the design review case had not
named. The acceptance then took the synchronized copy.

Rebuild
-------

Release 1.4 was rebuilt from a fresh checkout of 26f3f5a with an empty ``HOME``, by
``make signoff SIGNOFF_FLAGS="--record -j 12"``, with no other run beside it, from 18:38 to 20:00 (1 hour
22 minutes). The partition's final database is the same file as in runs r5 and r6 (SHA-1 of ``6_final.odb``
9a8d0bb), and the top's is new (2e0f1eb); a layout of the same commit in another checkout gave the same file.
The record rewrote the rows of ``runs/signoff.csv``. The release runs followed in the same checkout, one
level at a time. ``make handoff`` ran before them, and again at 9ba1fca beside them.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition: whole sign-off with ``--record``
     - SIGNOFF PASS, 28 checks passed; setup +125.9 ps, hold +8.1 ps, cell area 1,876.3 um2, power 70.09 mW;
       ``mbist_en`` free in ``func``
   * - top: synthesis, equivalence, layout to GDS
     - 18,582 cells at synthesis; 2,832 hold buffers (2,351 tree stage, 481 global route)
   * - top: whole sign-off with ``--record``
     - SIGNOFF OPEN, 28 checks passed; drc open on rule M4.W.3 with 8,503 markers (the 'tool:' row), its drc
       2,856 s on 598 windows; setup +47.1 ps, hold +5.4 ps, cell area 4,609.5 um2, power 585.95 mW,
       63,967 endpoints timed, 13 exceptions covering 1,794
   * - project scripts in ``make signoff``
     - summary OPEN on partition utilization alone (listed); ``make signoff`` exits 0
   * - partition: ``signoff run --release``
     - SIGNOFF PASS, 29 checks passed, record 19 of 19 (6 minutes with ``-j 12``)
   * - top: ``signoff run --release``
     - SIGNOFF FAIL on drc alone, 29 checks passed, record 20 of 20 (47 minutes with ``-j 12``, its drc
       2,808 s): rule M4.W.3 with the same 8,503 markers, the listed 'tool:' row, which a release run does not
       admit
   * - ``make handoff``
     - failed at 26f3f5a on the top's standalone SDC (below); passed at 9ba1fca, every arc of both models
       within 1.69 ps

The worst setup path, +47.1 ps at SS in ``func`` and ``mbist``, runs from ``rq_valid`` into
``u_read_window.input_addr[7]``. The worst hold, +5.4 ps at FF in every mode, runs from ``pt_in[20]`` into
``u_part_0/pt_in[20]``, a lane from the west ports into the first copy. The paths from the
spines' write-gated registers into other branches were not measured in this run.

Top release run
---------------

The top's ``signoff run signoff/moab_pbuf.toml --release -j 12 --out build/signoff/release_moab_pbuf`` ran
after the partition's, in the rebuild's checkout of 26f3f5a. Its last lines::

    FAIL  drc          3 of 4 items passed, 2808 s
            fail rule/M4.W.3: 8503 of 'M4 vertical width may not be an even integer multiple of its
            minimum width' at (48.87, 362.66) in moab_pbuf, ... and 8500 more; stock blocks have none
            [open: tool: ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL moab_pbuf (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna,
    rebuilt, faults

The lines are folded and the bracketed reason is shortened. This fifth try of the 'tool:' row gave 8,503
markers, all of them on the partitions' SRAM pins (``make nested-pin-markers``). With that row open the block
is not signed off.

Hold buffers
------------

The top's hold buffers fell from 3,847 to 2,832 (2,351 and 481 against 2,920 and 927). Besides the RTL, the
only change to the top's layout inputs is that the flow's constraints treat ``mbist_en`` as asynchronous: its
paths from the pin have no hold check, and the registers behind the ready gate and the allocator take the
synchronizer's output instead. The buffers were not counted by class in this run, so how many of the 1,015
served paths from the pin is not measured.

Standalone constraints
----------------------

The first ``make handoff`` failed::

    FAIL  standalone sdc moab_pbuf func SS: 2806 ports, largest slack change +478.1358 ps (mbist_en)

A bound that ignores clock latency takes an output's delay without its reference pin's arrival. The
standalone file writes that delay as a number with the arrival (478.14 ps at SS) folded in, so
``mbist_en``'s path to the readies read that much more slack. The writer now adds, for each such path, the
bound less the arrival, from and to its own ports (9ba1fca, which changes no layout or sign-off input). Every
mode and corner then reads back within 0.001 ps. Run again in the rebuild's checkout at 9ba1fca,
``make handoff`` passed.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - flat setup, every mode at SS and FF
     - +39.4 ps (``func`` SS)
   * - flat hold, every mode at SS and FF
     - +5.5 ps (``func`` FF)
   * - views against flat timing at the partitions' inputs
     - setup +0.2 ps (lanes, ``u_part_1/pt_in[427]``, SS), hold +0.6 ps (lanes, ``u_part_1/pt_in[152]``, FF)
   * - registers from the arrival target
     - within 23.5 ps (``u_part_0``, ``scan_shift``, SS, L 518.0 ps)
   * - partition clock pins from their target (bound 15 ps)
     - -10.5 ps at worst (``u_part_7``, SS)
   * - lane's capturing copy behind the launching one (bound 20 ps)
     - +2.6 ps at worst (``u_part_1`` to ``u_part_2``, FF)
   * - SLVT share
     - partition 4.1% of 12,307 cells, top 0.0% of 34,260
   * - IR drop at 1.25 times peak
     - 2.41% (VDD, ``u_part_4``), 2.22% (VSS, ``u_part_5``)
   * - top drc markers of M4.W.3 on the partitions' SRAM pins
     - 8,503 of 8,503 (``make nested-pin-markers``)
   * - scan simulation of both final netlists
     - 36 chains shift (29,513 scan flops, 5,721 of them in the top); the four-state check passes on the RTL
       and the netlist

The partitions' ``mbist_en`` pins now count as spine pins in the clock arrival script, since no mode holds
them by case analysis.

Release 1.4 against release 1.3.1
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r6 (1.3.1)
     - r7 (1.4)
   * - hold buffers at the top (tree stage, global route)
     - 3,847 (2,920, 927)
     - 2,832 (2,351, 481)
   * - hold buffers in the block
     - 8,487
     - 7,472
   * - top cell area, block standard-cell area (um2)
     - 4,736.4, 19,746.8
     - 4,609.5, 19,619.9
   * - block power at the workload (mW), top's own cells
     - 587.15, 26.4
     - 585.95, 25.2
   * - cells placed, top and all levels
     - 35,445, 133,901
     - 34,260, 132,716
   * - top setup and hold at sign-off (ps)
     - +37.5, +9.4
     - +47.1, +5.4
   * - flat setup at SS and hold at FF (ps)
     - +24.4, +3.2
     - +39.4, +5.5
   * - arrival target L at SS, TT and FF (ps)
     - 521.9, 393.0, 320.0
     - 516.5, 387.3, 313.8
   * - top drc markers of M4.W.3
     - 9,307
     - 8,503
   * - timing models against flat timing
     - every arc within 1.75 ps
     - every arc within 1.69 ps

Not run
-------

- The drift of hold slack from global route to sign-off was not measured on this layout, so the write-gated
  paths' margin and the general 16 ps margin are not checked against it.
- The typical corner's models are written but not compared.
