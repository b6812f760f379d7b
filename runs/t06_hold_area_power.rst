t06: hold, area and power recovery at the top
==============================================

Run t06 is the development of release 1.2. It reads where the hold buffers of release 1.1 (run r3) sit and
why, removes the views' error at the partition's inputs at its cause, and sets the top's hold margins from
measured figures.

Hold buffers of run r3
----------------------

The top's layout of release 1.1 (run r3) holds 6,613 hold buffers, against 4,746 in release 1.0.1 (run r2).
Every one of them was followed to the paths it serves, the hold that those paths need at FF was split into
its parts, and the fall of hold slack from global route to sign-off was measured on the layouts that still
have both. Every figure is in ps, at FF and in ``func``, unless the line says otherwise. The tables behind this
section are written by ``scripts/hold_buffer_classes.tcl`` and ``scripts/hold_buffer_classes.py``.

The layout's hold repair names its buffers ``hold<N>``, and nothing else in the top has such a name. Every
one is a ``BUFx2_ASAP7_75t_R`` (3,945) or a ``BUFx4_ASAP7_75t_R`` (2,668). The tree stage's database
``4_cts.odb`` holds 3,381 of them, and ``5_1_grt.odb`` and ``6_final.odb`` hold 6,613, which are the same
3,381 and 3,232 from the repair at global route. None was taken out later, so the count equals the 6,613 of
the record of run r3. In run r2 the setup repair at global route took out one of the tree stage's buffers
(``hold11036``), which leaves 4,746 against the 4,747 that its two repairs inserted.

Each buffer takes the class of the worst hold path through it, as the repair itself saw the layout: the
global-route database with the router's estimate of its wires, the layout's own constraints (with the 33 ps
at ``u_part_*/clk``, while the 15 ps margin is the repair's own), its own port reference registers and the
partition's FF view. The classes go by where the path starts and ends:

- lanes: input port ``pt_in`` into ``pt_in`` of ``u_part_0`` and ``u_part_4``, the only copies that the top
  feeds (the other copies take their lanes from the copy before them, with no cell between).
- write and read requests: into a copy's ``wcmd_*`` and ``rcmd_*`` pins.
- read return: out of a copy's ``rret_*`` and ``refill_*`` pins into the top's registers.
- spine: ``clk`` paths between the top's registers and ports.
- register port: ``reg_clk`` paths.
- scan and test: into an ``SI`` or ``SE`` pin, or from or to a scan, test or MBIST port or pin. This rule
  comes first, so that chain 35 counts here and not as register port.
- lanes out: ``pt_out`` of ``u_part_3`` and ``u_part_7`` to the ``pt_out`` ports.
- partition resets: into a copy's ``rst_n``.

A path that no rule names stops the script. 33 buffers reach endpoints of more than one kind (mostly a flop
output that feeds a ``D`` pin and the next flop's ``SI``), and they count with their worst path.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers (tree stage, global route)
     - Run r2
     - Worst, repair's own view
     - Worst, sign-off
   * - lanes
     - 2,042 (1,326, 716)
     - 917
     - +21.4
     - +36.5
   * - write requests
     - 0
     - 0
     -
     -
   * - read requests
     - 0
     - 0
     -
     -
   * - read return
     - 577 (6, 571)
     - 161
     - +74.0
     - +85.2
   * - spine
     - 1,433 (741, 692)
     - 1,953
     - +19.9
     - +8.5
   * - register port
     - 50 (50, 0)
     - 50
     - +16.1
     - +16.7
   * - scan and test
     - 2,215 (1,258, 957)
     - 1,665
     - +15.6
     - +12.7
   * - lanes out
     - 296 (0, 296)
     - 0
     - +75.8
     - +122.2
   * - partition resets
     - 0
     - 0
     -
     -
   * - all
     - 6,613 (3,381, 3,232)
     - 4,746
     -
     -

The worst slack columns are over the paths through the class's buffers. The repair's own view carries the
layout's 33 ps at the partitions' clock pins. Sign-off is the top's sign-off timing as sign-off loads it,
with the partitions through their views, and its slack for every endpoint equals sign-off's own list of run
r3. In ``scan_shift`` no buffer's worst path has less slack than in ``func`` (21 have more, and the mode's
constants cut 6), so that mode sets no class. In the repair's own view every buffer has more slack at SS than
at FF.

Read return and lanes out need a word. Their 873 buffers sit on paths that keep 74 ps or more in the repair's
own view, at either corner, and 85 ps or more at sign-off, so no hold check of the constraints asked for
them. The repair at global route added 571 and 296 of them, and run r2 had 161 and none. What made the repair add
them was not found. On the worst of these paths at sign-off the four hold buffers give 58.4 ps of
its 85.2 ps.

Required hold by class
----------------------

The hold that each class needs at FF is split into the 8 ps of the constraints, the layout's margins (the
15 ps of the repair everywhere, and 25 ps more at captures on ``u_part_*/clk``), the clock skew, the 0.95 and
1.05 derates on the clock paths, the check of the capturing cell and the error of the partition's view. Skew
is the nominal capture clock arrival less the launch clock arrival, read flat, so that it holds the part of
the clock inside a copy. The derate is what the derates add to that skew after CRPR. The view's error is the
slack through the partition's views less the same path read flat, both with sign-off's reference registers.

