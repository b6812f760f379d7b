r6: clean rebuild of release 1.3.1
==================================

Release 1.3.1 was rebuilt from a fresh checkout of commit 4c4bdbc with an empty ``HOME``, by
``make signoff SIGNOFF_FLAGS="--record -j 12"``, with no other run beside it. The partition's final
database is run r5's (SHA-1 of ``6_final.odb`` 9a8d0bb), and the top's is the development layout w of run
t09 (3be3709). The record rewrote the top's rows of ``runs/signoff.csv``. The release runs followed, one
level at a time and alone, in the same checkout, and then ``make handoff``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition: synthesis, equivalence, layout to GDS, whole sign-off with ``--record``
     - SIGNOFF PASS, 28 checks passed (7 minutes); setup +125.9 ps, hold +8.1 ps, cell area 1,876.3 um2, power 70.09 mW
   * - partition: views from its sign-off parasitics
     - SS, TT and FF, each in a session of its own
   * - top: synthesis, equivalence, layout to GDS
     - 18,559 cells at synthesis; 3,847 hold buffers (2,920 tree stage, 927 global route)
   * - top: whole sign-off with ``--record``
     - SIGNOFF OPEN, 28 checks passed, 68 minutes; drc open on rule M4.W.3 with 9,307 markers (the 'tool:'
       row), its drc 4,114 s on 598 windows; figures written: setup +37.5 ps, hold +9.4 ps, cell area
       4,736.4 um2, power 587.15 mW, 63,926 endpoints timed, 11 exceptions covering 1,788
   * - project scripts in ``make signoff``
     - summary OPEN on partition utilization alone (listed); ``make signoff`` exits 0 at 09:04, 1 hour 29
       minutes after it started
   * - partition: ``signoff run --release``
     - SIGNOFF PASS, 29 checks passed, record 19 of 19 (13 minutes with ``-j 12``)
   * - top: ``signoff run --release``
     - SIGNOFF FAIL on drc alone, 29 checks passed, record 20 of 20 (101 minutes with ``-j 12``, its drc
       5,936 s): rule M4.W.3 with the same 9,307 markers on the same 598 windows, the listed 'tool:' row,
       which a release run does not admit
   * - ``make handoff``
     - both folders built with their file lists; the standalone SDC of every mode and corner read back within
       0.001 ps; the timing model check failed one arc at 4c4bdbc (below), and passed after 18e3165, every
       arc of both models within 1.75 ps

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
     - +37.5
     - +211.5
     - +32.8
     - +9.4
   * - ``scan_shift``
     - +218.7
     - +591.9
     - +32.8
     - +9.4
   * - ``mbist``
     - +52.1
     - +247.7
     - +32.8
     - +9.4

The worst setup path, +37.5 ps at SS in ``func``, runs from ``rq_valid`` into
``u_read_window.input_addr[2]`` as in run r5 (+29.5 ps). The worst hold, +9.4 ps at FF in every mode, runs from
``scan_in[35]`` into the scan input of ``u_reg_port.reg_rdata[29]``. The write-gated paths into other branches,
which now keep 22 ps at the repairs, hold at least +18.3 ps at sign-off (run t09).

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - flat setup, every mode at SS and FF
     - +24.4 ps (``func`` SS, ``u_part_2/wcmd_data_q[139]`` to ``scan_out[10]``)
   * - flat hold, every mode at SS and FF
     - +3.2 ps (``func`` FF, ``rq_addr[3]`` into ``u_read_window.input_addr[3]``)
   * - views against flat timing at the partitions' inputs
     - every class of all eight copies within 0.7 ps (lanes, ``u_part_1/pt_in[152]``, hold at FF)
   * - registers from the arrival target
     - within 23.2 ps (``u_part_1``, ``scan_shift``, SS, L 527.4 ps); the top's port registers 17.8 ps
   * - partition clock pins from their target (bound 15 ps)
     - -12.3 ps at worst (``u_part_2``, SS)
   * - lane's capturing copy behind the launching one (bound 20 ps)
     - +13.8 ps at worst (``u_part_2`` to ``u_part_3``, FF)
   * - SLVT share
     - partition 4.1% of 12,307 cells, top 0.0% of 35,445
   * - IR drop at 1.25 times peak
     - 2.41% (VDD, ``u_part_4``), 2.22% (VSS, ``u_part_5``)
   * - top drc markers of M4.W.3 on the partitions' SRAM pins
     - 9,307 of 9,307 (``make nested-pin-markers``)
   * - scan simulation of both final netlists
     - 36 chains shift (29,511 scan flops, 5,719 of them in the top); capture checks every flop with 0
       mismatches and none left unchecked; the four-state check passes on the RTL and the netlist

