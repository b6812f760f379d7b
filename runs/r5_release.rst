r5: clean rebuild of release 1.3
================================

Release 1.3 was rebuilt from a fresh checkout of commit 8768829 with an empty ``HOME``, by
``make signoff SIGNOFF_FLAGS="--record -j 12"``, with no other run beside it. Each level's
final database is the same file as the development layout of run t08 (SHA-1 of ``6_final.odb``:
partition 9a8d0bb, top 4674443), and the record wrote the same figures to ``runs/signoff.csv``, so the
checkout's copy of that file did not change. The release runs followed, one level at a time and alone, in
the same checkout, and then ``make handoff``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition: synthesis, equivalence, layout to GDS, whole sign-off with ``--record``
     - SIGNOFF PASS, 28 checks passed (13 minutes); drc on 45 of 225 windows; setup +125.9 ps, hold +8.1 ps,
       cell area 1,876.3 um2, power 70.09 mW
   * - partition: views from its sign-off parasitics
     - SS, TT and FF, each in a session of its own; mean register arrival 206.6, 152.5 and 121.8 ps
   * - top: synthesis, equivalence, layout to GDS
     - 18,559 cells at synthesis; 3,674 hold buffers; every partition pin given one delay buffer
   * - top: whole sign-off with ``--record``
     - SIGNOFF OPEN, 28 checks passed, 1 hour 31 minutes; drc open on rule M4.W.3 with 9,307 markers
       (the 'tool:' row), its drc 5,429 s on 598 windows; figures written: setup +29.5 ps, hold +8.9 ps,
       cell area 4,729.5 um2, power 587.11 mW, 63,926 endpoints timed, 11 exceptions covering 1,788
   * - project scripts in ``make signoff``
     - summary OPEN on partition utilization alone (listed); ``make signoff`` exits 0 at 03:57, 2 hours after
       it started
   * - partition: ``signoff run --release``
     - SIGNOFF PASS, 29 checks passed, record 19 of 19 (12 minutes with ``-j 12``); drc on 45 of 225 windows
   * - top: ``signoff run --release``
     - SIGNOFF FAIL on drc alone, 29 checks passed, record 20 of 20 (87 minutes with ``-j 12``, its drc
       5,189 s): rule M4.W.3 with the same 9,307 markers on the same 598 windows, the listed 'tool:' row,
       which a release run does not admit
   * - ``make handoff``
     - both folders built with their file lists (4 minutes 36 seconds); the standalone SDC of every mode and
       corner read back within 0.001 ps; the timing model check fails one arc of the 35,560 that it compares: the top's hold arc
       of ``wr_valid`` (falling) at SS is 5.10 ps pessimistic, so ``make handoff`` exits 2

CI (``.ci/run`` on a fresh clone with an empty ``HOME``) passed on the release commit 99c64bb in 17 minutes,
and on f60e8cc, which moves the router's own commands behind the hook in ``tools/`` and leaves both final
databases as they are.

Top release run
---------------

The top's ``signoff run signoff/moab_pbuf.toml --release -j 12 --out build/signoff/release_moab_pbuf`` ran
alone on the machine after the partition's, in the rebuild's checkout of 8768829, whose later commits change
documents and records only. Its last lines::

    FAIL  drc          3 of 4 items passed, 5189 s
            fail rule/M4.W.3: 9307 of 'M4 vertical width may not be an even integer multiple of its
            minimum width' at (48.87, 362.66) in moab_pbuf, ... and 9304 more; stock blocks have none
            [open: tool: every one of the 8,425 markers (run r4; ...) sits on the M4 enclosure of a grid
            via that lands on an SRAM power pin inside a partition copy; ...]
            note: the deck ran on 598 of the die's 2990 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL moab_pbuf (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna,
    rebuilt, faults

