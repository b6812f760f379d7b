t08: hold repair without padding, in both levels
================================================

Run t08 is the development of release 1.3. Release 1.2 (run r4) holds 22,573 hold buffers, 2,336 in each of
the eight partition copies and 3,885 at the top. Run t07 found that the router's hold repair, by default,
also pads endpoints that already meet its margin. This run reads the partition's hold buffers by class and
cause, turns the padding off in every hold repair of both levels, looks for the cause of the scan links'
fall of hold slack at the top, and sets each hold margin from measured falls. Every figure is in ps, at FF
and in ``func``, unless the line says otherwise. Sign-off figures come from ``signoff run --only
slack,electrical`` with an output folder per trial; the trials' folders are named in the tables.

Hold buffers of the partition in run r4
---------------------------------------

The partition's layout of release 1.2 (run r4) holds 2,336 hold buffers (1,034 ``HB2xp67``, 860 ``HB1xp67``,
223 ``BUFx2``, 205 ``BUFx4`` and 14 ``HB3xp67``). Each was traced to the repair that inserted it, to the class
of the paths it serves, and to the hold slack of its endpoints before that repair ran. Every figure is in ps at
FF unless the line says otherwise. The tables are written by ``scripts/hold_buffer_classes.tcl`` (one timing
session each) and ``scripts/hold_buffer_classes.py`` (the commands ``partition-classes``, ``partition-parts``,
``partition-needed``, ``partition-context`` and ``drift --partition``).

The repair of a buffer is the first stage database that holds it. ``4_cts.odb`` holds 669, ``5_1_grt.odb``
1,477 and ``5_2_route.odb`` and ``6_final.odb`` 2,336, each the set of the stage before and more, so the tree
stage's repair inserted 669, the repair at global route 808 and the routed repair 859. Their hold margins in
r4 are 10, 10 and 16 ps, on top of the constraints' 8 ps uncertainty.

The class of a buffer is that of its worst hold path at sign-off over ``func``, ``scan_shift`` and ``mbist``,
read in OpenSTA on the sign-off netlist and FF parasitics with sign-off's reference registers. The classes go
by the port that starts the path, then by where it ends: lanes (``pt_in``), write commands (``wcmd_*``), read
commands (``rcmd_*``), reset, SRAM inputs, outputs, the partition's own registers, and scan and test (into
``SI`` or ``SE``, or from a scan, test or MBIST port, which comes first). A path that no rule names stops the
session. Three buffers lie on no timed path in any of the three modes, each of which sets ``test_mode`` to a
constant. They take their class from the final layout under the layout's own constraints, where they sit on
``test_mode`` to ``test_mode_q``.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Tree stage
     - Global route
     - Routed
     - Worst, ``func``
     - Worst, ``scan_shift``
     - Worst, ``mbist``
   * - lanes
     - 838
     - 182
     - 334
     - 322
     - +34.4
     - +34.4
     - +34.4
   * - write commands
     - 826
     - 430
     - 252
     - 144
     - +61.8
     - +31.8
     - +61.8
   * - read commands
     - 46
     - 28
     - 14
     - 4
     - +68.3
     - +38.3
     - +68.3
   * - reset
     - 3
     - 2
     - 1
     - 0
     - +71.0
     - +41.0
     - +71.0
   * - SRAM inputs
     - 130
     - 0
     - 130
     - 0
     - +27.2
     - +27.2
     - +27.2
   * - outputs
     - 0
     - 0
     - 0
     - 0
     -
     -
     -
   * - own registers
     - 0
     - 0
     - 0
     - 0
     -
     -
     -
   * - scan and test
     - 493
     - 27
     - 77
     - 389
     - +24.4
     - +24.4
     - +24.4
   * - all
     - 2,336
     - 669
     - 808
     - 859
     - +24.4
     - +24.4
     - +24.4

The worst columns are over the paths through the class's buffers. Of the scan and test buffers, 26 are untimed
in ``func`` and ``mbist`` and 3 in ``scan_shift``. No buffer feeds endpoints of more than one kind. The write
and read commands are worst in ``scan_shift``, whose input budget on ``wcmd_*``, ``rcmd_*`` and ``rst_n`` is
0 ps rather than 30 ps.

Required hold by class
~~~~~~~~~~~~~~~~~~~~~~

