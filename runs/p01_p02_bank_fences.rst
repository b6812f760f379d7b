p01 and p02: bank fences in the partition's global placement
=============================================================

p01 placed the partition's first netlist (7,785 cells) with no guidance. The placer pulled all four banks
towards the middle of the outline, where the shared write-data and read-return nets meet. Banks 0 and 1 ended
in channels 1 and 2 and banks 2 and 3 in channels 2 and 3, so channels 0 and 3 stayed empty. Many SRAM-pin
nets then crossed the macros, and some output registers drifted away from their pins.

p02 fences each bank's registers, with the gates near them that no other bank reaches, into the channel that
its SRAM pins face, during global placement only. The fences are removed afterwards, because fenced rows would
be closed to repair and clock buffers (``flow/pbuf_partition/post_global_place.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at global placement
     - WNS after repair
     - Overflow estimate
     - Tightest spot
   * - p01, no fences
     - -46.2 ps
     - -27.0 ps
     - 1,010 tracks on 904 edges
     - 112%
   * - p02, bank fences
     - -24.7 ps
     - +19.6 ps
     - 21 tracks on 21 edges
     - 103%

The one endpoint that still failed at global placement in p02 runs from the self-test engine's expected-data
register to the compare logic of all 12 SRAMs, through five buffer levels (about 500 ps). Each SRAM wrapper now keeps its
own copy of that register and of the compare enable, which took the synthesized worst slack from -60 ps to
+27 ps; placement has not yet been rerun on that netlist.

p02's placement repeated bit for bit over three runs at six threads. Utilization after placement is 40.7%
(10,843 standard cells, 3,863 taps, 12 SRAMs), SLVT 4.9% of cells. Scan chains hold 738, 738, 738 and 739
flops. Not run at this stage: clock tree, routing and sign-off timing.
