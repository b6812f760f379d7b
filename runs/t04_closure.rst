t04: closure of the top's clock pins, hold repair and scan enable timing
========================================================================

Run t04 takes the frozen RTL of run t03 through both flows again with three changes: the rule that puts
delay buffers in front of the partitions' clock pins, the top's hold margins, and the partition's
``scan_shift`` mode with ``scan_en`` free. The partition's netlist and layout are unchanged (its final DEF is the same as in
t03), and its whole sign-off gives SIGNOFF PASS again. The top's three trial layouts (e1 to e3 below) were
judged from the flow's final report, sign-off timing and flat timing before the third became t04.

.. list-table::
   :header-rows: 1

   * - Stage (top, t04)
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
     - 4,433 um2
   * - global route
     - -7.5
     - -7.5
     - +15.0
     - 31 tracks on 31 edges
     - n/a
     - 5,174 um2
   * - final, extracted (flow)
     - +34.4
     - 0
     - +10.3
     - n/a
     - 0 (router)
     - 5,174 um2
   * - sign-off, every mode and corner
     - +36.7
     - 0
     - +8.4
     - n/a
     - see drc
     - 4,802.8 um2

Partition clock pins
--------------------

In t03 the tree step gave ``u_part_5`` one delay buffer, because on placement estimates its pin stood 20 ps
before the target. After routing, the pin landed 25.4 ps late and the copy's flops 38.0 ps past the arrival
target L at SS, against 30 ps. The seven pins without a buffer came out 0 to 19 ps later against the target
than the tree step's estimate, so the estimate's error always points the same way. The hook now keeps a
buffer only where it leaves the pin at or before its target, and with that rule no pin takes a buffer. The
rule is the same for all eight pins, and was judged at SS and FF:

.. list-table::
   :header-rows: 1

   * - Copy
     - Pin from target, SS, t03 (ps)
     - SS, t04 (ps)
     - FF, t03 (ps)
     - FF, t04 (ps)
   * - ``u_part_0``
     - +7.3
     - +9.3
     - +7.7
     - +8.9
   * - ``u_part_1``
     - +9.7
     - +14.7
     - +4.6
     - +7.7
   * - ``u_part_2``
     - +1.7
     - +4.4
     - -0.6
     - +0.9
   * - ``u_part_3``
     - -1.5
     - -0.7
     - +2.3
     - +2.4
   * - ``u_part_4``
     - +12.2
     - +12.9
     - +6.4
     - +6.5
   * - ``u_part_5``
     - +25.4
     - +7.2
     - +11.2
     - +1.3
   * - ``u_part_6``
     - -0.8
     - +1.4
     - -2.8
     - -1.8
   * - ``u_part_7``
     - -3.0
     - -2.0
     - +0.9
     - +1.3

The port registers of all levels (the top's, the spine's and every partition's flops) now spread from 520.2
to 573.6 ps at SS (66.7 ps in t03) and from 316.2 to 350.5 ps at FF (38.0 ps), around L of 546.3 ps and
335.7 ps. The worst register is 27.3 ps from L (``u_part_1``, SS), and ``make clock-arrival`` passes in
every mode at SS and FF. The ``port_register_arrival`` row is removed from the open items.

Hold repair
-----------

The 25 ps margin of t02 was set for a difference in the test modes that no longer exists: in t03 sign-off
takes the same reference register and gives the same worst hold path and slack in ``func``, ``scan_shift``
and ``mbist`` at every corner. What remains is a difference on the lanes into the first partition of each
row, which flat timing reads worse than the top's timing through the partition's view. The view's check
arcs are measured without derates (the top applies them, but only to delays), while flat timing derates the
partition's 160 ps of internal clock and 47 ps of input path as well. For the 20 worst lane endpoints of
layout e1, the view gave 9.7 to 19.3 ps more hold slack than flat timing, and global route 21 to 32 ps more.
The top's own paths lost 7.4 ps from global route to the final report and 2.5 ps more to sign-off.

The general margin is therefore 15 ps, and the captures at the partitions' ``clk`` pins take 25 ps more
hold uncertainty in the layout constraints (33 ps in place of 8). Repair then keeps 40 ps in hand on those
captures at global route, against the worst lane endpoint's 32 ps.

.. list-table::
   :header-rows: 1

   * - Layout
     - Margin / partition captures (ps)
     - Hold buffers
     - Cell area (um2)
     - Flow hold (ps)
     - Sign-off hold (ps)
     - Flat hold, FF (ps)
   * - t03
     - 25 / 25
     - 5,488
     - 5,232
     - +16.5
     - +13.5
     - +1.4
   * - e1
     - 10 / 10
     - 3,931
     - 5,110
     - +4.6
     - +2.0
     - -2.5 (4 lanes into ``u_part_0``)
   * - e2
     - 10 / 35
     - 5,013
     - 5,190
     - +2.6
     - not run
     - not run
   * - t04 (e3)
     - 15 / 40
     - 4,747
     - 5,174
     - +10.3
     - +8.4
     - +10.0

Cell area is the flow's standard-cell area; sign-off reads 4,802.8 um2 against 4,860.5 um2 in t03. Hold buffers fell by 741 (13.5%) and cell area by 58 um2, and
flat hold rose from 1.4 to 10.0 ps. The top's own logic draws 29.4 mW at the workload in sign-off's power
check (29.0 mW in t03), a difference within the workload's spread, and the block 597.0 mW. The cause on the lanes, the view's undervalued hold arcs,
stays: a view written with the derates applied would need the top to take the partition's arcs without
derates, and was not tried. The hand-off's timing model check found a second part of the same difference:
the partition's views are written from the flow's own extraction, and with those parasitics on the flat
side too the lane arcs differed by 12.3 ps at SS in place of 34 ps. Writing the views from the sign-off
parasitics would change the top's layout inputs, and is left for a later run.

Scan enable
-----------

The partition's ``scan_shift`` no longer holds ``scan_en`` at 1. It takes its 40% input budget, and the
partition's sign-off passes with it: the worst setup in the mode is 4.57 ns (``scan_en`` to a clock gate's
test enable), hold is unchanged, and the partition times 25,961 endpoints in place of 22,971.