The hold that each buffer's worst path needs is split into the constraints' 8 ps, the margin of the repair
that inserted the buffer, the clock skew (nominal capture less launch clock arrival), the clock derate (what
the derates add to that skew after CRPR), the capturing cell's hold check and the input delay (the port's
arrival after the reference register's clock, which counts against the need). The path is the one from the
mode that sets the buffer's class, and for the three ``test_mode`` buffers the one of the layout's own
constraints. Medians over each class's buffers, with the largest in parentheses:

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
     - Uncertainty
     - Margin
     - Skew
     - Clock derate
     - Check
     - Input delay
     - Required
     - Hold buffers on the path, delay
     - Slack
   * - lanes
     - 838
     - 8.0
     - 10.0 (16.0)
     - 6.6 (9.7)
     - 12.8 (13.0)
     - 5.1 (7.9)
     - 0.0 (0.0)
     - 44.4 (53.5)
     - 2, 46.1
     - +44.9
   * - write commands
     - 826
     - 8.0
     - 10.0 (16.0)
     - 6.3 (9.5)
     - 12.8 (13.0)
     - 5.2 (7.0)
     - 0.0 (0.0)
     - 42.8 (51.8)
     - 3, 56.9
     - +40.9
   * - read commands
     - 46
     - 8.0
     - 10.0 (16.0)
     - 6.6 (6.8)
     - 12.8 (12.8)
     - 5.0 (5.3)
     - 0.0 (0.0)
     - 42.3 (48.8)
     - 3, 58.8
     - +40.0
   * - reset
     - 3
     - 8.0
     - 10.0 (10.0)
     - 6.3 (6.3)
     - 12.8 (12.8)
     - 4.2 (4.2)
     - 0.0 (0.0)
     - 41.3 (41.3)
     - 3, 58.8
     - +41.0
   * - SRAM inputs
     - 130
     - 8.0
     - 10.0 (10.0)
     - -13.2 (-11.1)
     - 7.1 (7.2)
     - 50.0 (50.0)
     - 0.0 (0.0)
     - 62.0 (64.0)
     - 1, 11.8
     - +34.1
   * - scan and test
     - 493
     - 8.0
     - 16.0 (16.0)
     - 6.9 (25.8)
     - 5.8 (13.5)
     - 8.1 (9.8)
     - 0.0 (0.9)
     - 43.0 (65.5)
     - 1, 16.6
     - +32.8

The worst path of each class:

.. list-table::
   :header-rows: 1

   * - Class
     - Path (repair, mode)
     - Required (8, margin, skew, derate, check)
     - Hold buffers, delay
     - Slack
   * - lanes
     - ``pt_in[502]`` to ``u_lane.lane_out[502]`` (tree, ``func``)
     - 42.8 (8, 10, 6.6, 12.8, 5.3)
     - 2, 41.5
     - +34.4
   * - write commands
     - ``wcmd_data[27]`` to ``wcmd_data_q[27]`` (tree, ``scan_shift``)
     - 38.2 (8, 10, 3.2, 12.6, 4.3)
     - 2, 43.6
     - +31.8
   * - read commands
     - ``rcmd_bank[0]`` to ``rcmd_bank_q[0]`` (tree, ``scan_shift``)
     - 41.3 (8, 10, 5.3, 12.7, 5.2)
     - 3, 54.4
     - +38.3
   * - reset
     - ``rst_n`` to ``rst_n_q`` (tree, ``scan_shift``)
     - 41.3 (8, 10, 6.3, 12.8, 4.2)
     - 3, 58.8
     - +41.0
   * - SRAM inputs
     - ``g_bank[2].u_bank.write_beats[73]`` to ``u_data0.u_macro/wd_in[9]`` (global route, ``func``)
     - 58.3 (8, 10, -16.8, 7.1, 50.0)
     - 1, 17.4
     - +27.2
   * - scan and test
     - ``g_bank[3].u_bank.read_beat2[9]`` to ``read_beat0[9]/SI`` (routed, ``func``)
     - 44.7 (8, 16, 7.1, 5.6, 8.0)
     - 1, 15.1
     - +24.4

The margin in the required column is the repair's, which the layout carries and sign-off does not. Every
class keeps at least 24.4 ps of sign-off slack on its worst path, more than the largest margin of 16 ps.

