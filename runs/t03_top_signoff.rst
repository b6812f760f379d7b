t03: the top on the new grid and reset bypass, and its whole sign-off
=====================================================================

Both levels were rebuilt from the committed files. The partition kept its netlist and layout (7,806 cells);
only its feed points moved to where the top's new M7 straps cross its M6 straps. The top was laid out
twice. The first layout (the grid below, old reset bypass) gave SIGNOFF FAIL on crossings, drc, levels and
record. After the RTL change described below, the second gave SIGNOFF OPEN, with drc the only open check.

.. list-table::
   :header-rows: 1

   * - Stage (second layout)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / cell area
   * - placement
     - -215.2
     - -2,072
     - +11.1
     - n/a
     - n/a
     - 40,571 / 4,433 um2
   * - global route
     - +0.2
     - 0
     - +20.5
     - 31 tracks on 31 edges
     - n/a
     - 50,201 / 5,232 um2
   * - final, extracted (flow)
     - +25.5
     - 0
     - +16.5
     - n/a
     - 0 (router)
     - 50,201 / 5,232 um2
   * - sign-off, every mode and corner
     - +35.1
     - 0
     - +13.5
     - n/a
     - see drc
     - 4,860.5 um2

Top grid
--------

In t02 the top's drop was 3.46% on VDD against 1.8%, worst at each partition's centre. Sign-off loads a
partition at the centre of each of its M6 pins, and the nearest M7 straps were 2.5 um away along a 0.288 um
pin. The grid now puts one VDD and one VSS M7 strap on each side of that centre line, and M8 and M9 straps of
1.4 um every 2.5 um, with the bump map and its feed points written again. The top's drop is now 1.54% on VDD
(10.8 mV at u_part_4) and 1.40% on VSS. The partition's own drop with its new feed points is 0.40% on VDD and
0.51% on VSS, and its whole sign-off still passes.

Reset bypass
------------

In the first layout, crossings failed in func and mbist on about 720 core registers that rst_n reached
through the reset bypass. Synthesis had merged ``test_mode ? rst_n : sync_n`` into an OA222 that reads the
synchronizer's output twice, so rst_n stayed on a live pin under test_mode = 0. The bypass is now an
instantiated AO22 and inverter, kept through synthesis, and crossings passes with 8 of 8 items. The
project's bypass proof, which had stood in for that check, was removed. The testbench also found that
``mbist_fail`` could rise up to three cycles before ``mbist_done`` after an MBIST restart, because the columns
finish a cycle apart. The top now holds the fail output low until every partition is done.

DRC
---

The drc check ran the deck on 598 of the die's 2,944 windows and failed one rule that stock blocks do not
break:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 3153 s
           fail rule/M4.W.3: 9195 of 'M4 vertical width may not be an even integer multiple of its minimum
           width' at (48.56, 362.66) in moab_pbuf, (48.87, 362.66) in moab_pbuf, ... stock blocks have none

Every marker is an edge of the 0.096 um M4 enclosure of a grid via (VIA45_1_5_58_58) inside a partition copy.
These vias land on the SRAMs' M4 power pins, which are also 0.096 um tall. The SRAMs are black boxes with
no layout, and the check draws a black box's pins only for macros that the top places itself. In the top's
windows the enclosures therefore stand alone. The partition's own run draws those pins and passes.
``make nested-pin-markers`` places each of the 9,195 markers on an M4 pin of an SRAM inside a partition copy.
The item stays open in ``signoff/pending`` with a 'tool:' reason.

Project scripts
---------------

``make -k signoff-scripts`` on this run, as summarized by ``make scripts-summary``:

.. code-block:: text

   Flat setup slack, func, scan_shift, mbist at SS and FF  0 ps or more     21.1 ps (mbist SS)          pass
   Flat hold slack, func, scan_shift, mbist at SS and FF   0 ps or more     1.4 ps (func FF)            pass
   Port register insertion delay (clk)                                      SS 521.5 to 588.2 ps, FF 317.4 to 355.4 ps
   Port register skew in one level                                          30.6 ps (moab_pbuf spine, clk, func SS)
   Port registers from the arrival target                  within 30 ps     38.0 ps (u_part_5, func SS)  FAIL
   Partition clk pins from their target                    within 30 ps     +25.4 ps (u_part_5, func SS) pass
   SLVT share of cells, pbuf_partition                     at most 35%      3.2% of 14,385              pass
   SLVT share of cells, moab_pbuf                          at most 35%      0.0% of 37,465              pass
   Partition utilization                                   47%              42.0%                       pass
   Plain channels in the partition                         at most 10 um    widest 0.096 um             pass
   IR drop at 1.25 times peak, each placement and rail     at most 3%       2.44% (VDD u_part_4)        pass
   Top DRC markers of M4.W.3 on the partition's SRAM pins  every marker     9,195 of 9,195              pass

The miss is u_part_5. Its clk pin took one delay buffer at the tree step, where the other seven took none,
and after routing it lands 25.4 ps behind its target while the others are within 12 ps. The flow's
estimate at the tree step put the target L at 584.7 ps, while the extracted layout gives 550.2 ps. A rule
that keeps a buffer only for a gain of over 5 ps was tried and left the buffer in place, so it was not kept.
The next fix is a trim of that pin on the routed database.

The shift simulation through every chain of both final netlists, ending with both resets and the read-back
of the reset values, passes (``make scan-sim SCAN_STAGE=6_final``: 36 chains and 5,719 scan flops at the
top), and so does the four-state check on the RTL and the synthesized netlist (``make xcheck``). The clock
figures were not taken at the typical corner.

Clean rebuild
-------------

``make signoff`` on a fresh clone of commit 6abad3b rebuilt both levels to GDS and ran the sign-off command
and the scripts. The partition gave SIGNOFF PASS and the top SIGNOFF OPEN (drc only), each with the record
check comparing its figures with ``runs/signoff.csv`` and passing, so the layouts repeat exactly. The
scripts gave the same table as above, and make exited 2 on the one listed miss (u_part_5, 38.0 ps).
