=========================
Moab-PBUF release notes
=========================

Release 1.0.1
=============

Release 1.0.1 repairs the top's rows of the sign-off record. Release 1.0 kept
the top's figures of run t04's whole sign-off in ``runs/signoff.csv``, and run
t04 had timed ``scan_shift`` with false paths on ``scan_en`` that commit
a2ed8d4 took out before the release. A whole sign-off of the released design
times 58,183 endpoints with 11 exceptions covering 1,786, against the recorded
63,925, 13 and 13,270, so a clean rebuild of 7c5c9d9 failed ``record`` at the
top, and ``make signoff`` did not reach the project's scripts.

The design, constraints and layout are those of release 1.0. The top's rows
now come from the whole sign-off with ``--record`` of a clean rebuild of
7c5c9d9 (``runs/r2_release.rst``), and the release commit is the one that
adds this section. A record row is written only by a ``--record`` run on the
same constraints and layout as the commit that holds it.

Rebuilding a release
--------------------

Each release is rebuilt from a fresh clone at its commit, with the locked
limits in place for the sign-off command's ``lock`` check:

.. code-block:: sh

   git checkout COMMIT
   make signoff SIGNOFF_FLAGS="-j 6"
   make handoff

Run one whole sign-off of the top at a time, since each takes about 16 GB.

Release 1.0
===========

Release 1.0 is the first hand-off of Moab-PBUF to chip integration: the
frozen RTL of both levels, their constraints by mode, and the flows that take
them to GDS, with the views that ``make handoff`` builds from the routed
databases. Its figures come from run t04, and the clean rebuild of commit
a2ed8d4 gave them again (``runs/r1_release.rst``). The release commit is
01cce77, which changes only a failing case of the project's checks.

Contents
--------

- RTL of ``pbuf_partition`` (four banks of two 256x64 and one 128x64 SRAM) and
  of the top ``moab_pbuf`` (write input, bank-state allocator, read scheduler,
  spine, read return, register port and test control), with its testbench.
- Constraints for ``func``, ``scan_shift`` and ``mbist`` at both levels.
- Floorplan, power grid, scan, clock tree and repair scripts for both levels.
- The partition, hardened once and placed eight times in the top, and the top,
  both routed to GDS.

Status
------

- ``pbuf_partition``: SIGNOFF PASS, also under ``signoff run --release``.
- ``moab_pbuf``: SIGNOFF OPEN. Every check passes but drc, where rule M4.W.3
  marks the via enclosures on the SRAM power pins inside the partition copies.
  The sign-off command draws a black box's pins only for macros that the top
  itself places. The item is listed with a 'tool:' reason, and
  ``make nested-pin-markers`` places every marker on such a pin. Under
  ``signoff run --release`` the top gives SIGNOFF FAIL on drc alone, since the
  release bars accept no open item. The block is therefore not signed off, and
  the release goes ahead from this database.
- Partition utilization is 42.0% against the target of 47%, and is listed as
  open with its cause.
- The top's ``scan_shift`` sign-off mode holds ``scan_en`` at 1, because the
  enable's crossing into the ``reg_clk`` chain cannot be bounded within the
  limits' 1.0 ns cap on ``set_max_delay``. The partition's mode times it free.

Timing, clocks, IR drop, SLVT, channels and size are met, with the figures in
the README and in the integration notes.

Hand-off views
--------------

``make handoff``, after ``make signoff``, builds one folder for each level in
``build/handoff``, with a SHA-256 list of its files:

- ``moab_pbuf``: the GDS merged with the eight partition copies, the LEF
  abstract with the M8 and M9 supply pins, Liberty models at SS, TT and FF, the
  final netlist, SPEF at each corner, a standalone SDC for each mode and corner,
  and the bump map.
- ``pbuf_partition``: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF
  at each corner and the SDC by mode and corner.

The top's timing model is held to flat timing of the same port paths at SS and
FF within 35 ps (``make timing-model-check``). The bump map table, the bump
picture and the IR maps are kept in ``doc/`` with the scripts that draw them.
