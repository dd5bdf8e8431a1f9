Release 1.4 of the 133 MHz grade: spare cells
=============================================

Release 1.4 is release 1.3 with spare cells in both levels (specification, "Spare cells";
``runs/spares_1.rst``). This record holds the runs that decide the release so far: ``make signoff-133`` of
1.4 on a fresh clone, the whole sign-off runs of both levels, the byte-for-byte rebuilds of the earlier
releases, and the own checks. The release run itself, ``make signoff`` on a fresh clone with an empty build
folder, has not been made yet.

``make signoff-133`` on a fresh clone
-------------------------------------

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
0.04 mW. Attempt 4 met both goals in its partial run, with the top's worst
setup down to +0.065 ns. Its settings are now the top's (``flow/ppc_top/grade_133_spare.tcl``: flop groups
800 um apart, ``buf_4`` leaves), and ``make GRADE=133 check-spares`` passes on its layout with 45 gate groups
and 6 flop groups (621 spares, 4.1% of the top's cells and 2.3% of its cell area, rows 60.2% filled). That
layout has had no whole sign-off run, so ``make signoff`` still builds release 1.3 of the grade, and the
next step is a whole run of the top and then the release run.

Earlier releases rebuilt
------------------------

With the scripts of this release, ``make`` rebuilt the 1.0 partition and top and the 1.1 ECO top byte for
byte (40 files against the release run of 1.1), ``make GRADE=133 SPARE_CELLS=off`` rebuilt release 1.3 (32
files against the release run of 1.3), and ``make GRADE=133 CLOCK_GATING=off`` rebuilt release 1.2 (32
files against its development build of ``runs/grade_133_1.rst``), all on one fresh clone of commit 10585a1.
The clock and route stages changed after that commit only in code that the levels of those releases do not
reach.

Before and after
----------------

Partition from the release run of 1.3 and the whole run of 1.4 above; the top's 1.4 figures from attempt 1.
Power is from the sign-off's power check at the typical corner on the sustained workload.

================================ ============== ============== ============== ==============
figure                           partition 1.3  partition 1.4  top 1.3        top 1.4
================================ ============== ============== ============== ==============
cells, routed, without fill      34,105         34,959         14,515         15,177
of them spares                   0              871            0              657
cell area                        582,285 um2    592,095 um2    316,609 um2    328,829 um2
rows filled, routed              57.0%          58.0%          58.6%          60.8%
power                            35.425 mW      35.498 mW      153.54 mW      154.24 mW
clock class                      5.037 mW       5.167 mW       3.333 mW       3.751 mW
registers                        15.457 mW      15.438 mW      7.916 mW       7.887 mW
combinational                    8.993 mW       8.956 mW       0.497 mW       0.523 mW
SRAMs                            5.937 mW       5.937 mW       0.093 mW       0.094 mW
setup slack, slow corner         +0.732 ns      +0.637 ns      +0.164 ns      +0.238 ns
hold slack, fast corner          +0.087 ns      +0.060 ns      +0.075 ns      +0.046 ns
static IR drop                   0.069%         0.090%         0.070%         0.065%
================================ ============== ============== ============== ==============

The partition's worst setup path is in the log-sum-exp array as before. Its worst hold is at the address of
emission bank 1 (``bank_addr[6]``), the top's at FIFO bank 1's write data (``stage_data[27]`` to
``A_DIN[27]``), both at the fast corner.

The FIFO read at the top
------------------------

In release 1.3 the top's worst setup path was the FIFO read into ``pulse_tdata`` at +0.164 ns, with the
macro's clock pin 96 ps after the capture register's. The clock stage now moves each FIFO clock pin to a
buffer of its own on an earlier tree net. At the slow corner bank 0's clock pin arrives at 1.716 ns and the
capture register's at 2.068 ns, 0.35 ns earlier, and the path is +0.238 ns (``A_DOUT[51]`` to
``pulse_tdata[51]``), the top's worst. The rest of the gain went to the data wire: bank 0 sits west of
bank 1, the output registers at the east edge, and a ``buf_1`` from repair drives 166 fF of it with a slew
of 1.05 ns (0.83 ns). Sizing that buffer, or output registers nearer bank 0, is the next step.

CI
--

``.ci/run`` on a fresh clone of commit 610865d, in a bare environment: 21 of 21 steps passed in 11 minutes
56 seconds, the spare partition through placement with ``check-spares-placed``, its equivalence and the
early sign-off of both spare levels among them.