Buffers on endpoints that met the margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A buffer counts here when every endpoint of its fanout (traced at sign-off in the three modes and under the
layout's own constraints) had at least the repair's margin just before the repair ran. An endpoint that a mode
does not time counts as met in that mode.

.. list-table::
   :header-rows: 1

   * - Repair (margin)
     - Buffers
     - Met, ``func``
     - Met, ``scan_shift``
     - Met, ``mbist``
     - Met in all three
     - Met, repair's own constraints
   * - tree stage (10)
     - 669
     - 507
     - 83
     - 507
     - 83
     - 81
   * - global route (10)
     - 808
     - 644
     - 442
     - 644
     - 442
     - 441
   * - routed (16)
     - 859
     - 645
     - 564
     - 645
     - 564
     - 564
   * - all
     - 2,336
     - 1,796
     - 1,089
     - 1,796
     - 1,089
     - 1,086

By class the counts met in all three modes are: tree stage 78 of 182 lanes, 0 of 430 write and 0 of 28 read
commands, 0 of 2 reset, 5 of 27 scan; global route 193 of 334 lanes, 63 of 252 write and 2 of 14 read commands,
1 of 1 reset, 130 of 130 SRAM inputs, 53 of 77 scan; routed 141 of 322 lanes, 67 of 144 write and 2 of 4 read
commands, 354 of 389 scan. The tree stage's write commands met 10 ps in ``func`` and ``mbist`` (394 of 430) and
in no case in ``scan_shift``. Every one of the 130 SRAM input buffers of the global-route repair went to
endpoints that met 10 ps in every mode and under the repair's own constraints.

The state just before each repair comes from a replay of r4's step (``4_1_cts``, ``5_1_grt``, ``5_2_route``)
from r4's own input database, with a hook that writes the database and constraints where the repair is called.
The replays inserted 669, 808 and 859 hold buffers, the same counts as r4. Whether they are the same cells in
the same places as r4's was not compared. The routed repair's state is the replay's own detailed routing,
extracted by the router with the kit's rules, not r4's routes. The before sessions use the reference registers
written by each replay.

Fall of hold slack to sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fall of an endpoint is its slack at the earlier stage less its slack at sign-off (``func``), so a positive
figure is a loss. Global route is ``5_1_grt.odb`` with the router's estimate and the reference registers of
``5_1_grt.sdc``. The routed repair's timing is ``5_2_route.odb`` extracted by the router with the reference
registers that the routed repair picked in the replay. The columns under 40 ps take the endpoints with less
than 40 ps at the earlier stage (at the routed repair's timing 331 registers, 258 SRAM inputs, 2,376 scan
endpoints, 2,965 in all):

.. list-table::
   :header-rows: 1

   * - Kind
     - Endpoints (under 40 at global route)
     - Global route, under 40: largest (endpoint), p99
     - Global route, all: largest, p99
     - Routed, under 40: largest (endpoint), p99
     - Routed, all: largest, p99
   * - registers
     - 2,972 (494)
     - 3.1 (``u_lane.lane_out[33]/D``), 0.5
     - 36.4, 21.2
     - 2.1 (``g_bank[1].u_bank.write_beats[43]/D``), -0.6
     - 9.4, 5.7
   * - SRAM inputs
     - 884 (228)
     - 5.3 (``g_bank[3].u_bank.u_data1.u_macro/wd_in[46]``), 4.5
     - 28.9, 28.0
     - 2.9 (``g_bank[3].u_bank.u_data0.u_macro/wd_in[54]``), 2.6
     - 7.9, 6.6
   * - scan
     - 2,980 (2,358)
     - 10.8 (``g_bank[2].u_bank.read_beat2[35]/SI``), 4.9
     - 22.5, 10.4
     - 3.5 (``g_bank[1].u_bank.write_beats[76]/SI``), 2.2
     - 4.1, 3.0
   * - clock gates
     - 16 (0)
     -
     - 24.7, 24.7
     -
     - 3.9, 3.9
   * - outputs
     - 805 (0)
     -
     - 17.2, 10.8
     -
     - -1.7, -2.4
   * - all
     - 7,657 (3,080)
     - 10.8, 4.7
     - 36.4, 21.7
     - 3.5, 2.2
     - 9.4, 5.0

The worst slack is 12.4 at global route, 19.4 after the routed repair and 19.1 at sign-off. The falls at
global route over all endpoints (up to 36.4 ps, on ``g_bank[0].u_bank.write_beats[116]/D``) are on endpoints
with 40 ps or more. Leaving out the 803 endpoints that a buffer of the routed repair feeds in ``func`` does not
change the largest fall under 40 ps (10.8) and raises its p99 from 4.7 to 4.9.

Between global route and the routed repair the slack falls much further. On the replay's extracted database
just before the routed repair, the lanes' endpoints under 40 ps fall by up to 38.4 ps (``u_lane.lane_out[384]``,
p99 31.5), scan by up to 11.1 ps (p99 6.8) and SRAM inputs by up to 3.9 ps, and the worst slack goes from
+12.4 to -9.2. On ``lane_out[384]`` with global route's reference register the slack is +29.2 at global route
and +29.2 on the database before the routed repair with the same estimate, and -1.9 with that database
extracted. The extraction takes 33.7 ps off the data arrival and 9.0 and 8.7 ps off the launch and capture
clock arrivals, and the check grows from -4.1 to +1.9. The other 7.3 ps come from the reference register that the routed repair picks.

