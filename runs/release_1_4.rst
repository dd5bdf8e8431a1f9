Release 1.4 of the 133 MHz grade: spare cells
=============================================

Release 1.4 is release 1.3 with spare cells in both levels (specification, "Spare cells";
``runs/spares_1.rst``). This record holds the release run, ``make signoff-133`` of 1.4 on fresh
clones, the whole sign-off runs of both levels, the top's ten attempts, the byte-for-byte rebuilds of the
earlier releases, and the own checks.

Release run
-----------

``make signoff`` on a fresh clone of commit 52b72d1, with an empty build folder, in a bare environment
(``env -i`` with PATH, an empty HOME, PDK_ROOT, FLOW_HOME and TMPDIR). It started at 04:16 UTC, was the only
sign-off on the machine, and took 214 minutes. All 62 steps passed:

    PASS part-layout (133 s)
    PASS part-signoff (1980 s)
    PASS top-layout (85 s)
    PASS top-signoff (1852 s)
    PASS check-512 (4 s)
    PASS check-floorplan (3 s)
    PASS check-floorplan-top (10 s)
    PASS check-scan-part (7 s)
    PASS check-scan-top (19 s)
    PASS check-reset-part (3 s)
    PASS check-reset-top (4 s)
    PASS check-skew-part (10 s)
    PASS check-skew-top (8 s)
    PASS check-flat (42 s)
    PASS check-current (22 s)
    PASS check-ir (0 s)
    PASS check-views-part (3 s)
    PASS check-views-top (19 s)
    PASS check-views-cases (3 s)
    PASS handoff (31 s)
    PASS check-512-cases (3 s)
    PASS check-handoff-sdc (744 s)
    PASS handoff-timing (511 s)
    PASS handoff-timing-views (53 s)
    PASS eco-layout (77 s)
    PASS eco-signoff (2045 s)
    PASS check-flat-eco (25 s)
    PASS check-floorplan-eco (7 s)
    PASS check-scan-eco (11 s)
    PASS check-reset-eco (3 s)
    PASS check-skew-eco (9 s)
    PASS check-current-eco (7 s)
    PASS check-ir-eco (1 s)
    PASS handoff-eco (13 s)
    PASS check-handoff-sdc-eco (515 s)
    PASS handoff-timing-eco (44 s)
    PASS check-512-eco (0 s)
    PASS part-133-layout (81 s)
    PASS part-133-signoff (1877 s)
    PASS top-133-layout (112 s)
    PASS top-133-signoff (1517 s)
    PASS check-floorplan-133 (2 s)
    PASS check-floorplan-top-133 (6 s)
    PASS check-scan-part-133 (5 s)
    PASS check-scan-top-133 (17 s)
    PASS check-reset-part-133 (2 s)
    PASS check-reset-top-133 (4 s)
    PASS check-skew-part-133 (6 s)
    PASS check-skew-top-133 (7 s)
    PASS check-flat-133 (28 s)
    PASS check-current-133 (15 s)
    PASS check-ir-133 (0 s)
    PASS check-views-part-133 (2 s)
    PASS check-views-top-133 (3 s)
    PASS check-clock-gates-133 (14 s)
    PASS check-spares-133 (9 s)
    PASS check-spares-cases-133 (42 s)
    PASS handoff-133 (17 s)
    PASS check-handoff-sdc-133 (403 s)
    PASS handoff-timing-133 (341 s)
    PASS handoff-timing-views-133 (33 s)
    PASS check-512-133 (1 s)

    62 passed, 0 failed

The verdicts:

    SIGNOFF PASS ppc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ppc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ppc_top_eco: 33 passed; not applicable: rebuilt
    SIGNOFF PASS ppc_part_133_spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ppc_top_133_spare: 31 passed; not applicable: frozen, rebuilt, faults

