Release run of 1.2
==================

This is the run behind release 1.2. ``make signoff`` was started on a fresh clone of commit c6846ab with
no build folder, in an environment that held only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and
an empty ``HOME``. It rebuilt the 1.0 partition and top and the 1.1 ECO top from their sources and ran
their sign-off, own checks and hand-offs as in release 1.1. It then built the two levels of the 133 MHz
grade from the 1.1 sources, signed them off, ran the own checks on their layouts and built the 1.2
hand-off. It took 195 minutes of wall time on 15 cores (sign-off at 8 jobs, layout stages at 4 threads).

::

    PASS part-layout (127 s)
    PASS part-signoff (1943 s)
    PASS top-layout (52 s)
    PASS top-signoff (1466 s)
    PASS check-512 (2 s)
    PASS check-floorplan (2 s)
    PASS check-floorplan-top (6 s)
    PASS check-scan-part (4 s)
    PASS check-scan-top (14 s)
    PASS check-reset-part (2 s)
    PASS check-reset-top (3 s)
    PASS check-skew-part (5 s)
    PASS check-skew-top (6 s)
    PASS check-flat (25 s)
    PASS check-current (13 s)
    PASS check-ir (0 s)
    PASS check-views-part (2 s)
    PASS check-views-top (12 s)
    PASS check-views-cases (2 s)
    PASS handoff (12 s)
    PASS check-512-cases (2 s)
    PASS check-handoff-sdc (333 s)
    PASS handoff-timing (411 s)
    PASS handoff-timing-views (46 s)
    PASS eco-layout (49 s)
    PASS eco-signoff (1803 s)
    PASS check-flat-eco (31 s)
    PASS check-floorplan-eco (8 s)
    PASS check-scan-eco (21 s)
    PASS check-reset-eco (3 s)
    PASS check-skew-eco (8 s)
    PASS check-current-eco (11 s)
    PASS check-ir-eco (0 s)
    PASS handoff-eco (10 s)
    PASS check-handoff-sdc-eco (321 s)
    PASS handoff-timing-eco (49 s)
    PASS check-512-eco (1 s)
    PASS part-133-layout (113 s)
    PASS part-133-signoff (1995 s)
    PASS top-133-layout (101 s)
    PASS top-133-signoff (1771 s)
    PASS check-floorplan-133 (3 s)
    PASS check-floorplan-top-133 (9 s)
    PASS check-scan-part-133 (6 s)
    PASS check-scan-top-133 (20 s)
    PASS check-reset-part-133 (3 s)
    PASS check-reset-top-133 (4 s)
    PASS check-skew-part-133 (8 s)
    PASS check-skew-top-133 (10 s)
    PASS check-flat-133 (38 s)
    PASS check-current-133 (13 s)
    PASS check-ir-133 (0 s)
    PASS check-views-part-133 (2 s)
    PASS check-views-top-133 (2 s)
    PASS handoff-133 (14 s)
    FAIL check-handoff-sdc-133 (318 s)
    PASS handoff-timing-133 (411 s)
    PASS handoff-timing-views-133 (45 s)
    FAIL check-512-133 (7 s)
    
    failed: check-handoff-sdc-133
    failed: check-512-133
    57 passed, 2 failed

Verdicts
--------

::

    SIGNOFF PASS ppc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ppc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ppc_top_eco: 33 passed; not applicable: rebuilt
    SIGNOFF PASS ppc_part_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ppc_top_133: 31 passed; not applicable: frozen, rebuilt, faults

The 116 MHz levels
------------------

The run rebuilt the 1.0 and 1.1 databases byte for byte. The 1.1 release run's own files were no longer on
the machine, so the comparison is with a rebuild of commit 17ebe8d (the last commit of release 1.1) made
at the start of this work. All 40 files compared are equal: the DEF, GDS, netlist and every stage database
(``.odb``) of the partition, the 1.0 top and the ECO top, and the abstracts and Liberty views of each
corner. The sign-off figures of the three levels also equal those of the 1.1 release run to the last
digit::

    ppc_part     setup_slack_ns=0.85144 hold_slack_ns=0.046746 power_mw=42.207 synth_cells=33390
    ppc_top      setup_slack_ns=0.44175 hold_slack_ns=0.07388  power_mw=188.66 synth_cells=13358
    ppc_top_eco  setup_slack_ns=0.44168 hold_slack_ns=0.07388  power_mw=188.66 synth_cells=13388