The reference register alone was measured on the final layout with sign-off's parasitics. Against global
route's choice, sign-off's lowers no endpoint's slack by more than 1.2 ps. Against the routed repair's choice,
sign-off's gives every lane, command and reset endpoint at least 5.5 ps more and takes up to 6.3 ps from
the outputs.

The copies in context
~~~~~~~~~~~~~~~~~~~~~

The eight copies were timed flat (the top's and the partition's sign-off netlists and FF parasitics, in the
router's timer, with sign-off's reference registers), and each endpoint inside a copy set against the same
endpoint of the partition alone (the OpenSTA session above). The loss is the slack alone less the slack in
context:

.. list-table::
   :header-rows: 1

   * - Copy
     - Under 40 alone: largest loss (endpoint), p99
     - All 6,846 endpoints: largest loss, p99
     - Lane inputs: alone, in context (worst slack)
   * - ``u_part_0``
     - 11.1 (``rret_data[8]/SI``), 10.2
     - 11.6, 10.5
     - +34.4, +24.8
   * - ``u_part_1``
     - 0.3 (``g_bank[3].u_bank.u_data0.u_macro/wd_in[21]``), 0.2
     - 11.6, 8.1
     - +34.4, +93.8
   * - ``u_part_2``
     - 0.3, 0.2
     - 11.6, 8.1
     - +34.4, +104.3
   * - ``u_part_3``
     - 0.3, 0.2
     - 11.6, 8.1
     - +34.4, +82.9
   * - ``u_part_4``
     - 10.9 (``u_lane.lane_out[97]/D``), 10.3
     - 11.6, 10.4
     - +34.4, +24.4
   * - ``u_part_5``
     - 0.3, 0.2
     - 11.6, 8.1
     - +34.4, +100.6
   * - ``u_part_6``
     - 0.3, 0.2
     - 11.6, 8.1
     - +34.4, +88.6
   * - ``u_part_7``
     - 0.3, 0.2
     - 11.6, 8.1
     - +34.4, +93.1

Under 40 ps alone there are 2,833 endpoints in each copy in ``func``. The largest loss over all endpoints,
11.6 ps, is on ``g_bank[1].u_bank.u_free_list.count[3]/D`` in every copy, above 40 ps. The worst slack inside
every copy is +19.1 in context as alone. ``u_part_0`` and ``u_part_4`` take their lanes from the top's ports,
and their lane inputs arrive 12.5 to 12.8 ps after their reference register in context against 0.8 ps alone,
with 11.1 and 11.4 ps less slack at worst. The other six copies take their lanes from the copy before them and
gain 40.9 ps or more. In ``scan_shift`` the endpoints under 40 ps (2,982 in each copy) lose the same.
In ``mbist`` the endpoints under 40 ps lose the same, and the largest loss over all endpoints is 34.6 ps on
``u_refill_arbiter.credit[7]/D``, above 40 ps.

Sessions and what was not measured
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figures
     - Session (timer, database, parasitics, constraints)
   * - Classes, worst slack, required hold, fanout
     - OpenSTA, sign-off netlist, sign-off FF SPEF, each mode's constraints with sign-off's reference registers
   * - Class of the three ``test_mode`` buffers, their fanout
     - the router, sign-off netlist and SPEF, the layout's own constraints
   * - Slack before each repair
     - the router, the replay's database before the repair, placement estimate (tree stage), global-route
       estimate, or extraction with the kit's rules (routed), each mode and the layout's own constraints
   * - Global route and routed repair's timing
     - the router, ``5_1_grt.odb`` with its estimate, ``5_2_route.odb`` extracted, ``func``
   * - In context
     - the router, flat, the top's and the partition's sign-off netlists and FF SPEF, each mode

Not measured: SS and TT, setup, and the slack of sign-off's own reports (the sessions read sign-off's netlist,
parasitics and reference registers, but their slacks were not compared with sign-off's lists here). The alone and in-context
figures come from two timers. The replays' buffers were counted, not matched to r4's.

Commands
~~~~~~~~

The sessions were driven by shell scripts kept beside r4's build, which are not part of the repository.
Each runs ``scripts/hold_buffer_classes.tcl`` in the router or in OpenSTA with the settings named above,
and the tables come from ``scripts/hold_buffer_classes.py partition-classes``, ``partition-parts``,
``partition-needed``, ``partition-context`` and ``drift --partition``. The states before each repair come from
replays of r4's three repair steps from the databases before them.
Padding turned off
------------------

