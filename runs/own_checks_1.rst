Own checks after both sign-off runs
===================================

With both levels at SIGNOFF PASS, the project's own checks ran on the same layouts and the sign-off
command's netlists and parasitics. All passed once the current check was mended (below).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - status
   * - check-flat
     - func slow setup +0.427 ns, hold +0.249 ns; fast setup +3.145 ns, hold +0.064 ns; shift slow setup +0.905 ns; 181,085 of 181,154 drivers annotated
     - PASS
   * - check-ir
     - partition 0.090% + top 0.077% = 0.167% against 3%
     - PASS
   * - check-current
     - worst segment 12.4% of its DC limit in the partition, 11.5% at the top
     - PASS
   * - check-floorplan-top
     - ratio 1.5001, channels 39.84 and 37.80 um, band 68.7% after routing, 240 ports on their edges in order, six chains
     - PASS
   * - check-floorplan
     - utilization 56% at the start, halos, 60 um bank channel, four chains
     - PASS
   * - check-scan-top
     - six chains (4836, 4836, 4836, 4840, 4337 and 63 flops), shift and capture
     - PASS
   * - check-scan-part
     - four chains (1209 to 1210 flops), shift and capture
     - PASS
   * - check-reset-part, check-reset-top
     - no control output unknown after reset, RTL and netlists
     - PASS
   * - check-skew-part, check-skew-top
     - clk spread 0.121 ns in a partition, 0.210 ns over the top's registers
     - PASS
   * - check-512
     - no 512x64 view in any netlist, LEF, DEF or GDS
     - PASS
   * - handoff
     - GDS, LEF, Liberty, netlist, SPEF and SDC of both levels gathered
     - PASS

The first current check of the top failed with "no single cut layer between TopMetal1 and TopMetal2". The
script took each layer's position from its last mention in the technology LEF, and the via definitions after
the layers name TopMetal1 again. It now takes the first, the definition.

Flat timing uses the kit's own cell Liberty, which reads about 5% slower than the copy the sign-off command
loads, so its setup figures are the more pessimistic. Across the hierarchy the clock arrives at the south
partitions 0.19 to 0.23 ns before the top's registers (mean against mean at the slow corner), and the
thinnest flat hold margin is +0.064 ns at the fast corner.
