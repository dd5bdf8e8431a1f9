Top: second full sign-off run, SIGNOFF PASS
===========================================

This run signs off the top after the review fixes (DR-17, record ``review_fixes_1.rst``), the merged
stage scripts and the new bench runs, on the partition views of the fourth partition run
(``partition_signoff_4.rst``). It was made with ``signoff run signoff/ppc_top.toml -j 8 --record`` at
commit 5ce6485.

::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed, 225 s
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS ppc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

A whole run just before it, on the same layout and bench but with the partition not yet passed, failed only
``levels`` (the partition's report said FAIL) and ``record`` (the figures had moved from the first top
run: cell area 455,200 to 344,840 um2, die 6,649,884 to 6,389,772 um2, setup +0.682 to +0.442 ns).

=======  =========  ============  ============
mode     corner     setup (ns)    hold (ns)
=======  =========  ============  ============
func     slow       +0.442        +0.319
func     typical    +2.054        +0.174
func     fast       +3.003        +0.074
shift    slow       +2.370        +0.319
shift    typical    +4.825        +0.174
shift    fast       +6.221        +0.074
=======  =========  ============  ============

Worst paths
-----------

=========== ======== ===================================== ===================================== ========
mode, check corner   startpoint                            endpoint                              slack
=========== ======== ===================================== ===================================== ========
func setup  slow     ``scan_en`` (input port)              ``u_part2`` pin ``scan_en``           +0.442
func hold   fast     ``u_pulse_merge.stage_data[41]``      FIFO bank 1 data input                +0.074
shift setup slow     ``u_apb_regs.hold_addr[0]``           ``u_core_regs.cfg_wdata[23]``         +2.370
shift hold  fast     ``u_pulse_merge.stage_data[41]``      FIFO bank 1 data input                +0.074
=========== ======== ===================================== ===================================== ========

The functional setup path is a port budget. ``scan_en`` is timed as a ``clk`` input in functional mode,
so it arrives at 5.50 ns (3.45 ns outside the block from the mean register clock arrival of 2.05 ns) and
needs 1.69 ns of buffers and wire to reach the south-west partition, where the partition's view asks for it
1.18 ns before the clock edge (the test enable of its clock gates). The hold paths in both modes end at the
FIFO macros' data inputs, where one ``dlygate4sd2`` covers the SRAM's hold requirement, so SRAM input hold
dominates. The shift setup path is the APB hold address crossing into the ``clk`` registers, bounded by
its ``set_max_delay`` of one core period.

For more setup margin we would next give ``scan_en`` a buffer at the band's edge above each partition
column, so that the south partitions are not reached through one long chain, and start the partition's
clock-gate enables from a buffer nearer its pin. The top's setup here is 0.24 ns below the first top
run. The smaller band and the removal of the two unloaded scan buffers moved the band's placement, and the
worst path changed from the pulse stream to ``scan_en``. We did not try to win the margin back, since every
corner stays positive.

Other figures
-------------

13,358 cells at synthesis in the sign-off count (12,209 without buffers and ties, planned size 22,000), die
3,096.00 x 2,063.88 um (6,389,772 um2, goal at most 6,650,000), 344,840 um2 of cells, 188.7 mW on the
sustained workload for the whole block at the typical corner, static drop 0.080% (VDD) and 0.063% (VSS) at
the top, clock skew 61 ps and 48 ps at the ``clk`` port registers, coverage 100% of lines and 99.6% of
branches with no exclusion, mutants 93.3% (all) and 100% (control). The two survivors are a partition's
reset synchronizer flop without its reset and ``sum[4]`` stuck at 0 in the array's saturation test, both
seen at no port (the testbench notes, "Mutants seen at no port"). The sustained-workload goal reads 3000
against at most 3000. The figures are written to ``signoff.csv``.
