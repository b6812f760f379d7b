p03: the partition from placement to GDS and its first whole sign-off
======================================================================

The partition's netlist after the self-test fan-out fix (7,920 cells) was carried to GDS
(``make layout-pbuf_partition``, 94 s on six threads, repeatable to the byte) and signed off in full
(``signoff run signoff/pbuf_partition.toml``, about 11 minutes). The verdict was SIGNOFF FAIL with 26 checks
passing. The two failures were outside the layout: ``gatesim`` (four self-test fault runs) and ``record``
(no row in ``runs/signoff.csv`` yet).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - placement
     - +45.6 ps
     - 0
     - +0.6 ps (ideal clock)
     - n/a
     - n/a
     - 1,838
     - 10,981 and 3,866 taps
   * - clock tree
     - +53.6 ps (SS)
     - 0
     - +10.6 ps (FF)
     - n/a
     - n/a
     - n/a
     - 938 hold buffers added
   * - global route
     - +32.9 ps
     - 0
     - +10.1 ps
     - 0
     - n/a
     - 2,045
     - 588 hold buffers added
   * - detailed route
     - +59.5 ps
     - 0
     - +18.9 ps
     - n/a
     - 816 at round 0, then 0
     - n/a
     - 556 hold buffers added
   * - sign-off
     - +102.8 ps (SS)
     - 0
     - +12.6 ps (FF)
     - n/a
     - 0
     - 1,952
     - 13,360 and 12 SRAMs

Sign-off figures: utilization 41.8% against 47%, power 68.4 mW (58.9 mW in the SRAMs), IR drop 0.405% on
VDD and 0.347% on VSS against 0.6%, clock latency 245.7 ps, skew 24.3 ps, port-register skew 11.1 ps, clock
pin slew 31.6 ps.

Causes and fixes on the way
---------------------------

- The SRAMs of a column abutted, and the lowest pin of each upper SRAM gave eight M4 spacing markers that the
  router could not clear. The SRAMs now stand 0.096 um apart, and the placed-design check takes gaps up to
  0.1 um.
- An SRAM clock pin loads like about 40 flops. Hung on a leaf of the register tree it made that leaf's slew
  123 ps and clocked its registers 46 ps late. Each SRAM now has its own buffer one level above its nearest
  leaf. The SRAMs clock 45 to 60 ps before the registers at SS, which saved about 1,000 hold buffers.
- Scan shift counts the command inputs from 0 ps where the layout constraints use 30 ps, and the first quick
  run missed hold in ``scan_shift`` by 8.6 to 11 ps. The layout repairs those inputs against 0.
- Route-stage hold repair with an 8 ps margin left 6.7 ps at FF in sign-off. A 16 ps margin leaves 12.6 ps.
- The first whole run failed IR on VSS at 0.78%, inside the link SRAM of bank 1, from too few cuts between
  narrow M5 straps and the M6 straps over the SRAMs. With 0.312 um M5 straps at a 2.5 um pitch over the SRAMs
  a clock buffer at a row end beside an SRAM halo read 0.79%, on 3 um of rail before its first VSS via. The
  core M5 pitch is now 2.5 um as well. The top must take the new LEF, because the north-edge M5 pins moved.

The four failing ``gatesim`` items are the self-test fault runs. Their SRAM models inject the fault only in
the instance that a plusarg names, matched against the instance path, and in a flat netlist the path is one
escaped name, so no fault was injected and ``mbist_fail`` stayed 0. The models now compare the path with
brackets, escapes and underscores folded.

Not run: flat timing across both levels (needs the top), the record with ``--record``.
