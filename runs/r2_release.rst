r2: clean rebuild and release 1.0.1
===================================

Release 1.0 held the top's sign-off figures of run t04 in ``runs/signoff.csv``. Run t04 timed
``scan_shift`` with false paths on ``scan_en``, which commit a2ed8d4 then took out, so those rows did not
describe the released constraints. Run r2 rebuilt commit 7c5c9d9 from a fresh checkout with an empty
``HOME``, by ``make signoff SIGNOFF_FLAGS="--record -j 6"``, and wrote the top's rows from its own whole
sign-off. The design, constraints and layout are those of release 1.0.

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition: synthesis, equivalence, layout to GDS, views, whole sign-off with ``--record``
     - SIGNOFF PASS, 28 checks passed; its 17 figures equal the rows already recorded
   * - top: synthesis, equivalence, layout to GDS, whole sign-off with ``--record``
     - SIGNOFF OPEN, 28 checks passed; drc open on rule M4.W.3 with 9,307 markers (the 'tool:' row);
       18 figures written
   * - project scripts (flat timing, clock arrival, SLVT, floorplan, IR, nested pin markers, scan shift of
       both final netlists, four-state check)
     - every figure as in run t04; the summary fails only on partition utilization (42.0% against 47%),
       the listed miss

The top's rows that changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run t04)
     - Release 1.0.1 (run r2)
   * - ``timed_endpoints``
     - 63,925
     - 58,183
   * - ``exceptions``
     - 13
     - 11
   * - ``excepted_endpoints``
     - 13,270
     - 1,786

With the old rows, a whole sign-off of 7c5c9d9 without ``--record`` fails ``record`` on these three
figures, and ``make signoff`` stops before the project's scripts. Every other figure of both levels came
out as recorded: setup +36.7 ps and hold +8.4 ps at the top, cell area 4,802.8 um2, power 597 mW.

The top's drc line, as printed::

   OPEN  drc          3 of 4 items passed, 7855 s
           fail rule/M4.W.3: 9307 of 'M4 vertical width may not be an even integer multiple of its
           minimum width' at (48.56, 362.66) in moab_pbuf, ... [open: tool: ...]
           note: the deck ran on 598 of the die's 2990 windows; --seed draws others

The sign-off command (version 1.6d) still draws a black box's pins only where the top places the macro, so
the 'tool:' row was tried again and stays.

What was not run
----------------

The release runs (``signoff run --release``) and ``make handoff`` were not repeated for 1.0.1, since the
design, layout and views are those of release 1.0 (``r1_release``). The top's drc took 7,855 s here, because
a second layout and sign-off ran on the machine beside it.