The lines are folded and the bracketed reason is shortened; it is the pending row of the checkout, which
still counted run r4's markers, and the release commit gives run r5's 9,307. The figures equal the
rebuild's: setup +29.5 ps, hold +8.9 ps, cell area 4,729.5 um2, power 587.11 mW. This third try of the
'tool:' row (r4's rebuild and release run were the first two) gave the same kind of markers, all of them on
the partitions' SRAM pins (``make nested-pin-markers``). With that row open the block is not signed off.

Top sign-off timing
-------------------

Worst slack of each mode and corner, in ps, from the top's whole sign-off:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``func``
     - +29.5
     - +211.1
     - +32.0
     - +8.9
   * - ``scan_shift``
     - +190.4
     - +576.6
     - +32.0
     - +8.9
   * - ``mbist``
     - +67.8
     - +246.1
     - +32.0
     - +8.9

The worst setup path, +29.5 ps at SS in ``func``, runs from ``rq_valid`` into
``u_read_window.input_addr[2]`` through three hold buffers that take 85 ps at SS. Release 1.2's worst path
ran from the same input into ``u_read_window.input_tag[3]`` through one (29 ps). Which hold paths those
buffers serve was not read. The worst hold, +8.9 ps at FF in every mode, runs from
``wr_data[173]`` into ``u_write_input.entry[173]``: the top's 16 ps margin less that endpoint's fall.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - flat setup, every mode at SS and FF
     - +28.5 ps (``func`` SS)
   * - flat hold, every mode at SS and FF
     - +7.3 ps (``func`` FF)
   * - views against flat timing at the partitions' inputs
     - every class of all eight copies within 0.7 ps (lanes, ``u_part_1/pt_in[152]``, hold at FF)
   * - registers from the arrival target
     - within 23.1 ps (``u_part_1``, ``scan_shift``, SS, L 527.1 ps); the top's port registers 18.3 ps
   * - partition clock pins from their target (bound 15 ps)
     - -12.1 ps at worst (``u_part_2``, SS)
   * - lane's capturing copy behind the launching one (bound 20 ps)
     - +12.0 ps at worst (``u_part_2`` to ``u_part_3``, FF)
   * - SLVT share
     - partition 4.1% of 12,307 cells, top 0.0% of 35,260
   * - IR drop at 1.25 times peak
     - 2.41% (VDD, ``u_part_4``)
   * - top drc markers of M4.W.3 on the partitions' SRAM pins
     - 9,307 of 9,307 (``make nested-pin-markers``)
   * - scan simulation of both final netlists
     - 36 chains shift (29,511 scan flops, 5,719 of them in the top); capture checks every flop with 0
       mismatches and none left unchecked: ``clk`` 5,633, ``reg_clk`` 86, each partition copy 2,974, and the
       partition alone 2,974; the four-state check passes on the RTL and the netlist

Release 1.3 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r4 (release 1.2)
     - r5 (release 1.3)
   * - hold buffers, partition copy (tree stage, global route, routed)
     - 2,336 (669, 808, 859)
     - 580 (134, 273, 173)
   * - hold buffers, top (tree stage, global route)
     - 3,885 (1,503, 2,382)
     - 3,674 (2,830, 844)
   * - hold buffers, block
     - 22,573
     - 8,314
   * - cell area, partition and top (um2)
     - 1,999.0 and 4,699.3
     - 1,876.3 and 4,729.5
   * - block's cell area, top plus eight partitions (um2)
     - 20,691.4
     - 19,739.9
   * - placed cells, partition and top
     - 14,073 and 35,151
     - 12,307 and 35,260
   * - cells placed in all
     - 147,735
     - 133,716
   * - power, partition copy, top's own cells and block (mW)
     - 70.36, 25.8 and 588.65
     - 70.09, 26.4 and 587.11
   * - setup and hold at sign-off, partition (ps)
     - +106.4, +19.1
     - +125.9, +8.1
   * - setup and hold at sign-off, top (ps)
     - +49.5, +6.5
     - +29.5, +8.9
   * - flat setup at SS and hold at FF (ps)
     - +48.3, +6.5
     - +28.5, +7.3
   * - arrival target L at SS / TT / FF, sign-off (ps)
     - 506.2 / 382.8 / 313.6
     - 522.1 / 393.1 / 320.0
   * - arrival target L at SS / FF, clock arrival script (ps)
     - 506.5 / 313.6
     - 527.1 / 325.9

The block's boundary loads are those of release 1.2, so r4's power needs no restatement. The worst hold
slack of the partition, +8.1 ps, comes from its routed repair's 8 ps margin; the top's, +8.9 ps, from its
16 ps margin less that endpoint's fall. Run t08's record compared the clock arrival script's L of its
development layout (527.1 and 325.9 ps) with r4's sign-off figures (506.2 and 313.6 ps) and gave moves of
20.9 and 12.3 ps; on one basis the moves are +16.0, +10.3 and +6.4 ps at sign-off, and +20.6 and +12.3 ps by
the script. Each is over 5 ps, so the new L goes out as an interface change (release notes, section Release
1.3).

Timing models
-------------

``make timing-model-check`` on the hand-off passes every class of the partition's views at SS and FF
(within 0.61 ps) and every class of the top's model but one. The top's request class at SS fails on one of
its 1,214 arcs: the hold arc of ``wr_valid`` (falling) reads 401.60 ps in the model and 396.50 ps in flat
timing, 5.10 ps pessimistic, and the rising arc 4.77 ps. At FF the setup arc of ``rst_n`` (falling) is
4.82 ps pessimistic. In run r4 the same arcs agreed within 0.00, 0.00 and 1.48 ps. The check reads the
model's table at zero slew, its first entry, and the table's first row and column change by under 1.7 ps from
one index to the next. After the release, one timer session on r5's flat netlists and SS parasitics,
in ``func`` with the model's constraints and no hold uncertainty (a session of its own, not kept in the
repository), read the falling arc's worst path: from ``wr_valid`` through its input buffer, an ``AND2x2``, two
hold buffers and an ``AO32x1`` into ``u_write_input.write_pointer`` (``D``), 172.14 ps from the pin, captured
at 558.77 ps with a hold time of 9.87 ps, which gives flat timing's 396.49 ps. The next five endpoints give
393.3 ps and less, so no flat endpoint reads the model's 401.60 ps: the model writer times that path 5.1 ps
differently, and why was not found. The model errs on the
safe side (the chip would keep 5.1 ps more hold at ``wr_valid`` than the block needs), but the 5 ps bar is
missed, and the check stays failing. The table by class is in the integration notes, section Hand-off
views.

.. code-block:: text

   FAIL  model moab_pbuf SS request       1214 arcs, 1 beyond 5 ps
         optimistic   setup late wr_eop from clk (rise)  model -279.79 ps, flat -279.78 ps, difference -0.01 ps
         pessimistic  hold early wr_valid from clk (fall)  model 401.60 ps, flat 396.50 ps, difference +5.10 ps
   FAIL  model moab_pbuf SS: 6 of 7 classes within 5 ps
   pass  model moab_pbuf FF: 7 of 7 classes within 5 ps