The power goals of 1.3 are met: 35.498 mW a partition (goal 36.2 mW), 153.903 mW the block (157.1 mW) and
11.818 mW the top's own logic (11.9 mW). Setup +0.637 ns and +0.361 ns, hold +0.060 ns and +0.069 ns, the
figures of the whole runs below. The release run's 40 files of 1.0 and 1.1 are equal byte for byte to the
release run of 1.1, and its ``final.def``, ``final.gds``, ``final.v`` and views of both 1.4 levels (14 files)
to the development build. ``check-flat-133`` gave +0.262 ns setup, ``check-spares-133`` passed, and
``check-512-133`` found 30 of 30 files in ``build/handoff-1.4`` and no 512x64 view. Commits after 52b72d1
change only this record and the README.

``make signoff-133`` on a fresh clone
-------------------------------------

A fresh clone of commit f9d3303, the commit that made 1.4 the grade's release in ``make signoff``, ran
``make signoff-133`` in a bare environment (``env -i`` with an empty HOME, an empty build folder). All 25
steps passed in 89 minutes:

    SIGNOFF PASS ppc_part_133_spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ppc_top_133_spare: 31 passed; not applicable: frozen, rebuilt, faults

Its ``final.def``, ``final.gds``, ``final.v`` and views of both levels are byte for byte those of the
development build of the whole runs below. Of its own steps: ``check-flat-133`` +0.262 ns setup and +0.033 ns
hold; ``check-spares-133`` and ``check-spares-cases-133`` pass; ``check-handoff-sdc-133`` gives ``18 of 24
worst slacks equal, largest difference 0.0082 ns, 0.0100 ns allowed``; ``handoff-timing-views-133`` +0.3609
ns setup at the slow corner, as the sign-off, and ``handoff-timing-133``, with the partitions' netlists and
SPEF, +0.3315 ns on the same FIFO path; ``check-512-133`` finds 30 of 30 files in ``build/handoff-1.4`` and
no 512x64 view. Commits after f9d3303 change only records and documents.

The earlier run below, on commit 10585a1, came before the top's last settings.