First the worst path at sign-off through each class's buffers, read in OpenSTA as sign-off reads it and in
the same timer flat (``scripts/flat_design.tcl``):

.. list-table::
   :header-rows: 1

   * - Class
     - Path
     - Sign-off slack
     - Flat slack
     - View error
     - Margins of the layout
     - Skew (inside a copy)
     - Clock derate
     - Check
     - Hold buffers on the path
   * - lanes
     - ``pt_in[633]`` to ``u_part_4/pt_in[121]``
     - +36.5
     - +35.3
     - +1.3
     - 40
     - 18.4 (156.5)
     - 34.4
     - 6.0
     - 1, 18.7 ps
   * - spine
     - ``wr_data[106]`` to ``u_write_input.entry[382]``
     - +8.5
     - +8.5
     - 0.0
     - 15
     - 8.5
     - 33.9
     - 3.1
     - 2, 36.9 ps
   * - scan and test
     - ``scan_in[35]`` to ``u_reg_port.reg_rdata[28]``, ``SI``
     - +12.7
     - +12.7
     - 0.0
     - 15
     - 4.6
     - 3.8
     - 8.9
     - 1, 12.6 ps
   * - read return
     - ``u_part_2/refill_slot[2]`` to ``u_refill_2.out_slot[2]``
     - +85.2
     - +85.3
     - -0.1
     - 15
     - 10.9 (-144.2)
     - 25.1
     - 1.6
     - 4, 58.4 ps
   * - register port
     - ``reg_wdata[27]`` to ``u_reg_port.request_wdata[27]``
     - +16.7
     - +16.7
     - 0.0
     - 15
     - 3.3
     - 3.7
     - 4.8
     - 1, 11.8 ps
   * - lanes out
     - ``u_part_7/pt_out[361]`` to ``pt_out[873]``
     - +122.2
     - +122.4
     - -0.2
     - 15
     - -8.0 (-141.1)
     - 0.4
     - 0.0
     - 3, 39.6 ps

The flat hold requirement of a path, counted from its launching clock edge, is the sum of 8 ps, the skew, the
derate and the check. On the lane above that is 66.8 ps, of which the 63.1 ps of wire and cells inside the
copy already give most. The inside part of the skew is the clock inside the copy, the 148 ps of the 343.8 ps
arrival target, derated. It is negative where the copy launches.

