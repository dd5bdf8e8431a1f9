Release run
===========

This is the run behind release 1.0. ``make signoff`` was started on a fresh clone of commit 058bc1e with
no build folder, in an environment that held only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and
an empty ``HOME``. It rebuilt both levels from their sources to GDS, ran the sign-off command at the
partition and then at the top, ran the project's own checks and built the hand-off. It took 62 minutes of
wall time on 15 cores (sign-off at 8 jobs, layout stages at 4 threads).

::

    PASS part-layout (108 s)
    PASS part-signoff (1574 s)
    PASS top-layout (46 s)
    PASS top-signoff (1261 s)
    PASS check-512 (1 s)
    PASS check-floorplan (2 s)
    PASS check-floorplan-top (5 s)
    PASS check-scan-part (3 s)
    PASS check-scan-top (10 s)
    PASS check-reset-part (1 s)
    PASS check-reset-top (2 s)
    PASS check-skew-part (4 s)
    PASS check-skew-top (4 s)
    PASS check-flat (19 s)
    PASS check-current (12 s)
    PASS check-ir (0 s)
    PASS check-views-part (1 s)
    PASS check-views-top (9 s)
    PASS check-views-cases (2 s)
    PASS handoff (10 s)
    PASS check-512-cases (1 s)
    PASS check-handoff-sdc (249 s)
    PASS handoff-timing (350 s)
    PASS handoff-timing-views (37 s)

    24 passed, 0 failed

An earlier run of the same command on a fresh clone of commit 0361221 also passed 24 of 24 steps, in
79 minutes, with the same verdicts and figures. Between the two commits, the only change to what ``make signoff`` runs
is that five copies of the stages' timing-report commands became one procedure (``flow/common/report.tcl``).
The other commits between them change the CI entry and run records. The
second run's GDS files are equal byte for byte to the first run's, and so are the hand-off file sizes and
the outputs of the timing, skew, scan, current and drop checks.

Verdicts
--------

::

    SIGNOFF PASS ppc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_sustained_cycles_per_kframe=3000 synth_cells=33390 die_area_um2=1.2986e+06
      cell_area_um2=6.1215e+05 power_mw=42.207 setup_slack_ns=0.85144 hold_slack_ns=0.046746

    SIGNOFF PASS ppc_top: 31 passed; not applicable: frozen, rebuilt, faults
    figures: bench_sustained_cycles_per_kframe=3000 synth_cells=13358 die_area_um2=6.3898e+06
      cell_area_um2=3.4484e+05 power_mw=188.66 setup_slack_ns=0.44175 hold_slack_ns=0.07388

The ``record`` item passed at both levels, so every recorded figure lies within its tolerance of
``signoff.csv``. In fact the rebuilt figures equal those of the fourth partition run and the second top
run (``partition_signoff_4.rst``, ``top_signoff_2.rst``) to the last digit printed, since the flow runs at
a pinned thread count and the stage scripts did not change after those runs.

Worst paths
-----------

========== ===== ====== ======================================= ======================================= ========
level      mode  check  startpoint                              endpoint                                slack
========== ===== ====== ======================================= ======================================= ========
partition  func  setup  ``u_core.u_array.vector_q[43]``         ``u_core.u_array.y23[1][7]``            +0.851
partition  func  hold   ``u_core.u_sram_if.checkpoint_addr[4]`` checkpoint store ``A_ADDR[4]``          +0.047
partition  shift setup  ``scan_in[3]``                          ``u_core.u_array.z_2[1][2]`` scan input +14.365
partition  shift hold   ``u_core.u_sram_if.checkpoint_addr[4]`` checkpoint store ``A_ADDR[4]``          +0.047
top        func  setup  ``scan_en``                             ``u_part2`` pin ``scan_en``             +0.442
top        func  hold   ``u_pulse_merge.stage_data[41]``        FIFO bank 1 ``A_DIN[41]``               +0.074
top        shift setup  ``u_apb_regs.hold_addr[0]``             ``u_core_regs.cfg_wdata[23]``           +2.370
top        shift hold   ``u_pulse_merge.stage_data[41]``        FIFO bank 1 ``A_DIN[41]``               +0.074
========== ===== ====== ======================================= ======================================= ========

Setup is at the slow corner and hold at the fast corner, in ns. The partition's setup path is the
log-sum-exp loop, its hold paths end at the checkpoint SRAM, whose hold requirement dominates, and the
top's functional setup path is the port budget of ``scan_en`` into the south-west partition. The causes
and what we would try next for setup margin are in the two sign-off records named above.

Own checks
----------

============================================== ===============================================================
check                                          result
============================================== ===============================================================
flat timing, kit Liberty                       func setup +0.447 ns (``scan_en`` to ``u_part2``), hold +0.032 ns
                                               (fast, inside a partition), +0.202 ns across a partition edge
clock skew, slow corner                        partition registers 0.993 to 1.285 ns; top ``clk`` registers
                                               1.686 to 1.991 ns, ``pclk`` 0.364 to 0.423 ns
scan shift                                     partition 4 chains of 1,197 to 1,198 flops; top 6 chains of
                                               4,788, 4,792, 4,788, 4,792, 3,265 and 63 flops, 0 errors
four-state reset                               control outputs known 200 ns after release, RTL and netlist,
                                               both levels
