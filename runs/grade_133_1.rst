133 MHz grade, first layouts and sign-off runs
==============================================

Release 1.2 closes the 1.1 design at 7.5 ns as a second speed grade (``make GRADE=133``). The first
layouts were built with the 116 MHz flow and its settings, plus the grade's own: the period from
``CLK_PERIOD``, the 116 MHz outline held fixed, and a setup repair margin of 0.15 ns at the clock tree and
global route stages. Each level took about two minutes from synthesis to GDS on 4 threads. The sign-off
runs were whole runs of ``signoff/ppc_part_133.toml`` and ``signoff/ppc_top_133.toml`` on those layouts,
one at a time, and runs of a few checks after each fix.

Partition
---------

Synthesis at 7.5 ns gave 33,858 cells (33,393 at 8.62 ns) and 573,006 um2 with flops counted as scan
flops, 56.4% of the fixed core's rows. The flow's own figures, with ``scan_en`` free, were:

================= ============= =============
stage             WNS (ns)      hold (ns)
================= ============= =============
stitch            +0.41         -0.65
clock tree        +0.47         +0.10
global route      +0.59         +0.10
finish            +0.46         +0.08
================= ============= =============

The whole sign-off run passed every check but ``record``, which had no row for the new level yet::

    setup/func/slow_1p08V_125C: 0.71237 ns, u_core.u_posterior.s[0][1]$_DFFE_PP_/Q to u_core.u_posterior.y01[11]$_DFFE_PP_/D
    hold/func/fast_1p32V_m40C: 0.075185 ns, u_core.u_sram_if.bank_wdata[57]$_DFFE_PP_/Q to u_emission_bank0.u_macro/A_DIN[57]
    setup/shift/slow_1p08V_125C: 13.596 ns, scan_en to u_config.u_config_gate.u_cell/GATE
    SIGNOFF FAIL ppc_part_133 (not signed off): 29 passed; failed: record

A run of the checks that give the main figures, with ``--record``, wrote its 14 rows into
``runs/signoff.csv``. The worst setup path is now in the posterior, not the array. The path from
``vector_q[43]``, the worst of 1.1, now splits its first loads over sized inverters, and no slew on it
exceeds 0.21 ns. The shift mode times ``scan_en`` into the configuration clock gate with 13.6 ns to spare.

Top: a routing marker at a partition pin
----------------------------------------

The first top layout stopped in the route stage with one marker that the router could not mend::

    Violations left: 1 Metal Spacing on Metal4.
      1 at ( 2838.14 1783.84 ) - ( 2838.34 1783.88 ): an obstruction takes the tracks
    [WARNING DRT-9910] 1 violations are left after 16 rounds; this layout does not close.

The spot is the pin ``evt_idle`` of ``u_part1``. The partition's abstract grows every shape before it
merges them, and along the pin row the grown stubs of the pins' own wires merged into one obstruction
from x = 1,270.46 to 1,486.66 um, up to 0.32 um below the die edge. It covers the lower half of about 75
pins. The top's wire landed on the upper half of ``evt_idle``, 0.04 um from that obstruction. The 1.0
abstract has the same strip, and the 1.0 top happened to reach the pin lower. The router's own repair
command gave up on the same marker.

The grade's partition abstract therefore keeps the exact shapes within 3 um of the edges and closes
Metal1 to Metal5 inside, which the top blocks over a partition anyway, with TopMetal1 left open between
the supply straps. The abstract is 144 KB. Exact shapes over the whole block gave 74 MB. With it the top
routed with no marker, and ``check-views-part`` passed with TopMetal1 taken off its list of obstructed
layers. The partition's GDS and netlist did not change.

Top: shift mode with ``scan_en`` free
-------------------------------------

The top's flow figures were +0.08 ns at global route and +0.44 ns after finishing. The whole sign-off
run failed ``slack`` in shift mode only::

    fail setup/shift/slow_1p08V_125C: -11.735 ns, scan_en to u_apb_regs.u_core_reset_flag/meta$_DFF_PN1_/D; 64 of 10525 endpoints miss
    fail recovery/shift/slow_1p08V_125C: -11.54 ns, scan_en to u_apb_regs.apb_prdata[25]$_DFF_PN0_/RESET_B; 40 of 1423 endpoints miss

