Antenna check with diodes counted per layer
===========================================

The partition's abstract carries no antenna values, so a net of the top that ends on a partition pin can
break the antenna rule in the merged GDS while the router's own check passes. The kit's antenna deck can
miss such a net too, because it credits a diode anywhere on the net, also one that only a higher metal
joins to the gate. The partition places an ``sg13g2_antennanp`` beside each of its input pins, and the top
one beside each cell that drives a partition input and each gate that a partition output drives (each
level's ``antenna_diodes.tcl``). This run checks that they serve.

We ran a copy of the kit's antenna deck, edited at run time outside the repository, in which a diode
counts for a layer's ratio only when it is joined through that layer or those below it. Both GDS files
came from the first release run (``release_1.rst``, commit 0361221). They are equal byte for byte to those of
the second release run, at commit 058bc1e. KLayout 0.30.8 in batch mode, one run
per level, side by side:

========= ======================= ========== ===========
level     GDS                     run time   violations
========= ======================= ========== ===========
ppc_part  ``ppc_part/final.gds``  13 min     0
ppc_top   ``ppc_top/final.gds``   24 min     0
========= ======================= ========== ===========

Both report databases have no items. The top's GDS holds the four partitions, so this covers the nets
that cross a partition edge as well as the partition's own nets.

This is a record, not a step of ``make signoff``. The edited deck was not run on a planted fault, so this
run shows only that the deck found nothing on these layouts.
