r3: clean rebuild of release 1.1
================================

Release 1.1 was rebuilt from a fresh checkout of commit a0e0766 with an empty ``HOME``, by
``make signoff SIGNOFF_FLAGS="--record -j 6"``. A first attempt at 159a326 was stopped at the top's
sign-off after ``crossings`` failed on the resets in ``scan_shift`` (run t05), and a0e0766 adds their entry.
For the first 25 minutes the rebuild shared the machine with the end of run r2's top sign-off, and
``make handoff``, the partition's ``signoff run --release`` and the analysis sessions named below ran beside
its top sign-off, after that had passed ``slack``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition: synthesis, equivalence, layout to GDS, whole sign-off with ``--record``
     - SIGNOFF PASS, 28 checks passed; its 17 figures equal the rows already recorded
   * - partition: views from its sign-off parasitics
     - SS, TT and FF, each in a session of its own, clock tree paths derated
   * - top: synthesis, equivalence, layout to GDS
     - 18,530 cells at synthesis; flow's final setup +31.4 ps; 6,613 hold buffers; every partition pin
       given one delay buffer, 2.8 to 12.8 ps before its target; 86 ``reg_clk`` flops on ``scan_reg_en``
   * - top: whole sign-off with ``--record``
     - SIGNOFF OPEN, 28 checks passed; drc open on rule M4.W.3 with 7,590 markers (the 'tool:' row);
       18 figures written: setup +32.2 ps, hold +8.5 ps, cell area 4,956.4 um2, power 598.1 mW, 63,925
       endpoints timed, 11 exceptions covering 1,786
   * - partition: ``signoff run --release``
     - SIGNOFF PASS, 29 checks passed, record included
   * - top: ``signoff run --release``
     - not run: the top's whole sign-off took the session's remaining time (its drc alone over two hours)
   * - ``make handoff``
     - both folders built; standalone SDC of every mode and corner read back within 0.001 ps; the
       timing model check passes every class of both models at SS and FF within 5 ps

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
     - +32.2
     - +206.7
     - +37.0
     - +8.5
   * - ``scan_shift``
     - +146.1
     - +571.8
     - +37.0
     - +8.5
   * - ``mbist``
     - +60.3
     - +245.7
     - +37.0
     - +8.5

``scan_shift`` now times both scan enables free: ``scan_en`` against ``clk`` and ``scan_reg_en`` against
``reg_clk``, each with 40% of its clock as input budget. The worst hold, +8.5 ps at FF, is an input path
from ``wr_data`` into ``u_write_input`` in every mode.

Project scripts
---------------

Run by ``make signoff`` in the rebuild after the top's sign-off, and once before from another checkout of
the same commit against the rebuild's sign-off folders while its drc ran, with the same figures. The
summary fails only on partition utilization (42.0% against 47%), the listed miss:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - flat setup, every mode at SS and FF
     - +21.1 ps (``mbist`` SS)
   * - flat hold, every mode at SS and FF
     - +11.1 ps (``func`` FF)
   * - registers from the arrival target
     - within 25.0 ps (``u_part_5``, SS, L 565.3 ps over every register); top's port registers 16.9 ps
   * - partition clock pins from their target
     - +12.3 ps at worst (``u_part_5``, SS)
   * - SLVT share
     - partition 3.2% of 14,385 cells, top 0.0% of 38,096
   * - IR drop at 1.25 times peak
     - 2.44% (VDD, ``u_part_4``)
   * - top drc markers of M4.W.3 on the partitions' SRAM pins
     - 7,590 of 7,590
   * - scan simulation of both final netlists
     - 36 chains shift; capture with 0 mismatches in the ``clk`` domain (5,633 flops), the ``reg_clk``
       domain (86) and every partition copy (2,974 each)

Timing models
-------------

``make timing-model-check`` on the hand-off, difference of model less flat timing in ps, worst optimistic /
worst pessimistic arc of each class:

.. list-table::
   :header-rows: 1

   * - Class
     - Partition SS
     - Partition FF
     - Top SS
     - Top FF
   * - clock pin
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - -0.01 / 0.00
   * - address
     - 0.00 / +0.62
     - 0.00 / +0.25
     - 0.00 / +1.63
     - 0.00 / +0.80
   * - request
     - -0.01 / 0.00
     - -0.01 / 0.00
     - 0.00 / +1.51
     - 0.00 / +1.89
   * - read data
     - 0.00 / +0.64
     - 0.00 / +0.27
     - 0.00 / +1.60
     - 0.00 / +0.81
   * - lanes
     - -0.01 / +0.72
     - -0.01 / +0.31
     - -0.01 / +1.66
     - -0.01 / +0.82
   * - register port
     -
     -
     - -0.01 / +2.52
     - -0.01 / +1.74
   * - scan and test
     - 0.00 / +0.56
     - 0.00 / +0.26
     - 0.00 / +1.77
     - 0.00 / +1.09

The lane hold at the top's own sign-off, which still reads the partition through its view, is in
``t05_scan_enable_views`` for this layout: up to 10.9 ps optimistic at SS and 7.6 ps at FF, with every lane
keeping 33.8 ps of hold or more in flat timing.

Hand-off file list
------------------

``build/handoff`` of the rebuild, first 16 hex digits of each SHA-256 from ``files.sha256``::

    moab_pbuf/
        ffdda97b0a680c51  moab_pbuf.gds
        58524a9dbc7e6d74  moab_pbuf.lef
        dfe41c5e7dcbc7df  moab_pbuf.v
        c7dc38046433fd1e  moab_pbuf_bumps.txt
        38eef6d380519a8e  moab_pbuf_ff.lib
        b8a88316fb597609  moab_pbuf_ff.spef
        4f239c29d351086b  moab_pbuf_func_ff.sdc
        3acd8db8f7557d4a  moab_pbuf_func_ss.sdc
        bd276fcb9a4d581e  moab_pbuf_func_tt.sdc
        b9ab1525928602a8  moab_pbuf_mbist_ff.sdc
        6f9408613dd6f40b  moab_pbuf_mbist_ss.sdc
        0966d515735c6d0b  moab_pbuf_mbist_tt.sdc
        f9b697b564801d38  moab_pbuf_scan_shift_ff.sdc
        81e68ce5599254a7  moab_pbuf_scan_shift_ss.sdc
        1e010cb518ae77f2  moab_pbuf_scan_shift_tt.sdc
        f2c5479e4ee524a7  moab_pbuf_ss.lib
        b8a88316fb597609  moab_pbuf_ss.spef
        8cbdcb909bb291bc  moab_pbuf_tt.lib
        b8a88316fb597609  moab_pbuf_tt.spef
    pbuf_partition/
        c3089240fb7f79c9  pbuf_partition.gds
        286cf5188ca29246  pbuf_partition.lef
        8bafef4cdc80c1dd  pbuf_partition.v
        aa3f4d86e51ab42b  pbuf_partition_ff.lib
        87e626e561a9d1ae  pbuf_partition_ff.spef
        6dfc182ea1ccf916  pbuf_partition_func_ff.sdc
        1bc2dd273e964e1f  pbuf_partition_func_ss.sdc
        d4bb2e7028875797  pbuf_partition_func_tt.sdc
        47d53596f665710c  pbuf_partition_mbist_ff.sdc
        02752ac3befd9a07  pbuf_partition_mbist_ss.sdc
        dc533bdfe336db5b  pbuf_partition_mbist_tt.sdc
        1c48d07e2985b0a0  pbuf_partition_scan_shift_ff.sdc
        385780bcd34e5d38  pbuf_partition_scan_shift_ss.sdc
        b1af3fb450cf5f7e  pbuf_partition_scan_shift_tt.sdc
        4ff521fb480bf8cc  pbuf_partition_ss.lib
        87e626e561a9d1ae  pbuf_partition_ss.spef
        e203e58aadd5202f  pbuf_partition_tt.lib
        87e626e561a9d1ae  pbuf_partition_tt.spef