Then the same parts over every buffer's worst path, read flat in the router's timer, whose clock arrivals,
CRPR and checks match sign-off's timer within 0.15 ps on the paths above (medians, with the largest part of
each path counted):

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Skew
     - Clock derate
     - Check
     - View error (worst)
     - Largest part
   * - scan and test
     - 2,215
     - 12.7
     - 12.7
     - 8.2
     - 0.0 (+2.4)
     - margin 1,107, derate 884, skew 224
   * - lanes
     - 2,042
     - 23.1
     - 34.7
     - 5.0
     - +2.8 (+7.6)
     - margins (15 and 25) on all
   * - spine
     - 1,433
     - 9.6
     - 33.9
     - 2.4
     - 0.0 (+0.1)
     - derate 965, margin 429, skew 39
   * - read return
     - 577
     - 10.3
     - 24.4
     - 4.4
     - -0.1 (+0.6)
     - derate 572, margin 5
   * - register port
     - 50
     - 2.5
     - 3.7
     - 3.5
     - 0.0 (0.0)
     - margin on all

Lanes out are left out here, because the router reads a hold check at an output port from the late arrival
at the reference register, where sign-off takes the early one, 26 ps apart on that path.

For the three classes with the most buffers the largest parts are the layout's own margins and the derate on
the clock paths:

- Lanes: the 40 ps of margins, then 34.7 ps of derate and 23 ps of skew. Sign-off gives no CRPR credit
  between a port's reference register and the capturing register, so both clock paths are derated over their
  whole length, about 5% of 690 ps. The view's error is 2.8 ps (7.6 ps at worst, 153 lanes over 5 ps, all
  optimistic), as in run t05's record (section Lanes at the top's sign-off).
- Scan and test: the 15 ps repair margin on half the paths, and the derate (12.7 ps after CRPR) or the skew
  on the others. These are shift paths between the top's flops on different branches of the tree.
- Spine: the derate, 33.9 ps, on 965 of the 1,433 paths. 908 of the class's paths start at a request port
  (821 at ``wr_data``) and so get no CRPR credit either. The worst hold of the top, +8.5 ps, is
  such a path.

The 8 ps of the constraints and the views' error are the smallest parts everywhere. Away from the lanes the
view's error stays within -2.3 and +2.4 ps at every partition pin. The lanes from one copy into the next,
which pass no cell of the top, read up to 5.5 ps optimistic.

Hold slack from global route to sign-off
----------------------------------------

For every hold endpoint of ``func`` at FF (11,451 registers and 1,393 output ports of the top, 6,544 partition
pins) two slacks were compared:

- Global route: the layout's ``5_1_grt.odb``, after its repair, with the router's global-route estimate and
  the flow's layer values, in the router's timer. Constraints are ``func.sdc`` of the layout's own tree,
  without the repair margin or the 33 ps at the partitions' clock pins, with the port reference registers
  that the layout itself used (its ``5_1_grt.sdc``), the FF libraries as the flow reads them and the FF view
  of the partition that the layout read.
- Sign-off: the final netlist with sign-off's FF parasitics, read as sign-off reads it, in sign-off's timer
  and with its reference registers. Where no sign-off exists, the flow's own extraction (``6_final.spef``)
  stands in, with the reference register that sign-off's constraints pick in the same timer.

The decrease is the first less the second. "Top" below is the top's registers and output ports together.
Three layouts were read:

- r3, the layout of release 1.1, with its sign-off run.
- r2, the layout of release 1.0.1, with its sign-off run.
- e2, trial e2 of run t05 (``build2``), which has no sign-off run, so its sign-off side is the flow's
  extraction. At the top's endpoints near the target that extraction reads up to 6.5 ps more slack than
  sign-off's own on r3 and 5.6 ps on r2 (2.8 and 3.2 ps at the 99th percentile), so e2's decreases may be
  that much short. Its layout log names the partition views of the main build folder of that time, whose
  timing arcs equal r3's and differ only in the clock tree path tables.

Trial e1 of run t05 (``build``) was left out. That folder was laid out again while this record was made, so its global-route
database no longer belongs to its sign-off run.