The top could not follow, and holds ``scan_en`` at 1 in ``scan_shift`` as before. Its ``scan_en`` also
switches chain 35, whose 86 flops run on ``reg_clk``, and every try to time that crossing failed a check:

.. list-table::
   :header-rows: 1

   * - Constraint on the ``scan_en`` paths into ``reg_clk``
     - Result
   * - none (the register port's crossing bound of 1.0 ns)
     - setup -4.95 ns at SS, 86 endpoints: 4.0 ns of input budget and the enable's tree
   * - a second input delay against ``reg_clk``, and a false path from each clock through the port to the
       other
     - timing passed, but the whole sign-off failed constrained (the crossings are unbounded) and exceptions
       (a path through an input port matches nothing)
   * - one ``set_max_delay`` of 10 ns, ``-ignore_clock_latency``, from ``scan_en`` to ``reg_clk``
     - timing, crossings, constrained and exceptions passed, but sdc failed the limit of 1.0 ns on
       ``set_max_delay``, and CI's early run failed exceptions, since the synthesized netlist has no scan
       enable pins yet

With test_mode at 1 the resets also reach the flops through the bypass, which crossings saw as 628 unlisted
crossings in the mode until they were listed with scheme ``other``. That entry was removed with the
revert. The top's capture cycle and the enable's transitions stay timed only by the layout constraints,
and the item is listed as open (``top_scan_enable_timing``).

Other items
-----------

- Utilization: the summary now passes the partition's utilization only against its own target. 42.0%
  against 47% is a miss and stands in the open items with its cause.
- DRC: the whole run's drc check (598 of 2,990 windows) gave 9,307 markers, all of rule M4.W.3, and
  ``make nested-pin-markers`` placed all 9,307 on the SRAM pins inside the partition copies. The check was
  run twice more on the same top, each drawing other windows: ``--seed 2`` gave 12,091 markers of M4.W.3,
  all on such pins, and no other rule; ``--seed 3`` gave 9,258 markers of M4.W.3, all on such pins, and no
  other rule.
- The tool check and the equivalence target: ``make equivalence`` replaces the target named after the
  checker, and the check that the tools are installed is in the make include.

Not run: the TT corner of the clock arrival script, sign-off timing of layout e2, and a flat sign-off of
the whole block in the sign-off command, which reads the partitions through their views.

Report excerpts
---------------

Whole sign-off of the partition (run t04)::

    PASS  slack        54 of 54 items passed, 293 s
    PASS  ir           2 of 2 items passed, 609 s
    PASS  drc          3 of 3 items passed, 713 s
    SIGNOFF PASS pbuf_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Whole sign-off of the top (run t04, with the false paths on ``scan_en`` that were later taken out)::

    PASS  slack        63 of 63 items passed, 490 s
            hold/func/FF 0.008431 ns (at least 0), wr_data[221] to u_write_input.entry[497]$_DFF_P_/D
    PASS  ir           2 of 2 items passed, 1261 s
            drop/VDD 1.5453 % (at most 1.8), 10.8 mV at u_part_4 (94.947, 381.84)
    OPEN  drc          3 of 4 items passed, 4775 s
            fail rule/M4.W.3: 9307 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    FAIL  constrained  25 of 26 items passed, 2624 s
    FAIL  exceptions   2 of 3 items passed, 2622 s
    SIGNOFF FAIL moab_pbuf (not signed off): 26 passed; failed: constrained, exceptions; open: drc

Project scripts on the same run (``make -k signoff-scripts``, ``make scripts-summary``)::

    Flat setup slack, func, scan_shift, mbist at SS and FF  0 ps or more   21.1 ps (mbist SS)      pass
    Flat hold slack, func, scan_shift, mbist at SS and FF   0 ps or more   10.0 ps (func FF)       pass
    Port registers from the arrival target                  within 30 ps   27.3 ps (u_part_1, SS)  pass
    Partition utilization                                   47%            42.0%                   FAIL
    IR drop at 1.25 times peak, each placement and rail     at most 3%     2.44% (VDD u_part_4)    pass
    Top DRC markers of M4.W.3 on the partition's SRAM pins  every marker   9,307 of 9,307          pass