``check-handoff-sdc`` found the written and committed constraints of 1.0 within 7.6 ps, as before, and the
hand-off timing session gave the 1.0 figures (func setup +0.4366 ns slow, hold +0.0739 ns fast).

The 133 MHz levels
------------------

Both 133 MHz levels gave SIGNOFF PASS. Their DEF, GDS, netlists, stage databases, abstracts and Liberty
views (32 files) are equal byte for byte to those of the development build in ``grade_133_1.rst``, so the
figures there hold for this run too. ``levels`` at the top read the partition's run of this release run.
The sign-off figures::

    ppc_part_133  setup_slack_ns=0.71237 hold_slack_ns=0.075185 power_mw=48.27  synth_cells=33855
    ppc_top_133   setup_slack_ns=0.5291  hold_slack_ns=0.11009  power_mw=215.25 synth_cells=13407

=============================== =========================================================================
worst path                      figure and path
=============================== =========================================================================
partition, func setup, slow     +0.712 ns, ``u_core.u_posterior.s[0][1]`` to ``u_core.u_posterior.y01[11]``
partition, func hold, fast      +0.075 ns, ``bank_wdata[57]`` to the emission bank's ``A_DIN[57]``
partition, shift setup, slow    +13.596 ns, ``scan_en`` to the configuration clock gate
top, func setup, slow           +0.529 ns, ``pulse_tready`` to ``u_pulse_merge.g_skid[0].u_skid.count[2]``
top, func hold, fast            +0.110 ns
=============================== =========================================================================

At the top the worst functional setup path touches no scan port or pin, because the functional mode holds
``scan_en`` low. What dominates it is the port budget (3.45 ns of the 7.5 ns) and 2.75 ns of ready logic
inside. If the margin is needed, the ready logic is the place to look next.

The own checks on the grade's layouts passed as in ``grade_133_1.rst``, but for ``check-handoff-sdc-133``,
which failed as there and is listed in ``signoff/pending``::

    compare_handoff_sdc: 11 of 16 worst slacks equal, largest difference 0.0158 ns, 0.0100 ns allowed
    FAIL: ppc_top func slow setup: 0.3958 ns written against 0.3800 committed
    compare_handoff_sdc: FAIL

The 1.2 hand-off is in ``build/handoff-1.2`` and ended with the 512x64 check::

    check_no_512x64: 22 of 22 expected files present
    check_no_512x64: 6 views scanned, 0 with the 512x64 macro

The run's last step, ``check-512-133``, failed. It ran ``make GRADE=133 check-512``, which scans the
whole build folder, and by then ``check-512-cases`` of the 116 MHz steps had planted its three faulty
views under ``build/checks``::

    FAIL: build/checks/plant_512x64/ppc_top.gds names RM_IHPSG13_1P_512x64
    check_no_512x64: 263 views scanned, 3 with the 512x64 macro

The fault is in the step, not in the design: every view of the grade is free of the macro, as the
hand-off step's own check above shows. The step now runs ``make GRADE=133 check-512-handoff``, which checks
the 1.2 hand-off folder alone, as ``check-512-eco`` does for 1.1. That target was run by hand on this run's
build folder after the run, and gave the two lines above.

Other runs
----------

The strict antenna deck of ``antenna_strict_1.rst`` was run by hand, outside ``make signoff``, on the
133 MHz top's GDS of the development build (``grade_133_1.rst``), whose layouts equal those of this run
(the 32 files compared under "The 133 MHz levels"). It found 0 violations in 26 minutes. The CI entry ran on clean clones in a bare environment: at
commit 38137c0, beside a sign-off run, 17 passed and 0 failed in 12 minutes 21 seconds, and at commit
d93a202, beside this run, 17 passed and 0 failed in 12 minutes 24 seconds.
