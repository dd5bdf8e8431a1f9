Antenna check with diodes counted per layer, release 1.4
=========================================================

This repeats the run of ``antenna_strict_1.rst`` on both layouts of release 1.4. The kit's antenna deck was
copied and edited at run time outside the repository, as that record gives, so that a diode counts for a
layer's ratio only when it is joined through that layer or those below it. KLayout 0.30.8 in batch mode, one
run per level. The GDS files came from the development build that a fresh clone rebuilt byte for byte
(``release_1_4.rst``). Release 1.3 was not run with this deck.

=================== ======================================== ========== ===========
level               GDS (MD5)                                run time   violations
=================== ======================================== ========== ===========
ppc_part_133_spare  ``0535ddfb3a31029215bcc6643f3420f8``      21 min     0
ppc_top_133_spare   ``18524f42e675616955d20b365512bf27``      29 min     0
ppc_top_133_spare   ``6efbb22e16dc2dc7f6942a675c2b1bf1``      27 min     0
=================== ======================================== ========== ===========

The first top row is the GDS of attempt 1 in ``release_1_4.rst``, the second that of attempt 10, the
settings of the whole sign-off run there (commit bbfddce); attempt 4 was started with this deck and stopped
once attempt 10 replaced it. The top's GDS holds the four partitions, so this also covers the nets that cross a partition's edge. An
earlier top GDS of the same work, before the capacitance margin of the top's repairs, also gave 0 violations
(32 min).

This is a record, not a step of ``make signoff``. The edited deck was not run on a planted fault, so this
run shows only that the deck found nothing on these layouts.