.. list-table::
   :header-rows: 1

   * - Layout
     - Endpoints
     - Below 40 ps at global route
     - Worst decrease
     - 99th percentile
     - Worst slack, global route to sign-off
   * - r3
     - top
     - 6,413
     - 14.4
     - 7.9
     - +15.1 to +8.5 (-6.6)
   * - r3
     - partition pins
     - 0
     -
     -
     - +46.2 to +33.1 (-13.0)
   * - r2
     - top
     - 6,366
     - 14.3
     - 7.4
     - +14.5 to +8.4 (-6.1)
   * - r2
     - partition pins
     - 0
     -
     -
     - +46.1 to +32.9 (-13.2)
   * - e2
     - top
     - 6,560
     - 17.9
     - 10.5
     - +14.8 to +4.6 (-10.2)
   * - e2
     - partition pins
     - 0
     -
     -
     - +45.8 to +37.3 (-8.5)

The 99th percentile is the nearest rank over the endpoints below 40 ps. The worst decreases of the top are on
the write input's flops fed by ``wr_data`` (r3 ``u_write_input.entry[261]``, r2 ``entry[463]``) and, on e2,
on a shift path (``u_bank_state.g_bank[25].g_present.idle``, ``SI``). No output port is among them, because
sign-off reads the output ports 3 to 33 ps better than the router does on the same final layout.

No partition pin is below 40 ps at global route, because the repair held them 25 ps higher than the rest.
Below 65 ps, the same distance from the repair's target, the partition pins give:

.. list-table::
   :header-rows: 1

   * - Layout
     - Pins below 65 ps
     - Worst decrease
     - 99th percentile
     - Lanes alone, worst and 99th percentile
   * - r3
     - 1,013
     - 22.1 (``u_part_0/scan_in[2]``)
     - 11.2
     - 11.9, 11.1
   * - r2
     - 1,021
     - 19.1 (``u_part_0/scan_in[1]``)
     - 13.2
     - 15.2, 13.2
   * - e2
     - 960
     - 13.1
     - 9.9
     - 10.5, 9.8

The decrease of the top's registers is split in three by timing each layout twice more. The layout's own
reference register reads the input port paths 0.4 to 5.2 ps worse at global route than sign-off's does on r3
(up to 2.1 ps on r2), which makes their decrease smaller by as much. With sign-off's reference register on
both sides, the wires alone (global-route estimate against the final parasitics, both in the router's timer)
give a worst decrease of 19.6 ps on r3 (99th percentile 12.1), 16.4 ps on r2 and 18.0 ps on e2. On the final layouts the router's
timer never reads a register or partition pin more than 0.24 ps better than sign-off's timer. It reads some
worse, by up to 13 ps on the data paths into the read return registers and 33 ps at the output ports, so
the timer adds nothing to the decrease either.

For the margins this means:

- At the top's own captures, the 15 ps in hand at global route covered the worst decrease on r3 and r2 with
  0.6 and 0.7 ps to spare, and the worst slack fell by 6 to 7 ps from the 15 ps that the repair left. On e2
  the decrease was 17.9 ps, and on the wires alone it reaches 19.6 ps on r3.
- At the lanes, the 40 ps in hand met a decrease of 11 to 15 ps and a view error of 7.6 ps at worst, and
  the lanes keep 34.8 ps or more when read flat.

Limits of this reading
----------------------

- The decomposition is at FF in ``func`` only. ``scan_shift`` was checked for the worst slack through every
  buffer and SS for the repair's own view. ``mbist`` and TT were not read.
- The classes come from the repair's own view at FF. At SS 11 buffers would change class (scan and test to
  spine), which changes no count by more than 11.
- The per-buffer medians come from the router's timer. The representative paths are from sign-off's timer
  read flat, and only one path per class was read so.
- No layout without the 873 read return and lanes out buffers was built.
- Drift was measured on r3, r2 and t05's e2 only, and e2 has no sign-off run. t05's e1 was left out
  (above), and this run's trials were not measured.
- The project's OpenSTA sessions give sign-off's slack at every endpoint of r3 and r2 when they take sign-off's
  reference registers. Left to pick its own, stand-alone OpenSTA takes another register on r3 than sign-off
  did, 0.46 ps apart on the port paths, so e2's sign-off side may be off by that much.