grid current                                   worst 10.8% of the DC limit (partition VSS, Metal1)
static IR drop                                 0.090% + 0.080% = 0.170% of 3%
floorplan checks                               partition utilization 58.3% placed, channels 39.84 and
                                               37.80 um, die 3,096.00 x 2,063.88 um at 1.5001:1
============================================== ===============================================================

Hand-off
--------

``make handoff`` wrote these files from the release run's layouts and sign-off parasitics:

============================== =========== ============================= ===========
file                           bytes       file                          bytes
============================== =========== ============================= ===========
ppc_part.gds                   45,215,900  ppc_top.gds                   71,674,312
ppc_part.lef                   348,760     ppc_top.lef                   97,809
ppc_part.slow.lib              556,892     ppc_top.slow.lib              721,185
ppc_part.typ.lib               562,487     ppc_top.typ.lib               721,270
ppc_part.fast.lib              563,064     ppc_top.fast.lib              733,367
ppc_part.v                     4,770,889   ppc_top.v                     2,570,446
ppc_part.slow_1p08V_125C.spef  39,307,552  ppc_top.slow_1p08V_125C.spef  22,688,686
ppc_part.typ_1p20V_25C.spef    39,307,549  ppc_top.typ_1p20V_25C.spef    22,688,683
ppc_part.fast_1p32V_m40C.spef  39,307,552  ppc_top.fast_1p32V_m40C.spef  22,688,686
ppc_part.func.sdc              75,197      ppc_top.func.sdc              105,943
ppc_part.shift.sdc             74,859      ppc_top.shift.sdc             105,384
============================== =========== ============================= ===========

The three SPEF files of a level differ only in their capacitance values, because the extraction rules are
nominal and the slow and fast corners scale them, so their sizes are nearly equal.

The 512x64 check ended ``make handoff``::

    check_no_512x64: 22 of 22 expected files present
    check_no_512x64: 6 views scanned, 0 with the 512x64 macro

``make check-512-cases`` planted a netlist, a LEF and a GDS that name the withdrawn macro in a temporary
folder, and took one file out of a linked copy of the hand-off. The check refused both::

    FAIL: build/checks/plant_512x64/ppc_top.gds names RM_IHPSG13_1P_512x64
    FAIL: build/checks/plant_512x64/ppc_top.lef names RM_IHPSG13_1P_512x64
    FAIL: build/checks/plant_512x64/ppc_top.v names RM_IHPSG13_1P_512x64
    check_no_512x64: 3 views scanned, 3 with the 512x64 macro
    FAIL: build/checks/handoff_less_one/ppc_top.shift.sdc is missing or empty
    check_no_512x64: 21 of 22 expected files present

Timing from the hand-off
------------------------

Two timing sessions read only the hand-off folder and the cell and SRAM Liberty of the kit. The first
(``handoff-timing-views``) times the top's netlist and SPEF with the partitions as their Liberty views and
the flow platform's copy of the kit's Liberty, which is what the sign-off timing reads. It gives the
top's signed-off slacks to within 6 ps, against 86 ps (1% of the period) allowed:

====== ====== ====== ============= ============= ==========
mode   check  corner sign-off (ns) hand-off (ns) difference
====== ====== ====== ============= ============= ==========
func   setup  slow   +0.4418       +0.4366       -0.0052
func   setup  fast   +3.0029       +3.0087       +0.0058
func   hold   slow   +0.3190       +0.3190       0.0000
func   hold   fast   +0.0739       +0.0739       0.0000
shift  setup  slow   +2.3703       +2.3703       0.0000
shift  setup  fast   +6.2208       +6.2208       0.0000
shift  hold   slow   +0.3190       +0.3190       0.0000
shift  hold   fast   +0.0739       +0.0739       0.0000
====== ====== ====== ============= ============= ==========

The 5 to 6 ps on the functional setup paths are the reference pin of the written constraints
(``make check-handoff-sdc``, largest difference 7.6 ps against 10 ps allowed).

The second (``handoff-timing``) times the whole block flat, the partitions as their netlists with their
own SPEF, against the Liberty under ``$PDK_ROOT``. That Liberty is about 5% slower than the platform's
copy, so it reads lower: func setup +0.297 ns at the slow corner and hold +0.032 ns at the fast corner
(inside a partition, at the checkpoint SRAM), shift setup +2.168 ns. This second session is not within 1%
of the signed-off setup slack, and we do not claim it is. It shows the margin an integrator has who times
the block flat with the kit's own Liberty.

CI
--

``.ci/run`` ran on a fresh clone of commit 058bc1e under ``env -i`` with an empty ``HOME``. It passed
10 of 10 steps in 17 minutes. On the same kind of clone of 0361221 it had stopped at the partition's
floorplan, because ``FLOW_HOME`` was unset (``can't read "::env(FLOW_HOME)"``). Since commit 3ba6fd5 the
entry falls back to the installed flow scripts, in the same way as for ``PDK_ROOT``.

Not checked
-----------

- The sign-off command's ``rtl`` item at the partition notes that 321 of 15,279 compare points (registers
  of the log-sum-exp array) rest on 20,000 random cycles rather than a full proof. The item passed with
  that note, so those points are compared by simulation only.
- The top's DRC notes that density was not checked.
- The sign-off command does not see antenna faults on nets that cross a partition edge, and the kit's deck
  credits a diode that only a higher metal joins. A stricter copy of
  the kit's antenna deck was run on both GDS files after this run and found no violation
  (``antenna_strict_1.rst``).