The flow's hook ``flow/common/hold_repair_padding.tcl`` is sourced before every hold repair of both levels:
the tree stage's repair in each level's ``post_cts.tcl``, the global-route step's repair through each level's
``PRE_GLOBAL_ROUTE_TCL``, and the partition's routed repair in its ``post_detail_route.tcl``. Where the
level's ``HOLD_REPAIR_PADDING`` is 0, as both now are, it loads the router's option that keeps nothing in
hand at endpoints which already meet the margin (``tools/README.rst``). Each step's log then says so
(``FLW-0872``). No step was seen to refuse it.

Without padding no buffer goes to a path that only shares cells with a repaired one, so the MBIST paths into
the SRAMs must be timed by the repairs themselves. The layouts' constraints held ``mbist_en`` at 0, so those
paths were not. The partition's constraints after the tree (``tree_constraints.tcl``) and the top's layout
constraints now leave ``mbist_en`` free, which times the MBIST and the traffic paths together. At the top its
own paths are bounded like ``scan_en``'s.

The first layout without padding, trial a, kept every margin and budget of release 1.2. Here and below a
trial's hold buffers are those that its repairs' logs report inserted, and the development layout's are
counted in its databases:

.. list-table:: Hold buffers, trial a against run r4
   :header-rows: 1

   * - Level
     - Tree stage
     - Global route
     - Routed
     - In all
     - Setup, sign-off
     - Hold, sign-off
   * - partition, r4
     - 669
     - 808
     - 859
     - 2,336
     - +106.4
     - +19.1
   * - partition, trial a
     - 581
     - 369
     - 427
     - 1,377
     - +103.7
     - +15.2
   * - top, r4
     - 1,503
     - 2,382
     - none
     - 3,885
     - +49.5
     - +6.5
   * - top, trial a
     - 1,945
     - 284
     - none
     - 2,229
     - +47.6
     - +4.1

The top's tree stage inserted more than in r4 (1,945 against 1,503). Its placement and tree differ from
r4's, and that step was not read by class. Flat timing of trial a met setup (+40.5 at SS) and
hold (+4.0 at FF) in every mode.

The partition
-------------

The partition's figures above and its tables in the first section set three changes:

- The routed repair is the last, so its margin sets the partition's hold at sign-off. From its own timing to
  sign-off no endpoint within 40 ps fell by more than 3.5 ps in r4, and in context the copies lose at most
  0.3 ps at endpoints that the partition times alone. The margin went from 16 to 8 ps. The global-route
  margin stays at 10 ps, since no global-route margin could cover the fall to the routed layout (38.4 ps on a
  lane in r4, 31.1 ps of it in the wire estimate), and the routed repair takes what falls below 8.
- Lanes between abutted copies are budgeted as a pair. ``pt_out`` now holds its data at least 20 ps past the
  reference edge (``set_output_delay -min -20``; 73 ps at FF in trial a without any cell added). Trials c
  and f let ``pt_in`` count on 8 ps of it (``-min 8``), for a capturing copy up to 12 ps behind the launching
  one. The specification's input budget asks for a minimum of 0 ps at most, and sign-off's constraints check
  failed on it, so the development layout keeps ``pt_in`` at 0 ps, and the clock arrival check lets a lane's
  capturing copy trail by up to the 20 ps that ``pt_out`` holds (below). The lanes into ``u_part_0`` and ``u_part_4`` come from the top, which
  repairs them through the views.
- In ``scan_shift`` the spine commands counted from 0 ps, against 30 ps in traffic, and the layout repaired
  them against 0. That set the tree stage's 430 write-command buffers of r4, none of which was needed in
  ``func`` or ``mbist``. The same spine registers launch the commands on the same tree in every mode, and the
  route alone takes 45 ps at FF, so the commands now count from 30 ps in every mode. The top's repair sees
  the partition's hold requirement at those pins through the views, so what this moves into the top shows in
  the top's counts below.

.. list-table:: The partition's trials (sign-off: ``so_part_a``, ``so_part_c``, ``so_part_f``)
   :header-rows: 1

   * - Trial
     - Changes
     - Tree stage
     - Global route
     - Routed
     - In all
     - Setup
     - Hold
   * - a
     - padding off
     - 581
     - 369
     - 427
     - 1,377
     - +103.7
     - +15.2
   * - c
     - a, routed margin 8 ps, lane pair budget (``pt_in`` at 8 ps)
     - 513
     - 319
     - 164
     - 996
     - +112.2
     - +7.2
   * - f
     - c, commands from 30 ps in scan shift
     - 66
     - 136
     - 199
     - 401
     - +122.9
     - +9.8

In trials c and f the routed repair ended at +8.1 and +8.2 ps by its own timing and sign-off read +7.2 and
+9.8 ps. Trial f's ``pt_in`` at 8 ps did not stand (above), and the development layout, with ``pt_in`` at 0 ps,
holds 580 hold buffers a copy, 25% of r4's 2,336 (below).

