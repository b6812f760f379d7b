t07: the global-route hold repair replayed, and a hold buffer trim
==================================================================

Run t07 follows the open item of release 1.2 on hold buffers that sit on paths with far more slack than any
check asks for (873 of them in run r3, ``runs/t06_hold_area_power.rst``). It replays the top's global-route
step of run r4 with the hold slack of every endpoint written before and after the step's repair, measures how
far hold slack falls from global route to sign-off by kind of endpoint, and tries a step that takes out the
buffers that no path needs. It is a development run: the trim stays off by default (``HOLD_BUFFER_TRIM``), and
release 1.2 keeps run r4's layout. Every figure is in ps, at the fast corner and in ``func`` unless the line
says otherwise.

The replay
----------

``make hold-repair-replay`` runs the flow's global-route step again from the build's tree-stage database,
with ``scripts/hold_repair_replay.tcl`` as the step's ``PRE_GLOBAL_ROUTE_TCL``. That hook wraps the step's
timing repair and writes every hold endpoint's slack at both corners, with the hold buffers on its worst
path, before the repair and after it. ``scripts/hold_repair_replay.py`` then counts the new buffers by
class. A new buffer counts as not asked for when every endpoint whose worst path runs through it had the
margin (11 ps) or more at both corners before the repair; it takes the class of that endpoint with the least
slack. Only worst paths are read, so a buffer on a second path of an endpoint is not seen (3 of the 2,382
were on no worst path).

It ran in a clone with the scripts of commit 306964a, whose build held copies of r4's synthesis, partition
and tree-stage files. The step's database came out with the same checksum as r4's own ``5_1_grt.odb`` (``70e94d0b...``),
so the replay is run r4's step. Before its repair, 507 endpoints had less than 11 ps at either corner, and
the repair's own log reports 508.

.. list-table:: New hold buffers of r4's global-route repair (``replay.tsv``)
   :header-rows: 1

   * - Class
     - Endpoints below 11 ps before
     - New buffers
     - Not asked for
     - Their endpoints' slack before
   * - read return (from a partition)
     - 1
     - 271
     - 267
     - 11.2 to 47.2
   * - output ports
     - 0
     - 146
     - 146
     - 26.7 to 41.8
   * - register port
     - 0
     - 1
     - 1
     - 15.7
   * - scan and test
     - 247
     - 923
     - 520
     - 11.0 to 38.8
   * - spine
     - 259
     - 1,038
     - 671
     - 11.0 to 40.3
   * - all
     - 507
     - 2,379
     - 1,605
     - 11.0 to 47.2

