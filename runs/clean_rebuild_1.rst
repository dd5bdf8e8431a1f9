Clean rebuild through make signoff
==================================

``make signoff`` was run on a fresh clone of commit 86a5dc3, with an empty build folder. It rebuilt both
levels from their sources to GDS, ran the sign-off command at the partition and then at the top, ran the
project's own checks and gathered the hand-off views:

::

    PASS part-layout (54 s)
    PASS part-signoff (830 s)     SIGNOFF PASS ppc_part: 29 passed
    PASS top-layout (35 s)
    PASS top-signoff (1097 s)     SIGNOFF PASS ppc_top: 31 passed
    PASS check-512, check-floorplan, check-scan-part, check-reset-part, check-reset-top,
         check-skew-part, check-flat, check-current, check-ir, handoff
    14 passed, 0 failed

The record check of both levels passed, so the rebuilt figures lie within 2% of ``signoff.csv``. The
rebuild gave the same synthesis (33,691 cells in the partition) as the runs before it. The top's floorplan,
scan and skew checks were not in that script yet; they were added afterwards and pass on the same layouts.