The scan links' fall at the top
-------------------------------

In run r4 hold slack into scan inputs launched from the spine's gated write-command registers fell by up to
20.6 ps from global route to sign-off, against at most 10.7 ps for every other endpoint within 40 ps (run
t07). The twelve worst links of r4 were timed stage by stage in the router, on ``5_1_grt.odb`` with the
global-route estimate and on sign-off's netlist with sign-off's FF parasitics. The method gives r4's own
figures: the worst link reads 6.54 ps on sign-off's parasitics in the router, against 6.47 ps in sign-off.

The cause has three parts:

- The estimate prices each net on the layers of its global route. With the platform's clock layers (M4 to
  M7) the global router put the tree's trunks on M4 and M5, while detailed routing lays them on M6 and M7.
  A net that ends on a clock gate's clock pin is routed as a register's clock net and took M2 and M4. Over
  r4's clock nets the global routes hold 1.2 to 1.7 times the resistance of the routed wires, and every
  register clock reads 45 to 65 ps late at global route. That costs hold only where the launch branch, past
  the point it shares with the capture branch, holds more of that wire than the capture branch.
- The tree builder left the write gates of ``u_spine_0`` and ``u_spine_2`` at the two ends of one 177 um leaf
  net (``clknet_leaf_9_clk``), 92 and 82 um from its driver, each followed by a gated subtree of 110 to
  140 um. Ten of the fifteen gates have a buffer of their own within 2 um. On the worst links the wire into
  ``u_spine_2``'s gate reads 12.2 ps later at global route than extracted (21.1 against 8.9 ps, at 5,186
  against 2,754 ohm), the gated subtree 4.9 to 11.0 ps, and the gate's slower input slew 2 ps more.
- The estimate's signal capacitance is 1.23 times extraction's over r4's 13,414 signal nets of 20 um and
  more. It is not part of the scan tail, but it shows on long input wires once the clock terms are gone.

Read-gate links, gated on both sides with the gates beside their buffers, fell by 1.5 ps or less, so a gate
alone is not the cause.

Three changes address the three parts: the tree's global routes on M6 and M7 (``set_routing_layers -clock
M6-M7`` before the tree), a buffer beside each clock gate more than 20 um from its net's driver, and the
fast corner's signal capacitance fitted to r4's extraction. Replayed on r4's placement and netlist, with
padding as in r4, they took the largest fall from global route to extraction from 20.6 ps to 9.5 ps and the
99th percentile from 9.4 to 4.9 ps, and left no scan input with a fall over 12 ps (48 in r4). Taken into
whole layouts without padding they removed the tail there too, but each attempt broke another requirement:


.. list-table:: Whole layouts of the top without padding (sign-off: ``so_top_<trial>``)
   :header-rows: 1

   * - Trial
     - Changes, partition views
     - Hold buffers
     - Setup
     - Hold
     - Largest fall within 40 ps (p99)
     - Clock arrival
   * - a
     - none, margin 11 ps; partition a
     - 2,229
     - +47.6
     - +4.1
     - 15.4 (8.0)
     - met; L 548.7 at SS, 338.6 at FF
   * - b
     - a with a routed hold repair at 8 ps
     - 2,258
     - +15.8
     - +5.6
     - not measured
     - not run
   * - c
     - all three; partition c
     - 2,797
     - +4.3
     - +3.2
     - 9.7 (4.6)
     - missed: port registers 38.3 ps from L at SS
   * - e
     - c, the tree evened out after the gate buffers, setup margin 20 ps
     - 2,396
     - +1.0
     - +5.2
     - not measured
     - missed: 32.4 ps at SS
   * - g
     - e without the setup margin, capacitance at the fast corner only; partition f
     - 2,210
     - +43.7
     - -8.6
     - not measured
     - not run
   * - h
     - clock layers and fast-corner capacitance, no gate buffers; partition f
     - 2,562
     - +46.1
     - -1.2
     - not measured
     - not run
   * - j
     - none, margin 11 ps; partition f
     - 3,351
     - +36.6
     - +0.4
     - not measured
     - met; L 524.3 at SS, 325.9 at FF
   * - i
     - none, margin 16 ps, no extra margin at the partitions' pins; partition f
     - 3,970
     - +43.5
     - +3.1
     - 20.9 (12.0)
     - met; L 526.5 at SS, 328.0 at FF

