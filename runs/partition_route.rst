Partition: clock tree, routing and the macro edges
===================================================

The first global route after the clock tree showed -0.73 ns of hold. The stage had read the port budgets
before the built tree was in place, so the budgets counted from an ideal clock and 689 hold buffers went in
on the port paths for nothing. The stage now sets the tree as built and reads the constraints again before
repair, which gave +0.84 ns setup and +0.10 ns hold at global route with no overflow.

Detailed routing of the 33,620-cell netlist then left 29 TopVia1 faults. A TopMetal1 strap that crossed a
macro edge got two overlapping via stacks, one for the macro and one for the rows beside it. The rows now
stop a full 10 um halo from each macro, and the faults went away.

The plan put bank 1 and the checkpoint store back to back. Abutted, they gave 1,300 Metal2 spacing markers
(M2.b) in the kit's DRC, because both macros draw Metal2 within 0.025 um of those edges. A 1.0 um gap put the
checkpoint store's pins off the 0.42 um tracks and left 17 router faults, so the gap became 0.84 um (two
tracks).

=============================  ========  =======  ==========  ==========
run                            WNS (ns)  hold     overflow    router DRC
=============================  ========  =======  ==========  ==========
budgets before the tree        +0.47     -0.73    0           n/a
budgets on the built tree      +0.84     +0.10    0           n/a
macros abutted                 +0.70     +0.09    0           29
rows at a full halo, 1.0 gap   n/a       n/a      0           17
0.84 um gap                    +0.61     +0.08    0           0
=============================  ========  =======  ==========  ==========

The kit's KLayout DRC run by hand on that GDS flagged only ``metal1_pin_Offgrid`` inside the kit's own SRAM
layout. The NWell spacing between the two macros was found later by the sign-off run (see the first
sign-off record).

.. image:: ppc_part_routed.png