- Why the router's repair put hold buffers on paths that meet hold by 74 ps was not looked into beyond the
  static timing above.
- The derate parts take the SRAM derates off with the others. No path here runs through an SRAM of the top,
  which has none.

The partition's input buffers
-----------------------------

In run r3 the flow's input buffers sat where global placement left them, near the registers they feed. The
lanes' buffers were 61 um from their pins on average and 91 um at most, and the views gave ``pt_in`` a pin
capacitance of up to 19.7 fF, ``rcmd_bank`` 9.7 fF and ``scan_in`` 8.9 fF. The top read that wire as a
lumped load driven by an ideal ramp.

The partition's post-global-placement hook now moves each input's buffer to its pin, legalizes, and fixes
it there, kept from resizing. ``mbist_en`` drives its first register with no buffer, and that register
takes the buffer's place. No cell is added. Moving the lane registers to the pins was not chosen, since
with nothing between pin and register the partition's own hold repair would buffer all 512 lanes in each
copy.

.. list-table::
   :header-rows: 1

   * - Partition
     - r3
     - t06
   * - Input buffer from its pin, lanes, mean / worst (um)
     - 61.2 / 91.3
     - 1.4 / 2.5
   * - Input pin capacitance in the SS view, lanes / others (fF)
     - 1.1 to 19.7 / 0.5 to 9.7
     - 0.6 to 0.9 / 0.6 to 1.4
   * - ``pt_out`` load in the constraints (fF)
     - 25
     - 9
   * - Hold buffers
     - 2,497
     - 2,336
   * - Cells as placed
     - 14,385
     - 14,073
   * - Cell area (um2)
     - 2,001.8
     - 1,999.0
   * - Power at the workload (mW)
     - 70.95 (70.35 restated)
     - 70.36
   * - Sign-off setup / hold (ps)
     - +87.7 / +15.3
     - +106.4 / +19.1
   * - Mean register clock arrival, SS / TT / FF (ps)
     - 258.2 / 186.8 / 146.2
     - 206.6 / 152.3 / 121.6

Ten of the 821 inputs got a hold buffer in front of their fixed buffer, placed within 2.5 um of the pin.
``pt_out`` is now loaded as the pin that it drives. Inside a row it meets the next copy's ``pt_in``, under
1 fF in the new views, across a 0.15 fF stub. The last copy of each row drives the block's ``pt_out`` port
through up to 3.7 fF of the top's wire (run r3) and the 5 fF that the block's constraints put on its
outputs, which gives the 9 fF. The 25 fF of release 1.1 had counted the next copy's input wire, which is
now the partition's own.

The partition's tree came out one level shorter (path depth 5 to 6 against 6 to 7, with 171 leaf buffers
against 167), so its mean register arrival fell by 52 ps at SS. The top's tree step gives each partition
pin one delay buffer to keep the flops at the arrival target, and the arrival target itself moved (section
Clock arrival target below).

The partition's whole sign-off on this layout passed every check but ``record``, whose wire length
(327,943 um) lies 2.5% above release 1.1's row. The rows are renewed by the clean rebuild of release 1.2.

Views against flat timing
-------------------------

``make view-timing-check`` times every input pin of the eight copies through the views, as the top's
sign-off reads them, and flat, both with sign-off's port reference, in every mode at SS and FF. Largest
difference of each class over the eight copies, view less flat, in ``func`` (``scan_shift`` and ``mbist``
give the same):

.. list-table::
   :header-rows: 1

   * - Class
     - r3 hold SS / FF (ps)
     - t06 hold SS / FF (ps)
     - t06 setup SS / FF (ps)
   * - lanes
     - +10.9 / +7.6
     - +0.6 / +0.7
     - +0.2 / +0.1
   * - write broadcast
     - +0.7 / +0.5
     - -0.1 / +0.0
     - +0.1 / +0.1
   * - read requests
     - +2.2 / +2.1
     - -0.1 / +0.0
     - +0.1 / +0.0
   * - reset and control
     - +0.1 / +0.1
     - -0.1 / +0.0
     - +0.0 / +0.0
   * - scan and test
     - +2.5 / +2.4
     - -0.1 / +0.0
     - +0.1 / +0.0