Trial b added a hold repair on extracted wires after routing, as the partition has. It took 29 buffers and
placed one on a path from the register port into the core that setup needed, which lost 32 ps of setup for
1.5 ps of hold. Trial c removed the tail: no endpoint within 40 ps fell by more than 9.7 ps, and the
partitions' pins by 0.3 ps. But the fitted capacitance also took the setup repair's surplus (setup +4.3 ps),
and the gate buffers, added after the tree was balanced, put the gated branches late (skew 48.5 ps over
the port registers at SS, against the 30 ps window). Evening the tree out again after the buffers (trial e)
left 32.4 ps. With the fitted capacitance at the fast corner alone (trials g and h), setup came back, but
the global-route step's design repair then inserted 6,768 buffers against about 3,000 in the other trials,
and inputs of the write data and the scan ports missed hold at sign-off. None of these was taken further.

Trial i keeps the estimate as it was and repairs to 16 ps, the largest fall on trial a. Its own falls are
larger, up to 20.9 ps on a spine register and 19.4 ps on a scan link, and it meets hold at sign-off with
+3.1 ps because those endpoints kept slack beyond the margin. The scan links therefore have no margin of
their own, and the margin does not cover the largest fall of every layout: that stays open. The three parts
of the cause and their measured effect are in this section, and the patch of trial c is not in the flow.

Partition views changed between trials: a used partition a's views, c and e partition c's, and g to j
partition f's. Partition f needs more hold from the top at the spine commands, and the top's tree stage
found 2,729 endpoints to repair in trial j against 1,421 in trial a. The worst of them before the repair
were inputs of the write data (-58.8 ps at ``u_write_input.entry[288]``). They were not counted by class.

Hold margins
------------

.. list-table::
   :header-rows: 1

   * - Margin
     - Value
     - Figure that sets it
   * - partition, tree stage and global route (``HOLD_SLACK_MARGIN``)
     - 10 ps, unchanged
     - none: the routed repair takes what falls below its own margin, and the fall to the routed layout
       (38.4 ps on a lane in r4) is beyond any margin at global route
   * - partition, routed repair (``ROUTED_HOLD_MARGIN``)
     - 8 ps, was 16
     - largest fall within 40 ps from the repair's timing to sign-off 3.5 ps (r4), loss in context 0.3 ps
       (r4, six copies; the two copies that the top feeds lose up to 11.1 ps at inputs that the top repairs)
   * - top, tree stage and global route (``HOLD_SLACK_MARGIN``)
     - 16 ps, was 11
     - largest fall within 40 ps on the first unpadded layout 15.4 ps (trial a); not covered: 20.9 ps (trial
       i) and 20.6 ps on scan links (r4)
   * - top, more at the partitions' ``clk`` pins
     - none, was 3 ps
     - largest fall at a partition pin 10.3 ps (trial a) and 0.3 ps (trial c), under the top's margin

The falls of runs r2, r3 and trial e2 of t05 (run t06) were read with padding and before the views' error at
the partitions' inputs was removed in run t06; they are not used here.

Partition clock pins
--------------------

``scripts/clock_arrival.tcl`` now fails the layout when a copy's ``clk`` pin lies more than 15 ps from its
target, or when a copy that captures a lane is clocked more than 20 ps after the copy that launches it, the
20 ps that the partition's ``pt_out`` holds beyond what its ``pt_in`` counts on. Runs r4 and t07 e2 reached
13.0 ps from a target (``u_part_2``, early) and 11.7 ps between neighbours (``u_part_2`` to ``u_part_3``).
The new case ``tests/cases/clock_arrival_pin_offset`` sees each bound fail. In trial i every pin lies within
9.2 ps of its target in every mode and corner, and no capturing copy trails by more than 3.8 ps. In the
development layout the figures are 12.1 ps (``u_part_2``, early, at SS) and 12.0 ps (``u_part_2`` to
``u_part_3``, at FF). The bound on neighbours still stood at 12 ps, from trials c and f, when the development
layout was first checked, and that layout failed it by under 0.05 ps. The bound was set to the budget's
20 ps afterwards, with the layout unchanged.

Timer gap on the top's outputs
------------------------------

Run t07 noted a gap of about 59 ps between sign-off and the project's sessions on the hold of ``scan_out[33]``
in run r3. Every output's hold budget counts from a reference register. Sign-off's timer takes the early clock
arrival at that register and no pessimism removal; the router's timer took the late arrival and then
removed the pessimism of the clock path that the reference shares with the launching register. On r3 that
read the path 32.8 ps worse on the final layout (46.1 ps spread at the reference less 13.1 ps removed), and
the layout's own reference register, which shares more of the tree with the launch, moved it 25.1 ps the
other way at global route, 5.2 ps of it a real difference of reference. ``scripts/hold_buffer_classes.tcl``
now counts an output's hold as sign-off does: on r3 and on trial c every top output reads within 0.5 ps of
sign-off. Register endpoints still differ between the two timers by up to 15 ps on some input paths, which
was not followed.

