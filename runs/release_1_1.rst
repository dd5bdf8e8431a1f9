Release run of 1.1
==================

This is the run behind release 1.1. ``make signoff`` was started on a fresh clone of commit 616f077 with
no build folder, in an environment that held only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and
an empty ``HOME``. It rebuilt both 1.0 levels from their sources to GDS and ran their sign-off, own checks
and hand-off as in release 1.0. It then patched a copy of the RTL and testbench, ran the ECO on the routed
1.0 top, signed off the ECO top, ran the own checks on the ECO layout and built the 1.1 hand-off. It took
116 minutes of wall time on 15 cores (sign-off at 8 jobs, layout stages at 4 threads).

::

    PASS part-layout (144 s)
    PASS part-signoff (1768 s)
    PASS top-layout (52 s)
    PASS top-signoff (1713 s)
    PASS check-512 (3 s)
    PASS check-floorplan (2 s)
    PASS check-floorplan-top (6 s)
    PASS check-scan-part (5 s)
    PASS check-scan-top (14 s)
    PASS check-reset-part (2 s)
    PASS check-reset-top (3 s)
    PASS check-skew-part (6 s)
    PASS check-skew-top (8 s)
    PASS check-flat (27 s)
    PASS check-current (13 s)
    PASS check-ir (0 s)
    PASS check-views-part (2 s)
    PASS check-views-top (14 s)
    PASS check-views-cases (2 s)
    PASS handoff (13 s)
    PASS check-512-cases (1 s)
    PASS check-handoff-sdc (330 s)
    PASS handoff-timing (414 s)
    PASS handoff-timing-views (45 s)
    PASS eco-layout (65 s)
    PASS eco-signoff (1844 s)
    PASS check-flat-eco (29 s)
    PASS check-floorplan-eco (6 s)
    PASS check-scan-eco (13 s)
    PASS check-reset-eco (3 s)
    PASS check-skew-eco (6 s)
    PASS check-current-eco (5 s)
    PASS check-ir-eco (1 s)
    PASS handoff-eco (11 s)
    PASS check-handoff-sdc-eco (349 s)
    PASS handoff-timing-eco (64 s)
    PASS check-512-eco (1 s)

    37 passed, 0 failed

The partition's GDS and the 1.0 top's DEF and GDS are equal byte for byte to those of the 1.0 release run,
and so are the ECO top's DEF and GDS to those of the first whole ECO sign-off run (``eco_1.rst``). An earlier
start on commit 545aae6 was stopped during the partition's sign-off, because the hand-off timing session's
new report of the worst functional path stopped at a path that ends at an output port. Commit 616f077
mends that, and the check of the written constraints (which uses that session) then passed at both
releases.

Verdicts
--------

::

    SIGNOFF PASS ppc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ppc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ppc_top_eco: 33 passed; not applicable: rebuilt
    figures: bench_sustained_cycles_per_kframe=3000 synth_cells=13388 die_area_um2=6.3898e+06
      core_area_um2=7.8543e+05 cell_area_um2=3.4485e+05 wire_length_um=1.7274e+06 power_mw=188.66
      period_ns=8.62 setup_slack_ns=0.44168 hold_slack_ns=0.07388

The ``record`` item passed at all three levels. At the ECO top ``faults`` ran the fault that undoes the
1.1 change, and the bench caught it. ``levels`` read the partition's run of the same release run.

Own checks on the ECO layout
----------------------------

============================================== ===============================================================
check                                          result
============================================== ===============================================================
flat timing, kit Liberty                       func setup +0.447 ns (``scan_en`` to ``u_part2``), hold +0.032 ns
                                               (fast), as for 1.0
clock skew, slow corner                        top ``clk`` registers 1.686 to 1.991 ns, ``pclk`` 0.364 to
                                               0.423 ns, as for 1.0
scan shift                                     6 chains, 45,024 shift checks, 0 errors; capture resets no chain
                                               flop
four-state reset                               control outputs known 200 ns after release, patched RTL and
                                               ECO netlist
grid current                                   worst 10.5% of the DC limit (top, Metal1)
static IR drop                                 0.090% + 0.080% = 0.170% of 3%
floorplan checks                               die 3,096.00 x 2,063.88 um at 1.5001:1, band rows 63.8% used
                                               after routing, every top flop but the synchronizers on a chain
============================================== ===============================================================

Hand-off of 1.1
---------------

``make handoff-eco`` wrote ``build/handoff-1.1``. The 11 partition files are equal byte for byte to those
of 1.0. The top's files:

============================== =========== ===========
file                           1.0 bytes   1.1 bytes
============================== =========== ===========
ppc_top.gds                    71,674,312  71,680,560
ppc_top.lef                    97,809      97,809
ppc_top.slow.lib               721,185     721,181
ppc_top.typ.lib                721,270     721,039
ppc_top.fast.lib               733,367     733,282
ppc_top.v                      2,570,446   2,570,599
ppc_top.slow_1p08V_125C.spef   22,688,686  22,693,162
ppc_top.typ_1p20V_25C.spef     22,688,683  22,693,159
ppc_top.fast_1p32V_m40C.spef   22,688,686  22,693,162
ppc_top.func.sdc               105,943     105,943
ppc_top.shift.sdc              105,384     105,384
============================== =========== ===========

The LEF is equal byte for byte. The slow and fast Liberty views keep every pin and arc, and their values
move by at most 2.1 ps (slow) and 0.9 ps (fast). The typical view rounds one table index differently, so
its templates are numbered anew, and it was not compared value by value. The written constraints hold the
same commands, but the budgets of the ``pclk`` ports count from ``u_apb_regs.hold_wdata[8]`` in place of
``u_apb_regs.apb_prdata[6]``, the register now nearest the mean ``pclk`` arrival.

``check-handoff-sdc-eco`` found the written and committed constraints within 7.6 ps at every level, mode
and corner, as for 1.0. The hand-off timing session on the 1.1 folder, with the partitions as their views
and the platform's Liberty, gave::

    handoff_timing: ppc_top func slow setup 0.4365 ns, hold 0.3191 ns
    handoff_timing: ppc_top func slow logic setup 0.5733 ns from u_pulse_merge.u_fifo_bank0.u_macro/A_DOUT[13]
      to u_pulse_merge.spare_data[13]$_DFFE_PP_/D
    handoff_timing: ppc_top func fast setup 3.0087 ns, hold 0.0739 ns
    handoff_timing: ppc_top shift slow setup 2.3335 ns, hold 0.3191 ns
    handoff_timing: ppc_top shift fast setup 6.2102 ns, hold 0.0739 ns

The 512x64 check ended the run::

    check_no_512x64: 22 of 22 expected files present
    check_no_512x64: 6 views scanned, 0 with the 512x64 macro

Other runs
----------

The strict antenna deck of ``antenna_strict_1.rst`` was run on the 1.1 top GDS of this run, by hand and
outside ``make signoff``. It found 0 violations in 30 minutes, as on the 1.0 GDS. The CI entry was run on
clean clones in a bare environment: at commit 545aae6, beside this run, 12 passed and 0 failed in 22
minutes, and at commit 118ed4c, beside the antenna run, 12 passed and 0 failed in 22 minutes.