``scan_en`` has its shift budget of 16 ns against ``clk``, and it also reaches the ``pclk`` registers,
their scan pins and, through the reset synchronizers, their resets. Those paths fell under the bound of
one core period (7.5 ns) that the shift constraints set between the two clocks. The first fix, false paths
from each clock's copy of the budget into the other clock's registers, passed ``slack`` but failed
``constrained`` (a crossing with no bound) and ``exceptions`` (two exceptions that match no path). The
second fix bounds the paths from ``scan_en`` to the ``pclk`` registers to one shift period (40 ns), since
the tester holds ``scan_en`` for the rest of the shift period after changing it.

A run of ``slack``, ``constrained``, ``exceptions``, ``sdc`` and ``crossings`` then passed, and its
``--record`` renewed the top's slack and constraint rows in ``runs/signoff.csv``. The other figures of that
row set come from the whole run, whose checks passed except ``levels``, because the partition's whole run
had said FAIL on its missing record rows::

    setup/func/slow_1p08V_125C: 0.5291 ns, pulse_tready to u_pulse_merge.g_skid[0].u_skid.count[2]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C: 0.1101 ns
    power: 215.2 mW on the run test=workload, mode func, corner typ_1p20V_25C

The port path that needed a 0.80 ns delay cell in 1.1 has none now. Inside the top it takes 2.75 ns from
the port to the counter, through a ``sg13g2_buf_1`` port buffer and 15 gates. The FIFO read paths follow at
+0.535 ns. No useful skew was needed at either level.

==================================== =============== =============== ===============
figure                               116 MHz (1.1)   133 MHz         133 MHz top
                                     partition       partition
==================================== =============== =============== ===============
period                               8.62 ns         7.5 ns          7.5 ns
setup, slow corner                   +0.851 ns       +0.712 ns       +0.529 ns
hold, fast corner                    +0.047 ns       +0.075 ns       +0.110 ns
cells at synthesis                   33,390          33,855          13,407
power, typical corner                42.2 mW         48.3 mW         215.2 mW (block)
static IR drop                       0.090%          0.083%          0.088%
==================================== =============== =============== ===============


Flat timing and the own checks
------------------------------

The project's own checks ran with ``make GRADE=133`` on these layouts and sign-off runs. All passed but
one:

=============================== =====================================================================
check                           result
=============================== =====================================================================
``check-floorplan``             PASS, utilization 59.0% placed (within 4% of 56%), chains 1197 to 1198
``check-floorplan-top``         PASS
``check-scan-part``, ``-top``   PASS, 4 and 6 chains shift their exact lengths, capture resets no flop
``check-reset-part``, ``-top``  PASS, RTL and netlist control outputs known 200 ns after reset
``check-skew-part``             PASS, ``clk`` 0.946 to 1.288 ns slow, 0.423 to 0.577 ns fast
``check-skew-top``              PASS, ``clk`` 1.635 to 1.952 ns slow; ``pclk`` 0.273 to 0.349 ns
``check-flat``                  PASS, func setup +0.260 ns slow (``u_part3`` to ``scan_out[0]``),
                                hold +0.059 ns fast, shift setup +1.117 ns
``check-current``               PASS, worst 14.9% of the DC limit (partition), 11.0% (top)
``check-ir``                    PASS, 0.083% + 0.088% = 0.170% of 3%
``check-views-part``, ``-top``  PASS
``handoff``, ``check-512``      PASS, 22 of 22 files, none names the 512x64 macro
``handoff-timing``              PASS, with the partitions as netlists func setup +0.396 ns, hold +0.059
                                ns; as their views with the platform's Liberty +0.529 and +0.110 ns,
                                equal to sign-off within 0.1 ps
``check-handoff-sdc``           FAIL, 11 of 16 worst slacks equal, ``ppc_top`` func slow setup
                                0.3958 ns written against 0.3800 ns committed, 10 ps allowed
=============================== =====================================================================

The one miss is in the written hand-off constraints. They carry one reference pin for both corners,
``u_core_regs.error_flags[3]``, where a session of the slow corner alone picks another register near the
mean. The two clock arrivals differ by 1.5 ps, but the two registers hang on different branches of the
tree, so the common-path credit on the ``pulse_tready`` path differs, and the written constraints read
15.8 ps more slack there. The hand-off timing with the written constraints equals the sign-off figure, so
the committed constraints' own session is the one that reads lower. The check's bound stays at 10 ps, and
the miss is listed in the README.

