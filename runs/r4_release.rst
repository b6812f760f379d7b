r4: clean rebuild of release 1.2
================================

Release 1.2 was rebuilt from a fresh checkout of commit b3990b0 with an empty ``HOME``, by
``make signoff SIGNOFF_FLAGS="--record -j 6"``. A first rebuild of commit cbf87a0 (hold
margins of 8 and 1 ps) was stopped at the top's sign-off, when the drift figures of run t05's trial e2
raised the general margin to 11 ps (run t06). The rebuild did not run entirely alone: one timer session of
the hold analysis of run t06 ran beside its first 30 minutes, and the partition's ``signoff run --release``
and the view timing, flat timing and clock arrival scripts ran beside the last 25 minutes of the top's drc.
No process ran out of memory.

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition: synthesis, equivalence, layout to GDS, whole sign-off with ``--record``
     - SIGNOFF PASS, 28 checks passed; 821 input buffers fixed at their pins, the farthest 2.3 um away;
       the layout is the same file as trial f2 of run t06
   * - partition: views from its sign-off parasitics
     - SS, TT and FF, each in a session of its own; mean register arrival 206.6, 152.3 and 121.6 ps
   * - top: synthesis, equivalence, layout to GDS
     - 18,534 cells at synthesis; flow's final setup +43.1 ps; 3,885 hold buffers; every partition pin
       given one delay buffer
   * - top: whole sign-off with ``--record``
     - SIGNOFF OPEN, 28 checks passed, 2 hours 28 minutes; drc open on rule M4.W.3 with 8,425 markers
       (the 'tool:' row), its drc 8,903 s on 598 windows; figures written: setup +49.5 ps, hold +6.5 ps,
       cell area 4,699.3 um2, power 588.7 mW, 63,925 endpoints timed, 11 exceptions covering 1,786
   * - project scripts in ``make signoff``
     - summary OPEN on partition utilization alone (listed); ``make signoff`` exits 0
   * - partition: ``signoff run --release``
     - SIGNOFF PASS, 29 checks passed, record included
   * - top: ``signoff run --release``
     - SIGNOFF FAIL on drc alone, 29 checks passed, record 20 of 20: rule M4.W.3 with the same 8,425
       markers on the same 598 windows, the listed 'tool:' row, which a release run does not admit;
       run later, alone, from a checkout of the release commit 60da5fd over the same build (97 minutes
       with ``-j 12``, its drc 5,840 s)
   * - ``make handoff``
     - both folders built; standalone SDC of every mode and corner read back within 0.001 ps; the timing
       model check passes every class of both models at SS and FF within 5 ps

Top release run
---------------

The top's ``signoff run signoff/moab_pbuf.toml --release -j 12`` ran alone on the machine, after the
rebuild, from a checkout of 60da5fd whose ``build`` held r4's results. Its last lines::

    FAIL  drc          3 of 4 items passed, 5840 s
            fail rule/M4.W.3: 8425 of 'M4 vertical width may not be an even integer multiple of its
            minimum width' at (48.87, 362.66) in moab_pbuf, ... and 8422 more; stock blocks have none
            [open: tool: every one of the 8,425 markers (run r4; ...) sits on the M4 enclosure of a grid
            via that lands on an SRAM power pin inside a partition copy; ...]
            note: the deck ran on 598 of the die's 2990 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL moab_pbuf (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna,
    rebuilt, faults

The lines are folded and the bracketed reason is shortened. Of its 115 figures, all but one run time (the
RTL simulation's) equal the rebuild's: setup +49.5 ps, hold +6.5 ps, cell area 4,699.3 um2, power
588.65 mW. The drc row holds the same 8,425 markers of M4.W.3, so this second try of the 'tool:' row gave
the same result. With that row open the block is not signed off.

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
     - +49.5
     - +221.5
     - +29.8
     - +6.5
   * - ``scan_shift``
     - +69.4
     - +514.5
     - +29.8
     - +6.5
   * - ``mbist``
     - +54.5
     - +244.3
     - +29.8
     - +6.5

The worst hold, +6.5 ps at FF in every mode, is a shift path between two spine registers
(``u_spine_2.wcmd_data[129]`` to ``u_spine_1.wcmd_data[222]``, ``SI``), whose capture clock arrives
48 ps after its launch clock. It was the worst path of t06's f2 as well, at +8.2 ps.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - flat setup, every mode at SS and FF
     - +48.3 ps (``func`` SS)
   * - flat hold, every mode at SS and FF
     - +6.5 ps (``func`` FF)
   * - views against flat timing at the partitions' inputs
     - every class of all eight copies within 0.7 ps (lanes, ``u_part_1/pt_in[164]``, hold at FF)
   * - registers from the arrival target
     - within 20.1 ps (``u_part_2``, SS, L 506.5 ps); the top's port registers 14.8 ps
   * - partition clock pins from their target
     - -12.9 ps at worst (``u_part_2``, SS)
   * - SLVT share
     - partition 3.6% of 14,073 cells, top 0.0% of 35,151
   * - IR drop at 1.25 times peak
     - 2.42% (VDD, ``u_part_4``)
   * - top drc markers of M4.W.3 on the partitions' SRAM pins
     - 8,425 of 8,425
   * - scan simulation of both final netlists
     - 36 chains shift; capture checks every flop with 0 mismatches and none left unchecked: ``clk``
       5,633, ``reg_clk`` 86, each partition copy 2,974, and the partition alone 2,974

Recovery against release 1.1
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r3 (release 1.1)
     - r4 (release 1.2)
   * - top's hold buffers
     - 6,613
     - 3,885
   * - top's cell area (um2)
     - 4,956.4
     - 4,699.3
   * - partition's cell area (um2)
     - 2,001.8
     - 1,999.0
   * - block's cell area, top plus eight partitions (um2)
     - 20,970.7
     - 20,691.4
   * - top's own power (mW)
     - 30.5 (hold buffers 5.2)
     - 25.8 (hold buffers 1.3)
   * - partition's power (mW)
     - 70.95 as recorded, 70.35 restated
     - 70.36
   * - block's power at the workload (mW)
     - 598.1 as recorded, 593.3 restated
     - 588.7
   * - arrival target L at SS / TT / FF (ps)
     - 555.4 / 418.6 / 341.1
     - 506.2 / 382.8 / 313.6

The restated partition power is a ``signoff run --only power`` of r3's partition with ``pt_out`` loaded by
20 fF, r3's own largest ``pt_in`` pin capacitance and the stub, in place of 25 fF. In r3 the lane wire
behind ``pt_in`` counted in the driving copy's load, and in r4 it counts in the receiving copy, which drives
it from its input buffer. The block saves 4.6 mW on that basis, of which the top's hold buffers give 3.9 mW.

Timing models
-------------

``make timing-model-check`` on the hand-off passes every class of both models at SS and FF. The worst
optimistic arc is -0.01 ps and the worst pessimistic +1.69 ps (top, scan and test, SS). The table by class
is in the integration notes, section Hand-off views.
