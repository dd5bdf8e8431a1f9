Release run of 1.3
==================

This is the run behind release 1.3. ``make signoff`` was started on a fresh clone of commit 8df11f1 with
no build folder, in an environment that held only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``TMPDIR`` and an
empty ``HOME``. It rebuilt the 1.0 partition and top and the 1.1 ECO top from their sources, with their
sign-off, own checks and hand-offs, and then release 1.3 of the 133 MHz grade (both levels with clock
gates), its sign-off, own checks and the hand-off in ``build/handoff-1.3``. It took 199 minutes of wall
time on 15 cores and passed all 60 steps::

    PASS part-layout (135 s)
    PASS part-signoff (2252 s)
    PASS top-layout (73 s)
    PASS top-signoff (1921 s)
    PASS check-512 (3 s)
    PASS check-floorplan (3 s)
    PASS check-floorplan-top (8 s)
    PASS check-scan-part (7 s)
    PASS check-scan-top (17 s)
    PASS check-reset-part (3 s)
    PASS check-reset-top (3 s)
    PASS check-skew-part (9 s)
    PASS check-skew-top (9 s)
    PASS check-flat (36 s)
    PASS check-current (18 s)
    PASS check-ir (0 s)
    PASS check-views-part (2 s)
    PASS check-views-top (18 s)
    PASS check-views-cases (2 s)
    PASS handoff (24 s)
    PASS check-512-cases (3 s)
    PASS check-handoff-sdc (529 s)
    PASS handoff-timing (491 s)
    PASS handoff-timing-views (48 s)
    PASS eco-layout (59 s)
    PASS eco-signoff (1743 s)
    PASS check-flat-eco (22 s)
    PASS check-floorplan-eco (6 s)
    PASS check-scan-eco (11 s)
    PASS check-reset-eco (3 s)
    PASS check-skew-eco (6 s)
    PASS check-current-eco (4 s)
    PASS check-ir-eco (1 s)
    PASS handoff-eco (10 s)
    PASS check-handoff-sdc-eco (423 s)
    PASS handoff-timing-eco (43 s)
    PASS check-512-eco (1 s)
    PASS part-133-layout (77 s)
    PASS part-133-signoff (1498 s)
    PASS top-133-layout (115 s)
    PASS top-133-signoff (1442 s)
    PASS check-floorplan-133 (1 s)
    PASS check-floorplan-top-133 (6 s)
    PASS check-scan-part-133 (5 s)
    PASS check-scan-top-133 (15 s)
    PASS check-reset-part-133 (2 s)
    PASS check-reset-top-133 (3 s)
    PASS check-skew-part-133 (5 s)
    PASS check-skew-top-133 (7 s)
    PASS check-flat-133 (27 s)
    PASS check-current-133 (14 s)
    PASS check-ir-133 (1 s)
    PASS check-views-part-133 (1 s)
    PASS check-views-top-133 (2 s)
    PASS check-clock-gates-133 (11 s)
    PASS handoff-133 (19 s)
    PASS check-handoff-sdc-133 (412 s)
    PASS handoff-timing-133 (327 s)
    PASS handoff-timing-views-133 (32 s)
    PASS check-512-133 (2 s)
    60 passed, 0 failed

Verdicts
--------

::

    SIGNOFF PASS ppc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ppc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ppc_top_eco: 33 passed; not applicable: rebuilt
    SIGNOFF PASS ppc_part_133_gated: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ppc_top_133_gated: 31 passed; not applicable: frozen, rebuilt, faults

The power goals of 1.3 are items of the sign-off's ``goals`` check, and all passed::

    ppc_part_133_gated  pass 35.425 (at most 36.2)     power_mw
    ppc_top_133_gated   pass 153.54 (at most 157.1)    power_mw
    ppc_top_133_gated   pass 11.747 (at most 11.9)     power_mw less macro_power_mw

The 116 MHz levels
------------------

The 40 files of the 1.0 partition and top and the 1.1 ECO top (DEF, GDS, netlist, every stage database,
abstracts and Liberty views) are equal byte for byte to the reference rebuild of release 1.1 that
``runs/release_1_2.rst`` compared with. The sign-off figures equal those of the 1.1 and 1.2 release runs::

    ppc_part     setup_slack_ns=0.851443 hold_slack_ns=0.046746 power_mw=42.207 synth_cells=33390
    ppc_top      setup_slack_ns=0.441748 hold_slack_ns=0.07388  power_mw=188.66 synth_cells=13358
    ppc_top_eco  setup_slack_ns=0.441685 hold_slack_ns=0.07388  power_mw=188.66 synth_cells=13388

The written hand-off constraints of 1.0 and 1.1 are not the files of release 1.1, because they are now
written one corner a session, one file for each mode and corner (``runs/handoff_corners_1.rst`` lists the
files and what changed in them). Against the committed constraints they agree within 2.6 ps for 1.0 and
2.5 ps for 1.1::

    check-handoff-sdc      compare_handoff_sdc: 17 of 24 worst slacks equal, largest difference 0.0026 ns, 0.0100 ns allowed
    check-handoff-sdc-eco  compare_handoff_sdc: 17 of 24 worst slacks equal, largest difference 0.0025 ns, 0.0100 ns allowed