Sign-off reads the flat hold path of ``rq_addr[3]`` at +10.8 ps, where the project's flat session, which runs
in the router with the inputs of a gate that carry one signal switching together, reads +3.2 ps (run t09,
section The timing model's joined inputs).

Release 1.3.1 against release 1.3
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r5 (1.3)
     - r6 (1.3.1)
   * - hold buffers at the top (tree stage, global route)
     - 3,674 (2,830, 844)
     - 3,847 (2,920, 927)
   * - hold buffers in the block
     - 8,314
     - 8,487
   * - top cell area, block standard-cell area (um2)
     - 4,729.5, 19,739.9
     - 4,736.4, 19,746.8
   * - block power at the workload (mW), top's own cells
     - 587.11, 26.4
     - 587.15, 26.4
   * - cells placed, top and all levels
     - 35,260, 133,716
     - 35,445, 133,901
   * - top setup and hold at sign-off (ps)
     - +29.5, +8.9
     - +37.5, +9.4
   * - flat setup at SS and hold at FF (ps)
     - +28.5, +7.3
     - +24.4, +3.2
   * - arrival target L at SS, TT and FF (ps)
     - 522.1, 393.1, 320.0
     - 521.9, 393.0, 320.0
   * - timing models against flat timing
     - one arc 5.10 ps beyond the 5 ps bar
     - every arc within 1.75 ps

Top release run
---------------

The top's ``signoff run signoff/moab_pbuf.toml --release -j 12 --out build/signoff/release_moab_pbuf`` ran
alone on the machine after the partition's, in the rebuild's checkout of 4c4bdbc. Its last lines::

    FAIL  drc          3 of 4 items passed, 5936 s
            fail rule/M4.W.3: 9307 of 'M4 vertical width may not be an even integer multiple of its
            minimum width' at (48.87, 362.66) in moab_pbuf, ... and 9304 more; stock blocks have none
            [open: tool: every one of the 9,307 markers (run r5; ...) sits on the M4 enclosure of a grid
            via that lands on an SRAM power pin inside a partition copy; ...]
            note: the deck ran on 598 of the die's 2990 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL moab_pbuf (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna,
    rebuilt, faults

The lines are folded and the bracketed reason is shortened. The figures equal the rebuild's: setup +37.5 ps,
hold +9.4 ps, cell area 4,736.4 um2, power 587.15 mW. This fourth try of the 'tool:' row gave the same
9,307 markers as run r5, all of them on the partitions' SRAM pins (``make nested-pin-markers``). With that
row open the block is not signed off.

Timing models
-------------

The first ``make handoff``, at 4c4bdbc, failed one arc of the top's model at SS::

    FAIL  model moab_pbuf SS request       1214 arcs, 1 beyond 5 ps
          pessimistic  setup late rst_n from clk (rise)  model 282.82 ps, flat 276.69 ps, difference +6.13 ps

``rst_n`` is timed by a bound that ignores clock latency. The check read the end of least slack, and the
model's arc subtracts each end's capture clock, so another end gives the larger arc. Commit 18e3165 reads
every end of such a bound. With it, ``rst_n`` reads 282.82 ps in both at SS (292.39 falling) and 104.47 and
93.20 ps at FF, and ``wr_valid``'s hold arcs, which failed in run r5, read 395.44 and 377.65 ps in both.
``make handoff`` was run again in the rebuild's checkout at 18e3165, which changes no layout or sign-off
input, and passed: every arc of both models within 1.75 ps (the top's ``scan_out[10]``, clock to output, at
SS). The failing case ``tests/cases/timing_model_changed_arc`` still fails as it must.

Not run
-------

- The typical corner's models are written but not compared.
- The flat timing, clock arrival and view timing scripts were not changed to time gate inputs alone.
