Top: placement and routing on the partition views
=================================================

The top was first placed on a placeholder abstract of the planned partition size. With the real views the
partition is 1,511.52 x 865.62 um, and the floorplan script sized the band from the top's own cells (19,134
at synthesis, about 4,400 flops, most of them in the record skid buffers, the FIFO's partition tags and the
counters). The die came out at 3,158.40 x 2,105.46 um (1.500:1) with a 288.86 um band, channels of 39.84 um
between the partition columns and 37.80 um between the rows.

Two runs failed at scan: the clock-gate cell has no scan twin, and the stitcher traced the registers behind a
clock gate to no clock port. The swap now leaves the gate alone and the stitcher follows a register's clock
through it.

The first routed run (A) met timing, but the router's wires ran on Metal1 to Metal5 deep inside the
partitions' outlines, which the partitions use themselves. Run B adds routing fences over each partition on
Metal1 to Metal5, with a 2 um Metal4 strip left open along each partition's north edge for its pins, so the
top crosses the partitions on TopMetal1 only.

=====  ===========================  =========  ==========  ========================  =======
run    stage                        setup      hold        overflow (tracks/edges)   DRC
=====  ===========================  =========  ==========  ========================  =======
A      final, no fences             +0.727     +0.110      332 / 327, all edges free  0
B      global route, before repair  +0.45      -0.43       191 / 165                 n/a
B      final, with fences           +0.515     +0.105      492 / 470, all edges free  0
=====  ===========================  =========  ==========  ========================  =======

The setup and hold of the final rows come from the sign-off command's slack check
(``--only slack,electrical,clocks``). The top's registers see the clock at 1.85 ns on average, the partition
clock pins at 0.66 ns (north) and 0.50 ns (south) plus about 1.2 ns inside each partition, so the south
partitions sit about 0.15 ns early. 685 diodes guard the partition boundary, and the router's antenna check
was clean after repair.

Not run here: the whole sign-off run of the top (DRC, LVS, IR and the rest). The GDS merge reads the SRAM
layouts twice, once from the kit and once inside the partition GDS, which leaves 267 identical duplicate
cells renamed in the merged file.

.. image:: ppc_top_routed.png