The step calls one repair for setup and hold, so "before" also precedes its setup repair, which resized
2,718 cells. With ``REPLAY_SPLIT=1`` the replay calls the setup repair and the hold repair apart and writes
the slack between them (that database is no longer r4's). The hold call then found 411 endpoints below
11 ps, inserted 2,338 buffers, and 1,668 of the 2,330 that lie on worst paths reach only endpoints that met
11 ps just before it ran: read return 272 of 272, output ports 146 of 146, spine 725 of 994, scan and test
524 of 917.

The partition's step does the same. ``make hold-repair-replay REPLAY_LEVEL=pbuf_partition``, in a clone with
copies of r4's partition files, gave the same database as r4's partition (``f9ea1fcf...``). Before its
repair 346 endpoints had less than the partition's 10 ps margin at either corner, as the repair's log
reports, and 441 of the 808 buffers that it added reach only endpoints that met 10 ps:

.. list-table:: New hold buffers of r4's partition at global route
   :header-rows: 1

   * - Class
     - Endpoints below 10 ps before
     - New buffers
     - Not asked for
     - Their endpoints' slack before
   * - SRAM inputs
     - 0
     - 130
     - 130
     - 10.2 to 23.3
   * - from input ports
     - 320
     - 601
     - 258
     - 10.1 to 23.5
   * - scan and test
     - 26
     - 77
     - 53
     - 10.0 to 29.4
   * - all
     - 346
     - 808
     - 441
     - 10.0 to 29.4

The partition holds 2,336 hold buffers in all (669 from the tree stage, 808 from global route and 859 from
the repair after detailed routing), so 18,688 in its eight copies against the top's 3,885. Its other two
repairs were not replayed, and no trim was tried on the partition.

The read return shows it plainly. Each of its 117 buffered registers takes its data straight from a
partition pin, with no cell between. Before the repair they had 10.8 to 47.2 ps at the fast corner and
58.8 ps or more at the slow one; after it, with two to four buffers each, 61.7 to 67.8 ps. In the
repair's log the worst slack stays at 7.378 ps (``u_reg_port.request_addr[9]``, ``SE``) from its 9th
pass to its 27th, with no endpoint below zero, while its buffers rise from 983 to 2,382.

Why: by default the router's hold repair keeps slack in hand at endpoints that already meet the hold
margin, as its own documentation of the command says, and it has an option that keeps none there
(``tools/README.rst`` names it). ``make hold-repair-replay REPLAY_PADDING=0`` replays the step with that
option added to every call of the flow's repair (``tools/repair_timing_no_padding.tcl``):

.. list-table::
   :header-rows: 1

   * - Global-route step of r4
     - Endpoints below the margin before
     - New hold buffers
     - On paths that met the margin
     - Worst hold after (repair's log)
   * - top, as laid out
     - 507
     - 2,382
     - 1,605 of 2,379
     - 11.06
   * - top, no padding
     - 507
     - 485
     - 9 of 485
     - 11.03
   * - partition, as laid out
     - 346
     - 808
     - 441 of 808
     - 12.44
   * - partition, no padding
     - 346
     - 308
     - 2 of 308
     - 10.00

Without the padding the repair brings every endpoint to the margin and no further. That was not taken to
a layout here: the scan links, which fall by up to 21.7 ps to sign-off (below), would then sit at 11 ps at
global route and miss hold at sign-off unless they get a margin of their own. The layout's constraints
set hold uncertainty on clocks and clock pins, which would reach every path into those registers, not their
scan inputs alone. The trim below keeps the padding and takes out what no path
needs, with more kept on the scan links.

Fall of hold slack from global route to sign-off
------------------------------------------------

Each endpoint of ``func`` at FF was timed on the global-route database (router's estimate, the layout's
reference registers) and as sign-off reads it (its netlist, parasitics and reference registers), with the
sessions of ``scripts/hold_buffer_classes.tcl`` as in run t06. Over the endpoints within 40 ps at global
route:

.. list-table::
   :header-rows: 1

   * - Layout
     - Endpoints
     - Median fall
     - 99th percentile
     - Largest
     - Largest, not into a scan input
   * - r4
     - 6,849
     - 0.7
     - 9.6
     - 20.6
     - 10.7
   * - t07 e1
     - 7,394
     - 0.6
     - 9.7
     - 21.7
     - 10.7

Every endpoint that lost more than 12 ps is a scan input (``SI``): 49 in r4, of which 48 are launched by the
spine's write-command registers (``u_spine_N.wcmd_*`` and ``east_wcmd_target``), and 45 in e1, 42 of them so.
On the worst of e1 the launch clock passes the write clock gate of ``u_spine_2`` and arrives 34.5 ps before
the capture clock at global route and 48.4 ps before it at sign-off, and the reconvergence credit falls from
26.4 to 21.5 ps. Whether the other links' launch clocks pass a clock gate was not read.

The 11 ps margin of the layout covers the 99th percentile but not this tail. Run r4's worst hold at sign-off,
+6.5 ps, is such a link (``u_spine_2.wcmd_data[129]`` to ``u_spine_1.wcmd_data[222]``, ``SI``), which fell by
19.4 ps from the 25.8 ps that the repair's surplus had left it at global route.

The trim
--------

``flow/moab_pbuf/post_global_route.tcl``, run as the global-route step's ``POST_GLOBAL_ROUTE_TCL`` when
``HOLD_BUFFER_TRIM=1``, ranks the hold buffers by the slack of the worst path through them and, highest
first, takes out each one whose removal leaves every path through it a set slack at both corners, then
times the layout again. It adds no cell. Both trials ran in a clone with copies of r4's synthesis and
partition (the synthesis ran again and gave the same netlist), e1 at commit df92caf and e2 with the trim of
commit 306964a, and were judged by ``signoff run --only slack,electrical,placement``; e2's flat timing is
``make flat-timing`` on that run with r4's partition sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - r4 (release 1.2)
     - e1: 13 ps everywhere
     - e2: 24 ps where the fanout reaches a scan input
   * - hold buffers removed at global route
     - none
     - 1,681
     - 1,297
   * - hold buffers in the layout
     - 3,885
     - 2,204
     - 2,588
   * - sign-off setup, every mode and corner
     - +49.5
     - +51.2
     - +51.2
   * - sign-off hold, every mode and corner
     - +6.5
     - -2.1 (2 endpoints, every mode)
     - +7.5
   * - flow's own hold after routing
     - +7.1
     - -3.1
     - +5.3
   * - top's cell area (um2)
     - 4,699.3
     - 4,564.1
     - 4,596.3
   * - flat timing, every mode at SS and FF
     - +48.3 / +6.5
     - not run
     - +51.3 / +7.5
   * - power at the workload (mW)
     - 588.65
     - not run
     - 588.27
   * - whole sign-off
     - OPEN on drc (tool row)
     - not run
     - drc open on the tool row, record fails on cell area

Trial e2 then had a whole ``signoff run`` (not a release run, no record; 107 minutes with ``-j 10``, r4's
partition sign-off copied in for the levels check). It passed 28 checks. drc is open on the listed 'tool:'
row alone: 8,503 markers of M4.W.3, every one on an SRAM pin inside a partition copy (``make
nested-pin-markers`` on that run). ``record`` fails on the cell area alone, since the committed record holds
r4's 4,699.3 um2. Its power is 588.27 mW against r4's 588.65 mW, the same workload.

Trial e1 kept 13 ps (the margin and 2 ps for the merged net's wire) on every path, and missed hold at
sign-off on two chain links from ``u_spine_2.wcmd_data``, by 2.1 and 1.1 ps: the first held 17.0 ps at
global route and fell by 19.1 ps. Trial e2 keeps 24 ps (the largest fall, 21.7 ps, and 2.3 ps) wherever a
buffer's fanout reaches a scan input, and 13 ps elsewhere. It removes a third of the hold buffers, gives
the block 103.0 um2 less cell area (20,588.4 against 20,691.4 um2), and meets hold at sign-off with 1.0 ps
more than r4.

The partition
-------------

One trial, e4, ran the partition's layout with the same trim (its margin 10 ps, 24 ps kept on scan links),
in a clone with a copy of r4's synthesis. The trim removed 245 of the 1,477 hold buffers present at global
route; the partition's own repair after detailed routing, which works to 16 ps, then inserted 1,091 where
it had inserted 859 in r4, and the layout ends with 2,334 hold buffers against r4's 2,336. A trim at global
route gains nothing there while the routed repair sets the count; the partition was not judged further.

Left open
---------

- The trim is off by default. Turning it on changes the released layout, and needs a whole sign-off from a
  clean checkout with ``--record``, the project's scripts, both release runs and a release record. Trial
  e2's whole sign-off shows no other check in the way, but the view timing check, the clock arrival
  target, IR, scan simulation and the hand-off were not run on it.
- Turning the padding off is the cause's own cure, but it needs a margin for the scan links that the
  layout's constraints can't express; it was replayed at global route only.
- The partition's repairs add 2,336 hold buffers to each copy, and its global-route repair gives 441 of its
  808 to paths that met the margin. A trim there would count eight times, but it needs the partition's own
  fall of slack to sign-off, which was not measured by kind of endpoint.
- On the worst scan link of e1 the fall comes from its launch clock, which passes a clock gate and which the
  global-route estimate reads 65 ps later than extraction, against 51 ps for its capture clock. The layout
  gives those links no margin of their own; in r4 the repair's surplus covered them.

Commands
--------

.. code-block:: sh

   make hold-repair-replay                  # the replay of the build's global-route step (top)
   make hold-repair-replay REPLAY_LEVEL=pbuf_partition
   make hold-repair-replay REPLAY_PADDING=0 # the repair without its padding
   make hold-repair-replay REPLAY_SPLIT=1   # setup and hold repair apart
   make layout-moab_pbuf HOLD_BUFFER_TRIM=1 # a top layout with the trim