The development layout
----------------------

The flow at commit cba8156 was laid out again from its synthesis in ``build/``: the partition as trial f
with ``pt_in`` back at 0 ps, then the top as trial i on that partition's views. Both were recorded with
``signoff run --record --only`` on every check but drc (``runs/signoff.csv``).

.. list-table:: Release 1.2 (run r4) against run t08
   :header-rows: 1

   * - Figure
     - r4
     - t08
   * - partition hold buffers (tree stage, global route, routed)
     - 2,336 (669, 808, 859)
     - 580 (134, 273, 173)
   * - top hold buffers (tree stage, global route)
     - 3,885 (1,503, 2,382)
     - 3,674 (2,830, 844)
   * - block hold buffers (top and eight partitions)
     - 22,573
     - 8,314
   * - partition setup and hold, sign-off
     - +106.4, +19.1
     - +125.9, +8.1
   * - top setup and hold, sign-off
     - +49.5, +6.5
     - +29.5, +8.9
   * - flat timing, setup at SS and hold at FF, every mode
     - +48.3, +6.5
     - +28.5, +7.3
   * - cell area, partition and top (um2)
     - 1,999.0 and 4,699.3
     - 1,876.3 and 4,729.5
   * - block standard-cell area (um2)
     - 20,691.4
     - 19,739.9
   * - placed cells, partition and top
     - 14,073 and 35,151
     - 12,307 and 35,260
   * - cells placed in all (top and eight partitions)
     - 147,735
     - 133,716
   * - power at the workload, partition copy and block (mW)
     - 70.36 and 588.65
     - 70.09 and 587.11
   * - arrival target L at SS and FF
     - 506.2 and 313.6
     - 527.1 and 325.9

The partition's record run passed all 27 checks that it ran (``SIGNOFF PARTIAL``, drc not run). The
top's passed 27 and failed ``levels`` alone, which asks for the partition's whole sign-off and found its
report partial. Power counts the eight copies at 70.09 mW each and the top's own cells at 26.4 mW (25.8 mW in
r4). The arrival target moved by 20.9 ps at SS and 12.3 ps at FF, beyond the 5 ps that release 1.2 held,
because the top's tree came out longer; TT was not measured. The project's scripts on these runs: flat
timing met in every mode at SS and FF, the views lie within 0.7 ps of flat timing at every input, the port
registers within 23.1 ps of L, IR at 1.25 times peak at most 2.41% (VDD, ``u_part_4``), SLVT 4.1% and 0.0%,
utilization 41.5%, and scan shift and capture and the four-state check passed. The nested pin markers need
drc and were not run.

.. code-block:: text

   signoff 1.6d: moab_pbuf (block, asap7)
   PASS  slack        63 of 63 items passed, 289 s
   PASS  power        4 of 4 items passed, 756 s
   PASS  ir           2 of 2 items passed, 2228 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail pbuf_partition: build/signoff/pbuf_partition/report.json says PARTIAL
   figures: ... cell_area_um2=4729.5 ... power_mw=587.11 period_ns=1 setup_slack_ns=0.029455 hold_slack_ns=0.008886
   SIGNOFF FAIL moab_pbuf (not signed off): 27 passed; failed: levels; ... not run: drc

The worst hold slack of the partition at sign-off, +8.1 ps, comes from its routed repair's 8 ps margin.
The top's, +8.9 ps, comes from its 16 ps margin less the fall of that endpoint. The flat timing, clock
arrival and view timing figures are from ``make flat-timing clock-arrival view-timing-check`` on these runs.

Open
----

- The top's hold margin does not cover the largest falls of every layout (20.9 ps in trial i, 20.6 ps on
  scan links in r4). The estimate changes that removed them (trials c and e) broke setup or the clock arrival
  window, and the scan links have no margin of their own.
- The arrival target L moved by more than 5 ps from r4's, an interface change that the release must give
  in the integration and release notes, with the standalone constraints written from it.
- Release 1.3 is not rebuilt: the clean-checkout ``make signoff``, both release runs and ``make handoff`` were
  not run, nor drc on these layouts.
- The global-route step's design repair adds about 3,000 buffers at the top on nets over and into the
  partitions, for sharper edges against their neighbours. Whether a sign-off limit needs them was not read.

Not run
-------

- drc on the development layouts, the nested pin markers and the IR maps.
- The top's tree-stage repair was not read by class; the partition's hold buffers of run t08 were counted,
  not classed.
- SS and TT falls of hold slack, and setup falls other than trial c's.