On r3 the check fails on the lanes in all eight copies, the six copies fed from a neighbour included
(+10.0 ps at SS there). On t06 no pin of any copy lies more than 0.7 ps apart. ``mbist_en``, ``scan_en``
and ``test_mode`` are held by case analysis in ``func`` and untimed in both sessions, and ``clk`` is
compared by the clock arrival script instead.

Margins
-------

The top repaired hold with 15 ps in hand everywhere and 25 ps more at the partitions' ``clk`` pins. Each
is now set from a measured figure, the worst over the layouts measured above (r2, r3 and trial e2 of run
t05):

- The general margin is the drift from global route to sign-off. The worst hold slack fell 6.6 ps in r3,
  6.1 ps in r2 and 10.2 ps in t05's e2, and 99% of the top's endpoints within 40 ps lost at most 7.9, 7.4
  and 10.5 ps. The repair keeps 11 ps.
- At the partitions' pins, the views' residual against flat timing is 0.7 ps at the worst of the eight
  copies (below). Those pins drift further than the top's own captures, 13.2 ps at the 99th percentile in
  r2 (11.2 ps in r3, 9.9 ps in e2), 2.2 ps beyond the general margin. The larger of the two sets their
  extra hold uncertainty at 3 ps.

Trial f2 of this run had first taken 8 ps and 1 ps from r2 and r3 alone. The figures of t05's e2 raised the
general margin to 11 ps before the clean rebuild, whose layout is therefore a third one (r4).

.. list-table::
   :header-rows: 1

   * - Layout
     - Margins, general / extra at partitions (ps)
     - Hold buffers
     - Sign-off setup / hold (ps)
     - Flat setup / hold (ps)
     - Worst partition input hold, FF (ps)
   * - r3
     - 15 / 25
     - 6,613
     - +32.2 / +8.5
     - +21.1 / +8.4
     - +33.1
   * - t06 f1
     - 10 / 3
     - 3,829
     - +38.4 / +7.8
     - +35.1 / +7.8
     - +23.9
   * - t06 f2
     - 8 / 1
     - 3,811
     - +37.0 / +8.2
     - +35.9 / +8.2
     - +23.8
   * - r4 (release)
     - 11 / 3
     - 3,885
     - +49.5 / +6.5
     - +48.3 / +6.5
     - +25.0

Sign-off figures of f1 and f2 come from ``signoff run --only slack,electrical``, both passing, and r4's
from the clean rebuild's whole sign-off, and the flat
figures from ``make flat-timing`` with the corrected reference register (r3's flat hold reads +8.4 ps with
it, +11.1 ps without). The margins cost few buffers now: going from f1 to f2 saved 18. The rest of the
saving against r3 comes from the margins of release 1.1 and from the shorter clock paths (next section).
Every port register of f2 lies within 18.4 ps of the arrival target (limit 30 ps), and its partition pins
within 13.2 ps of their targets.

Clock arrival target
--------------------

The arrival target L follows the top's tree. With the partition's insertion 52 ps shorter, the top no
longer leads the partition pins by the longer tree, and L fell from 555.4 ps at SS in run r3 to 507.2 ps
in f2 (the clock arrival script, over the top's registers). This is an interface change: release 1.2's
integration notes and standalone constraints give L at each corner from the clean rebuild.

Not run
-------

- The development layouts were judged with ``--only`` runs of slack and electrical and with the project's
  scripts. Their record rows were not written with ``--record --only``: the clean rebuild of release 1.2
  writes every row, as in release 1.1, and the development layouts' figures stand above.
- The partition's wider checks (drc, lvs, gatesim, mutants) ran on the partition's layout of this run; the
  top's ran only in the clean rebuild.