The 133 MHz grade, release 1.3
------------------------------

The 32 DEF, GDS, netlist, database and view files of both gated levels are equal byte for byte to those of
the development build (``runs/clock_gating_1.rst``) and of the ``make signoff-133`` run on a fresh clone of
commit e02f806. ``levels`` at the top read the partition's run of this release run.

=================================== ================== ================== ================== ==================
figure                              partition 1.2      partition 1.3      top 1.2            top 1.3
=================================== ================== ================== ================== ==================
power, typical, ``test=workload``   48.27 mW           35.42 mW           215.25 mW          153.54 mW
top's own logic                                                           22.08 mW           11.75 mW
flip-flops (``sequential``)         23.99 mW           15.46 mW           15.45 mW           7.92 mW
clock tree (``clock``)              8.52 mW            5.04 mW            5.74 mW            3.33 mW
other logic (``combinational``)     9.83 mW            8.99 mW            0.88 mW            0.50 mW
SRAMs and partitions (``macro``)    5.94 mW            5.94 mW            193.17 mW          141.79 mW
setup slack, slow, 7.5 ns           +0.712 ns          +0.732 ns          +0.529 ns          +0.164 ns
hold slack, fast                    +0.075 ns          +0.087 ns          +0.110 ns          +0.075 ns
cells at synthesis                  33,855             29,011             13,407             9,657
cell area                           615,796 um2        582,285 um2        349,573 um2        316,609 um2
clock skew, sign-off                                   0.182 ns                              0.247 ns
port skew, sign-off                                    0.112 ns                              0.161 ns
clock gates (RTL and inferred)      3                  46 (3 + 43)        1                  29 (1 + 28)
static IR drop                      0.083%             0.069%             0.088%             0.070%
=================================== ================== ================== ================== ==================

The 1.2 figures are from its release run (``runs/release_1_2.rst``), and its power classes from the sign-off
reports of that run's repeat on a fresh clone of ea299fb.

Own checks of the grade, from the run's logs:

- ``check-clock-gates-133``: 46 gates in the partition, 2,262 registers behind inferred gates and 943
  behind the RTL's; 213 gates in the whole block. The largest gated net after the tree has 3 pins, against
  the limit of 8.
- ``check-scan-part-133`` and ``check-scan-top-133``: 4 chains of 1,197 to 1,198 flops in the partition
  and 6 chains at the top shift their exact lengths (9,612 and 45,024 shift checks, no error), and a
  capture cycle resets no chain flop.
- ``check-reset-part-133`` and ``check-reset-top-133``: every control output is known 200 ns after the
  last reset release, on the RTL and on the gated netlist.
- ``check-flat-133``: +0.119 ns setup at the slow corner (``u_part3`` to the top's ``scan_out[0]``, then the
  FIFO read into ``pulse_tdata[18]`` at +0.124 ns), +0.053 ns hold at the fast corner.
- ``check-skew-top-133``: ``clk`` registers spread 0.494 ns at the slow corner from 1.900 to 2.394 ns, and
  ``pclk`` 0.049 ns.
- ``check-ir-133``: 0.069% in the partition and 0.070% at the top, 0.139% of the 3% limit.
- ``check-current-133``: the worst grid segment carries 11.7% of its DC limit.
- ``check-handoff-sdc-133``: ``17 of 24 worst slacks equal, largest difference 0.0056 ns, 0.0100 ns
  allowed``.
- ``handoff-timing-views-133``, with the partitions as their Liberty views: +0.1641 ns setup and
  +0.0752 ns hold, as the sign-off. ``handoff-timing-133``, with the partitions' netlists and SPEF: +0.1261
  ns setup on the same FIFO path, within 2 ps of the flat check.
- ``check-512-133``::

      check_no_512x64: 93 views scanned, 0 with the 512x64 macro
      check_no_512x64: 30 of 30 expected files present
      check_no_512x64: 6 views scanned, 0 with the 512x64 macro

The release 1.2 layouts
-----------------------

``make GRADE=133 CLOCK_GATING=off gds-part views-part`` and then ``gds-top views-top`` were run on a second
fresh clone of the same commit, in the same bare environment, beside the release run. They rebuilt the 32
DEF, GDS, netlist, database and view files of release 1.2 in ``build/ppc_part_133`` and
``build/ppc_top_133`` byte for byte (all 32 checksums equal to those of the 1.2 development build that the
1.2 release run matched). The sign-off command was not run on that rebuild.

Not run here
------------

CI was not part of this run. ``.ci/run`` on a fresh clone of commit 7e2772f, which adds this record to
8df11f1, passed 20 of 20 steps in 11 min 51 s in the same bare environment. The strict antenna deck of ``antenna_strict_1.rst`` was not run on the 1.3
layouts.