A fresh clone of commit 10585a1 ran ``make signoff-133 GRADE_133_RELEASE=1.4`` in a bare environment
(``env -i`` with an empty HOME). Its layouts of both levels are byte for byte those of the development build
(``final.def``, ``final.gds``, ``final.v`` and the partition's views compared). The partition's sign-off
passed 29 checks and failed only ``record``, because ``runs/signoff.csv`` had no row for the new level yet:

    SIGNOFF FAIL ppc_part_133_spare (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The run was worth its time. Besides the missing rows it found, on the top of that commit:

* ``electrical``: ``rebuffer5736/X`` (``sg13g2_buf_1``) at 321.5 fF against 300 fF, on a partition pin of
  the lower row through the channel, at the slow corner. The top's repairs now keep 15% below the
  capacitance limits.
* ``check-flat``: 2,957 of 155,027 drivers without parasitics, 2,938 of them the spares' open outputs, which
  have no net to extract. The check now leaves out drivers with no load. Flat setup in functional mode was
  then -0.075 ns, from a partition's chain end to ``scan_out[2]``, through a repair buffer of the top
  driving 367 fF with a slew of 1.16 ns.

The top's sign-off of that run was stopped once the top had been laid out again, and ``check-ir`` then had
no report to read. The other steps passed: the floorplan, scan, reset, skew, views and clock gate checks of
both levels, ``check-spares``, ``check-spares-cases`` and the hand-off.

Whole sign-off runs
-------------------

After the record rows of the partition and the top's capacitance margin, the development tree of commit
dfda711 (whose layouts a second fresh clone rebuilt byte for byte) ran a whole sign-off of each level, one at
a time, ``-j 8`` and ``-j 10``:

    SIGNOFF PASS ppc_part_133_spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL ppc_top_133_spare (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, faults, record

The top failed only ``goals``: ``top_logic_power_mw`` was 12.155 mW against 11.9 mW, while the block's
``power_mw`` was 154.24 mW against 157.1 mW. Its ``--record`` wrote the top's rows of
``runs/signoff.csv``.

============================== ============== ============== =============================================
attempt                        top's own      whole block    what changed
                               logic
============================== ============== ============== =============================================
1.3 release run                11.747 mW      153.54 mW      no spares
1, the plan                    12.155 mW      154.24 mW      45 gate groups and 12 flop groups, FIFO clock
                                                             move, port buffer and capacitance margin
2, fewer flop groups           12.066 mW      154.15 mW      flop distance 800 um at the top (5 groups on
                                                             ``clk`` and 1 on ``pclk``), a power run only
3, smaller tree leaves         11.939 mW      154.02 mW      leaf buffers ``sg13g2_buf_4`` at the top, as in
                                                             the partition since 1.3, with 12 flop groups;
                                                             power, slack, electrical and clocks only
                                                             (setup +0.219 ns, hold +0.101 ns, both pass)
4, 2 and 3 together            11.827 mW      153.91 mW      flop distance 800 um and ``buf_4`` leaves, the
                                                             same checks (setup +0.065 ns, hold +0.065 ns,
                                                             both pass); the settings now committed
============================== ============== ============== =============================================

By class, the top's spares draw 23 uW and its clock tree 3.649 mW against 3.259 mW in 1.3 (attempt 1); the
tree builder built 92 ``buf_8`` against 59 in 1.3 (attempt 2), which drew 1.18 mW against 0.36 mW. The
spare flop groups add sinks across the band, and halving them saved 0.09 mW, so most of the rise comes from
the tree builder's choice of leaves around the changed placement. Attempt 3 bore that out, and came within
0.04 mW. Attempt 4 met both goals in its partial run,
with the top's worst setup down to +0.065 ns, and its settings were committed.

Attempt 4, whole run, and the flat timing
-----------------------------------------

The whole sign-off of attempt 4's top (commit d11ecc9, ``-j 8``, 42 minutes) passed every check:

    SIGNOFF PASS ppc_top_133_spare: 30 passed; not applicable: frozen, rebuilt, faults, record

with 11.827 mW for the top's own logic, setup +0.065 ns (FIFO read into ``pulse_tdata[0]``) and hold
+0.065 ns. The project's flat timing (``make GRADE=133 check-flat``) then failed in functional mode at the slow
corner: -0.035 ns from ``u_pulse_merge.g_skid[3].u_skid.count[1]`` to ``stage_data[18]``, a path that the
sign-off timed at +0.159 ns. The flat check reads the kit's Liberty, which the flow reads too, and on that path
an ``a22oi_1`` drove 127 fF with a slew of 1.65 ns. The FIFO read was +0.035 ns flat. Attempt 4 was therefore
not released.

Both paths end in long wires driven by small cells: the FIFO's bit 0 and 1 leave bank 0 at its west end and
run about 1,270 um to their multiplexer and register, through a ``buf_2`` that repair put at the pin for the
pin's capacitance limit. The flow's repairs priced those wires lighter than the sign-off's extraction did.
``scripts/fit_wire_capacitance.py`` fits each net's extracted capacitance as a constant plus a value per
micron on each layer. On the routed top of attempt 6 (1,600 nets longer than 300 um, slow corner) it gave:

=========== ================= =================
layer       platform values   fit to sign-off
=========== ================= =================
Metal2      0.169 fF/um       0.130 fF/um
Metal3      0.183 fF/um       0.208 fF/um
Metal4      0.166 fF/um       0.173 fF/um
Metal5      0.086 fF/um       0.143 fF/um
TopMetal1   (from the LEF)    0.102 fF/um
=========== ================= =================

The fit on attempt 4's own layout and sign-off extraction gave 0.146 fF/um on Metal5 and 0.199 fF/um on
Metal3. The band's long nets and those through the channels run on Metal5, so the repairs saw them up to a
third too light.

Attempts 5 to 10
----------------

Each attempt was laid out in a separate work tree and judged by a sign-off run of the power, slack,
electrical, clock and parasitic checks, and then by the flat timing on those parasitics. Attempts 7 to 10
set the fitted values for Metal3 and Metal5 (and 0.88/1.12 of them at the fast corner).

======================== ========== ========== ========== ========= ===========================================
attempt                  own logic  setup      hold       clock     result
======================== ========== ========== ========== ========= ===========================================
4, committed before      11.827 mW  +0.065 ns  +0.065 ns  3.44 mW   flat setup -0.035 ns
5, setup margin 0.30 ns  11.834 mW  +0.121 ns  +0.078 ns  3.44 mW   flat setup -0.073 ns, a partition's chain
                                                                    end to ``scan_out[2]`` through a ``buf_2``
                                                                    driving 342 fF
6, 5 and repair's        11.895 mW  +0.211 ns  +0.109 ns  3.45 mW   ``electrical`` failed: a ``buf_1`` at
``-max_wire_length 600``                                            329 fF against 300 fF on a net to a lower
                                                                    partition through the channel; the router
                                                                    warned that wires under 1,484 um gain
                                                                    nothing from buffers
7, fitted values in      12.037 mW  +0.297 ns  +0.042 ns  3.64 mW   own-logic goal missed: the tree builder
every stage, margin                                                 prices trunks by layer and built a
0.15 ns                                                             heavier tree
8, 7 with margin 0.30 ns 12.003 mW  +0.458 ns  +0.077 ns  3.62 mW   goal missed, as 7
9, fitted values from    11.829 mW  +0.252 ns  +0.088 ns  3.43 mW   goals met
global route on, margin
0.15 ns
10, 9 with margin        11.818 mW  +0.361 ns  +0.069 ns  3.44 mW   goals met, flat setup +0.262 ns, hold
0.30 ns                                                             +0.033 ns; committed (bbfddce)
======================== ========== ========== ========== ========= ===========================================

Attempt 10's settings are the top's (``flow/ppc_top/grade_133_spare.tcl``: ``route_wire_capacitance``,
set in the global-route stage, and ``setup_margin 0.30``). The levels of the earlier releases define no
``route_wire_capacitance``, so their global-route stage runs as before.

Whole run of attempt 10
-----------------------

The development tree of commit bbfddce rebuilt the top byte for byte as attempt 10's work tree had
(``final.gds``, ``final.def`` and ``final.v`` compared), and its whole sign-off (``-j 8``, 29 minutes, with
``--record``) passed:

    SIGNOFF PASS ppc_top_133_spare: 30 passed; not applicable: frozen, rebuilt, faults, record

with 153.90 mW for the block and 11.818 mW for the top's own logic, setup +0.361 ns (bank 0's ``A_DOUT[11]``
into ``pulse_tdata[11]``) and hold +0.069 ns (``stage_data[60]`` into the FIFO's ``A_DIN``, fast corner).
Its rows are in ``runs/signoff.csv``. The own checks on that layout, each with ``make GRADE=133``:

* ``check-flat``: setup +0.262 ns in functional mode at the slow corner (``u_part3``'s chain end to
  ``scan_out[2]``, then the FIFO read into ``pulse_tdata[11]`` at +0.331 ns), hold +0.033 ns at the fast
  corner (``pulse_tready`` to the FIFO's ``A_ADDR[3]`` and ``scan_in[4]`` to a chain's first flop).
* ``check-ir``: 0.090% in the partition and 0.067% at the top, 0.157% of the 3% limit.
* ``check-current``: the worst grid segment carries 10.6% of its DC limit.
* ``check-skew-top``: ``clk`` registers from 2.023 to 2.439 ns at the slow corner, the FIFO macros at 1.604
  and 1.833 ns.
* ``check-spares``: 621 spares in 45 gate groups and 6 flop groups, every rule holds.
* ``check-floorplan-top``, ``check-scan-top``, ``check-reset-top``, ``check-views-top`` and
  ``check-clock-gates`` pass.

Earlier releases rebuilt
------------------------

A fresh clone of commit 93b57bf, with the global-route stage of attempt 10, rebuilt in a bare environment:
with ``make``, the 1.0 partition and top and the 1.1 ECO top (40 files, equal byte for byte to the release run
of 1.1); with ``make GRADE=133 SPARE_CELLS=off``, release 1.3 (32 files, equal to the release run of 1.3);
with ``make GRADE=133 CLOCK_GATING=off``, release 1.2 (32 files, equal to its development build of
``runs/grade_133_1.rst``). The files are each level's stage databases from floorplan to route, ``final.def``,
``final.gds``, ``final.v`` and the views of each corner. The three rebuilds took 14 minutes together. An earlier fresh clone, of commit 10585a1, had shown the same with the
scripts of that commit.

Before and after
----------------

Partition from the release run of 1.3 and the whole run of 1.4 above; the top's 1.4 figures from the whole
run of attempt 10.
Power is from the sign-off's power check at the typical corner on the sustained workload.

================================ ============== ============== ============== ==============
figure                           partition 1.3  partition 1.4  top 1.3        top 1.4
================================ ============== ============== ============== ==============
cells, routed, without fill      34,105         34,959         14,515         15,065
of them spares                   0              871            0              621
cell area                        582,285 um2    592,095 um2    316,609 um2    329,555 um2
rows filled, routed              57.0%          58.0%          58.6%          61.0%
power                            35.425 mW      35.498 mW      153.54 mW      153.90 mW
top's own logic                                                11.747 mW      11.818 mW
clock class                      5.037 mW       5.167 mW       3.333 mW       3.435 mW
registers                        15.457 mW      15.438 mW      7.916 mW       7.882 mW
combinational                    8.993 mW       8.956 mW       0.497 mW       0.501 mW
SRAMs                            5.937 mW       5.937 mW       0.093 mW       0.093 mW
setup slack, slow corner         +0.732 ns      +0.637 ns      +0.164 ns      +0.361 ns
hold slack, fast corner          +0.087 ns      +0.060 ns      +0.075 ns      +0.069 ns
static IR drop                   0.069%         0.090%         0.070%         0.067%
================================ ============== ============== ============== ==============

The partition's worst setup path is in the log-sum-exp array as before. Its worst hold is at the address of
emission bank 1 (``bank_addr[6]``), the top's at the FIFO's write data (``stage_data[60]`` to ``A_DIN[60]``
of both banks), both at the fast corner. The top's spares draw 11 uW in the power check's instance list.

The FIFO read at the top
------------------------

In release 1.3 the top's worst setup path was the FIFO read into ``pulse_tdata`` at +0.164 ns, with the
macro's clock pin 96 ps after the capture register's. The clock stage now moves each FIFO clock pin to a
buffer of its own on an earlier tree net. In attempt 1, bank 0's clock pin arrived at 1.716 ns at the slow
corner and the capture register's at 2.068 ns, and the path was +0.238 ns (``A_DOUT[51]`` to
``pulse_tdata[51]``). In attempt 4 the same move left +0.065 ns on ``pulse_tdata[0]``: bit 0 leaves bank 0 at
its west end, and a ``buf_2`` that repair put at the pin drove 178 fF, then an ``a22oi_1`` 82 fF with a
slew of 0.83 ns, on wires the repairs had priced a third too light. In attempt 10, with the fitted wire
values, the clock pin arrives at 1.932 ns and the capture register's at 2.295 ns, and the worst FIFO read is
+0.361 ns (``A_DOUT[11]`` into ``pulse_tdata[11]``), still the top's worst path: 0.197 ns better than 1.3.
Its data part is 1.55 ns of wire and gates behind the macro's 5.45 ns access, of which the ``buf_2`` at the
pin driving 179 fF takes 0.50 ns.

CI
--

``.ci/run`` on a fresh clone of commit 93b57bf, with an empty HOME and no kit or flow variables set: 21 of 21
steps passed in 12 minutes 19 seconds. On commit 610865d it had passed 21 of 21 in 11 minutes 56 seconds, the spare partition through placement with ``check-spares-placed``, its equivalence and the
early sign-off of both spare levels among them.
