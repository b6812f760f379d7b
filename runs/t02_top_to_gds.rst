t02: the top from the new allocator loop to GDS, and its first whole sign-off
==============================================================================

The top RTL with the shortened allocator loop (18,216 cells, 5,723 registers) was synthesized with the
partition's slow view, placed, given its clock trees, routed and streamed with eight copies of the partition's
GDS of run p03. The whole sign-off run failed five checks, and its DRC had finished 20 of 598 windows after
about an hour, when it was stopped.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / cell area
   * - synthesis
     - +12 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 18,216
   * - placement
     - -192.3
     - -1,833
     - +12.4
     - n/a
     - n/a
     - 27,942 / 4,090 um2
   * - clock tree and repair
     - -167.8
     - -2,271
     - +25.0
     - n/a
     - n/a
     - 33,207 / 4,561 um2
   * - global route
     - +9.8
     - 0
     - +23.9
     - 2 edges, 2 tracks of reserve
     - n/a
     - 38,896 / 5,013 um2
   * - final, extracted
     - +7.8
     - 0
     - +10.5
     - n/a
     - 0 (router)
     - 38,896 / 5,013 um2

The misses at placement and after the tree were all scan paths to the far partitions; the allocator loop met
from placement on. They closed at global route. The hold margin of 25 ps, needed because sign-off read the
lanes into the first partition of each row 20 ps worse in the test modes than the flow did, added about 7,000
hold buffers.

Clock: the target L of ``clk`` is 502.3 ps at SS and 311.7 ps at FF, with the top's registers within 26.8 ps
at SS and the port registers within 9 ps of L (``doc/clock_notes.rst``). The tree builder led each partition's
pin by the view's latest register, about 45 ps too much, and a hook now takes seven of the eight pins back to
L less the partition's mean insertion delay (234.1 ps at SS).

Failing checks
--------------

- ir: VDD 3.46% (24.2 mV) and VSS 3.38% against 1.8%, worst at each partition's centre, where the partition's
  68.4 mW enters its M6 straps and is fed by the two nearest M7 straps and the M8/M9 mesh above.
- parasitics: 3,072 of 46,796 nets had no parasitics, exactly the lane bits between abutting partitions,
  which had no wire. A post-route hook now lays a short M4 wire across each shared edge.
- electrical: 156 partition ``pt_in`` pins over their slew limit, worst 0.314 ns against 0.2635 ns, the same
  in every copy. The previous copy's ``pt_out`` driver was sized for the 5 fF of the partition's own
  constraints, not for the abutted load.
- crossings: in ``mbist`` mode the reset entry read ``rst_n`` as reaching about 620 allocator registers as a
  first synchronizer stage; it passes in ``func``.
- record: no row for the top yet.

Passed: slack (63 items, hold in the test modes included), lock, size, structure, design, equiv, rtl,
placement, coverage, grid, corners, bench, power, lvs, macros, gatesim, and routing in a separate run. No
verdict: drc (stopped), clocks (passed on an earlier route), mutants, sdc, constrained, exceptions, levels,
goals (the run was stopped before they reported).
