Partition number in the record, and the top's routing layers
=============================================================

The partition number of each pulse FIFO entry used to sit in 1,024 flops with a
512-way read mux beside the FIFO macros (DR-17). The partition now leaves record
bits 39:38 at 0, the start field keeps 14 bits (mod 16384), and the top's write
stage fills the two bits with the skid FIFO's index, so the number travels in
the FIFO word. The posterior's confidence table also lost the entries for gaps
of 27 and more, which the bound in the specification ("Confidence table") makes
unreachable, and keeps only five bits of Z and s(c). The coverage exclusions
for those entries are gone from both sign-off configurations.

Before and after
----------------

Synthesis and floorplan figures of the RTL before the change (the clean
rebuild of commit 86a5dc3) and after it (commit 61e1f8e and later, same flow):

=========================================== ===================== =====================
figure                                      before                after
=========================================== ===================== =====================
partition cells at synthesis                33,691                33,393
partition flops                             4,839                 4,792
partition outline                           1,512.96 x 865.62 um  1,506.72 x 861.84 um
top cells at synthesis                      19,133                13,364
top flops                                   4,412                 3,340
top cell area, flops as scan flops          412,301 um2           304,117 um2
band height                                 288.86 um             254.84 um
band rows filled after the scan swap        62.2%                 56.2%
die                                         3,158.40 x 2,105.46   3,096.00 x 2,063.88
die area                                    6,649,884 um2         6,389,772 um2
=========================================== ===================== =====================

With fewer cells the band is no longer set by its cells but by the 1.5 : 1
outline around the array ("Top and die" in the specification), so the band
rows are less full than before.

Pulse pins
----------

The first top run on the new netlist stopped in the pin stage::

    [WARNING PPL-0110] Constraint has 69 pins, but only 58 available slots.
    [ERROR PPL-0111] 1 constraint(s) does not have available slots for the pins.

The pulse pins must sit on the east edge between the band's bottom and the
FIFO macros, which is now 138 um. At 2.4 um apart (six Metal3 tracks) only
58 fit. We set the side pins to four tracks (1.68 um minimum, placed at
1.92 um), which gives room for all 69.

Router faults on Metal1
-----------------------

The top then routed with 31 faults that the detailed router did not clear
over its last passes::

    [INFO DRT-0199]   Number of violations = 30.
    [INFO DRT-0199]   Number of violations = 31.
    route: the router's checker left markers, listed in build/ppc_top/final_drc.rpt

29 of them were Metal1 spacing faults between signal nets, or between a signal
and a rail, in the band (y = 1,808 to 1,981 um, x from 114 to 2,500 um). Every
one we looked at lies where an ``sg13g2_inv_1`` abuts an ``sg13g2_a22oi_1``
(for example ``_12026_`` and ``_12025_`` at 207.84 and 209.28 um), with a
signal wire on Metal1 beside the pins. Global route was not the cause: the old
top, which routed clean, had more global overflow (1,623 against 497), and
lowering the Metal2 and Metal3 adjustments brought the overflow down to 24
without changing the result (27 faults). Detailed routing from Metal2 up, with
Metal1 left to the pins and rails, routed the same global route with none.

==================================== ============ ============ ============
top run                              overflow     router       setup / hold
==================================== ============ ============ ============
signals on Metal1 to TopMetal1       497          31 faults    (stopped)
adjustments 0.4 / 0.3 on Metal2/3    24           27 faults    (stopped)
signals on Metal2 to TopMetal1       2,734        0            +0.45 / +0.10
==================================== ============ ============ ============

The top's signals now start on Metal2 in every stage (``signal_layers`` in the
top's settings). The partitions keep Metal1 to Metal5, as the specification
gives for them. Overflow is the global router's total congestion count, and
slack the flow's own figure after the finish stage, in ns. The last row is the
layout that was signed off, built after the stage scripts were merged and with
the top's scan stitching removing the two buffers that no longer drove
anything. Its global overflow is the highest of the three, which confirms that
the faults came from Metal1 pin access and not from congestion.
