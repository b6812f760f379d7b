p04: whole sign-off of the partition
====================================

After the SRAM models matched their fault scope against flattened names, the whole sign-off of the
partition was run again with ``--record`` on the layout of p03 (``signoff run signoff/pbuf_partition.toml
--record``, about 6 minutes). It gave SIGNOFF PASS. The report's lines, as printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 17 s
   PASS  grid         7 of 7 items passed, 26 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 29 s
   PASS  macros       11 of 11 items passed, 36 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 46 s
   PASS  crossings    4 of 4 items passed, 53 s
   PASS  parasitics   3 of 3 items passed, 55 s
   PASS  electrical   19 of 19 items passed, 55 s
   PASS  corners      14 of 14 items passed, 57 s
   PASS  slack        54 of 54 items passed, 57 s
   PASS  bench        15 of 15 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 71 s
   PASS  lvs          7 of 7 items passed, 93 s
   PASS  rtl          6 of 6 items passed, 126 s
   PASS  routing      6 of 6 items passed, 152 s
   PASS  exceptions   3 of 3 items passed, 200 s
   PASS  constrained  26 of 26 items passed, 200 s
   PASS  clocks       15 of 15 items passed, 200 s
   PASS  sdc          32 of 32 items passed, 205 s
   PASS  gatesim      24 of 24 items passed, 250 s
   PASS  power        3 of 3 items passed, 250 s
   PASS  drc          3 of 3 items passed, 280 s
   PASS  mutants      2 of 2 items passed, 298 s
   PASS  ir           2 of 2 items passed, 353 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pbuf_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The main figures went into ``runs/signoff.csv``: setup slack +102.8 ps and hold slack +12.6 ps over every
mode and corner, 7,920 synthesized cells, 1,951.6 um2 of cells, 68.4 mW at the workload. The SRAMs' views are
typical only, so paths through them are estimates. Not covered by this run: flat timing with the top, and
the IR drop of the whole block at 1.25 times peak.
