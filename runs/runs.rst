Runs
====

One row per run that decided something. Slack is at SS in ``func`` mode with derates and uncertainty in, from
the flow's own timer unless the row says sign-off. Hold is the worst hold slack. Overflow is the global
router's estimate in tracks. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - s01
     - both
     - synthesis
     - 0 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 1,276 / n/a
     - :doc:`s01_first_synthesis`
   * - p01
     - pbuf_partition
     - placement, no fences
     - -46.2 (global), -27.0 (repaired)
     - n/a
     - n/a
     - 1,010 on 904 edges
     - n/a
     - n/a
     - :doc:`p01_p02_bank_fences`
   * - p02
     - pbuf_partition
     - placement, bank fences
     - -24.7 (global), +19.6 (repaired)
     - -24.7 (global), 0 (repaired)
     - +17.5
     - 21 on 21 edges
     - n/a
     - 8,886 with macros (41%)
     - :doc:`p01_p02_bank_fences`
   * - t01
     - moab_pbuf
     - placement
     - -274 (global), -217 (detailed)
     - -16,500 (global), -10,200 (detailed)
     - +29
     - none over 100%
     - n/a
     - spine 3.9%
     - :doc:`t01_top_first_placement`
   * - p03
     - pbuf_partition
     - GDS and whole sign-off (FAIL: gatesim, record)
     - +102.8 (sign-off SS)
     - 0
     - +12.6 (sign-off FF)
     - 0
     - 0
     - 1,952 (41.8%)
     - :doc:`p03_partition_to_gds`
   * - p04
     - pbuf_partition
     - whole sign-off, SIGNOFF PASS
     - +102.8
     - 0
     - +12.6
     - 0
     - 0
     - 1,952 (41.8%)
     - :doc:`p04_partition_signoff`
   * - t02
     - moab_pbuf
     - GDS, whole sign-off stopped in drc (FAIL: ir, parasitics, electrical, crossings, record)
     - +7.8 (flow, extracted)
     - 0
     - +10.5
     - 2 edges of reserve
     - 0 (router)
     - 5,013
     - :doc:`t02_top_to_gds`
   * - t03
     - both
     - GDS, whole sign-off: partition SIGNOFF PASS, top SIGNOFF OPEN (drc, tool row)
     - +35.1 (sign-off)
     - 0
     - +13.5 (sign-off)
     - 31 tracks on 31 edges
     - 0 (router); 9,195 M4.W.3 markers on SRAM pins
     - 4,861 (top)
     - :doc:`t03_top_signoff`
   * - t04
     - both
     - GDS, whole sign-off: partition SIGNOFF PASS, top SIGNOFF FAIL (constrained, exceptions on a free
       scan_en; drc open, tool row); the top's scan_en held again
     - +36.7 (sign-off)
     - 0
     - +8.4 (sign-off); flat +10.0
     - 31 tracks on 31 edges
     - 0 (router); 9,307 M4.W.3 markers on SRAM pins
     - 4,803 (top)
     - :doc:`t04_closure`
   * - r1
     - both
     - clean rebuild of a2ed8d4 and release runs: partition SIGNOFF PASS (also --release); top --release
       SIGNOFF FAIL on drc alone (tool row); the top's plain whole run was stopped out of memory
     - +36.7 (sign-off)
     - 0
     - +8.4 (sign-off); flat +10.0
     - 31 tracks on 31 edges
     - 9,307 M4.W.3 markers on SRAM pins
     - 4,803 (top)
     - :doc:`r1_release`
   * - r2
     - both
     - clean rebuild of 7c5c9d9 with --record: partition SIGNOFF PASS; top SIGNOFF OPEN (drc, tool row);
       the top's record rows rewritten (release 1.0.1)
     - +36.7 (sign-off)
     - 0
     - +8.4 (sign-off); flat +10.0
     - 31 tracks on 31 edges
     - 9,307 M4.W.3 markers on SRAM pins
     - 4,803 (top)
     - :doc:`r2_release`
   * - t05
     - top
     - trials e1 and e2 to GDS: scan_reg_en, views from sign-off parasitics; sign-off timing checks and
       crossings pass with both scan enables free; both timing models within 5 ps of flat timing
     - +34.3 (sign-off, e1)
     - 0
     - +1.1 (sign-off, e1)
     - n/a
     - not run
     - n/a
     - :doc:`t05_scan_enable_views`
   * - r3
     - both
     - clean rebuild of a0e0766 with --record (release 1.1): partition SIGNOFF PASS (also --release); top SIGNOFF OPEN (drc, tool row)
     - +32.2 (sign-off)
     - 0
     - +8.5 (sign-off); flat +11.1
     - n/a
     - 7,590 M4.W.3 markers on SRAM pins
     - n/a
     - :doc:`r3_release`
   * - t06
     - both
     - partition with its input buffers at their pins, to GDS with whole sign-off; top trials f1 and f2 to
       GDS with new hold margins, judged with sign-off's slack and electrical and the project's scripts;
       view timing check within 0.7 ps
     - +37.0 (sign-off, f2)
     - 0
     - +8.2 (sign-off, f2); flat +8.2
     - n/a
     - not run (top)
     - 1,999.0 (partition)
     - :doc:`t06_hold_area_power`
   * - r4
     - both
     - clean rebuild of b3990b0 with --record (release 1.2): partition SIGNOFF PASS (also --release); top SIGNOFF OPEN (drc, tool row), under --release SIGNOFF FAIL on that row alone
     - +49.5 (sign-off)
     - 0
     - +6.5 (sign-off); flat +6.5
     - n/a
     - 8,425 M4.W.3 markers on SRAM pins
     - 4,699.3 (top)
     - :doc:`r4_release`
   * - t07
     - moab_pbuf
     - replay of r4's global-route step (same database): 1,605 of its 2,379 new hold buffers reach only
       endpoints that met 11 ps before the repair; trim trials e1 and e2 to GDS, judged with sign-off's slack,
       electrical and placement; e2 (24 ps kept on scan links) removes 1,297 of 3,885 hold buffers, and its
       whole sign-off is open on the drc tool row alone (record aside); not released
     - +51.2 (sign-off, e2)
     - 0
     - +7.5 (sign-off, e2); e1 -2.1
     - n/a
     - 8,503 M4.W.3 markers on SRAM pins (e2)
     - 4,596.3 (top, e2)
     - :doc:`t07_hold_repair_replay`
   * - t08
     - both
     - hold repair without padding in every step of both levels; partition trials a, c, f and top trials a
       to j judged with sign-off's slack and electrical; the development layout recorded with every check but
       drc (partition 27 passed; top 27 passed, levels failed on the partition's partial report); not released
     - +29.5 (sign-off, top); partition +125.9
     - 0
     - +8.9 (sign-off, top); partition +8.1; flat +7.3
     - n/a
     - not run
     - 4,729.5 (top), 1,876.3 (partition)
     - :doc:`t08_hold_at_cause`
   * - r5
     - both
     - clean rebuild of 8768829 with --record (release 1.3): partition SIGNOFF PASS (also --release); top
       SIGNOFF OPEN (drc, tool row), under --release SIGNOFF FAIL on that row alone; each final database the same file as t08's
     - +29.5 (sign-off, top); partition +125.9
     - 0
     - +8.9 (sign-off, top); partition +8.1; flat +7.3
     - n/a
     - 9,307 M4.W.3 markers on SRAM pins
     - 4,729.5 (top), 1,876.3 (partition)
     - :doc:`r5_release`
   * - t09
     - top
     - a 6 ps hold margin of its own on paths from the spines' write-gated registers into other branches
       (layout w), judged with sign-off's timing group; trial x, the repairs with every gate input alone, not
       taken; the top timing model written and checked with every input alone
     - +37.5 (sign-off, top, w)
     - 0
     - +9.4 (sign-off, top, w)
     - n/a
     - not run
     - n/a
     - :doc:`t09_write_gate_margin`
   * - r6
     - both
     - clean rebuild of 4c4bdbc with --record (release 1.3.1): partition SIGNOFF PASS (also --release), its
       final database r5's; top SIGNOFF OPEN (drc, tool row), under --release SIGNOFF FAIL on that row alone;
       make handoff passes after the model check's fix (18e3165)
     - +37.5 (sign-off, top); partition +125.9
     - 0
     - +9.4 (sign-off, top); partition +8.1; flat +3.2
     - n/a
     - 9,307 M4.W.3 markers on SRAM pins
     - 4,736.4 (top), 1,876.3 (partition)
     - :doc:`r6_release`
   * - r7
     - both
     - ``mbist_en`` through a synchronizer (26f3f5a): the top's crossing check with ``mbist_en`` asynchronous
       fails on release 1.3.1's RTL and passes; clean rebuild with --record (release 1.4): partition SIGNOFF
       PASS (also --release), its final database r5's; top SIGNOFF OPEN (drc, tool row), under --release
       SIGNOFF FAIL on that row alone; make handoff passes
       after the standalone constraints' fix (9ba1fca)
     - +47.1 (sign-off, top); partition +125.9
     - 0
     - +5.4 (sign-off, top); partition +8.1; flat +5.5
     - n/a
     - 8,503 M4.W.3 markers on SRAM pins
     - 4,609.5 (top), 1,876.3 (partition)
     - :doc:`r7_release`
   * - r8
     - both
     - ``mbist_en`` timed as a ``clk`` input (61b8eac to 603f718): the bench's new ``mbist`` step fails on release
       1.4's RTL and passes; the ready feedthrough built by hand with a buffer at every port; the tree-stage hook
       aims the partitions' pins 10 ps ahead; clean rebuild with --record (release 1.4.1): partition SIGNOFF PASS
       (also --release), its final database r5's; top SIGNOFF OPEN (drc, tool row), under --release SIGNOFF FAIL on that row alone; make handoff passes
     - +5.4 (sign-off, top, the 70 ps feedthrough); partition +125.9
     - 0
     - +3.1 (sign-off, top); partition +8.1; flat +3.1
     - n/a
     - 9,115 M4.W.3 markers on SRAM pins
     - 4,584.3 (top), 1,876.3 (partition)
     - :doc:`r8_release`
   * - r9
     - both
     - the ready flops hold the readies low through a short self-test (d87cb9f): the bench's new ``mbist`` step
       fails on release 1.4.1's RTL and passes; the feedthrough hook rebuilds ``mbist_en``'s buffering after
       placement (aaf21cd); clean rebuild with --record (release 1.4.2): partition SIGNOFF PASS (also
       --release), its final database r5's; top SIGNOFF OPEN (drc, tool row), under --release SIGNOFF FAIL on that row alone; make handoff
       passes
     - +5.0 (sign-off, top, the 70 ps feedthrough); partition +125.9
     - 0
     - +3.4 (sign-off, top); partition +8.1; flat +3.4
     - n/a
     - 8,425 M4.W.3 markers on SRAM pins
     - 4,630.6 (top), 1,876.3 (partition)
     - :doc:`r9_release`
