Partition: fourth full sign-off run, SIGNOFF PASS
=================================================

This run signs off the partition after the review fixes (DR-17 and the confidence table, record
``review_fixes_1.rst``), the merged stage scripts (``flow_common_1.rst``) and the new bench runs. It was
made with ``signoff run signoff/ppc_part.toml -j 8 --record`` at commit 5ce6485, on the layout that
``make gds-part views-part`` builds there.

::

    PASS  bench        15 of 15 items passed, 118 s
    PASS  coverage     3 of 3 items passed, 267 s
    PASS  gatesim      24 of 24 items passed, 416 s
    PASS  mutants      2 of 2 items passed, 541 s
    PASS  drc          3 of 3 items passed, 1015 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS ppc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run before this one, at commit dca8aac, failed only ``gatesim``: every bench run from two of the
random start states stopped at 1.1 ns with ``ERROR core in reset, yet chunk_tready 1 creq_valid 1
pulse_tvalid 1``. A reset synchronizer that starts asserted gives the flops behind it no falling edge, so an
edge-driven simulation clears them only at the first clock edge of the power-on reset. The bench now opens
that first window at the first clock edge in reset and keeps 0.1 ns after the fall for every later reset.
A pre-layout ``--only`` run on the same layout had also failed ``power`` and ``ir``, because the workload
read 3002 cycles per 1000 frames on the netlist from end-of-chunk record jitter over only five chunks; the
workload now runs 64 chunks a partition and reads 3000.

=======  =========  ============  ============
mode     corner     setup (ns)    hold (ns)
=======  =========  ============  ============
func     slow       +0.851        +0.225
func     typical    +1.765        +0.128
func     fast       +2.237        +0.047
shift    slow       +13.820       +0.225
shift    typical    +14.600       +0.128
shift    fast       +15.039       +0.047
=======  =========  ============  ============

Worst paths
-----------

=========== ======== ================================= ========================================= ========
mode, check corner   startpoint                        endpoint                                  slack
=========== ======== ================================= ========================================= ========
func setup  slow     ``u_core.u_array.vector_q[43]``   ``u_core.u_array.y23[1][7]``              +0.851
func hold   fast     ``u_core.u_sram_if.checkpoint_addr[4]`` checkpoint store ``A_ADDR[4]``      +0.047
shift setup slow     ``u_emission...product1[5]``      ``scan_out[0]``                           +13.820
shift hold  fast     ``u_core.u_sram_if.checkpoint_addr[4]`` checkpoint store ``A_ADDR[4]``      +0.047
=========== ======== ================================= ========================================= ========

The functional setup path is the log-sum-exp loop: from the array's input vector register through the
sums, the first pairwise maximum and its correction table into the level-1 register ``y23``. Its data path
is 7.09 ns over about 50 cells (launch clock at 1.266 ns, arrival 8.359 ns), against 8.62 ns less 0.26 ns
of uncertainty, 0.32 ns of setup and 0.15 ns of clock skew. The largest stages are repair buffers and
inverters on the high-fanout sum bits (0.53 ns in one ``inv_1``). The hold paths in both modes end at the
checkpoint store's address pins, whose hold requirement at the fast corner is covered by one
``dlygate4sd2`` (0.18 ns), so SRAM input hold dominates. The shift setup path is the port budget of
``scan_out[0]`` (24 ns of the 40 ns cycle outside).

For more setup margin we would next upsize the sum bits' drivers so that the repair does not string
``inv_1`` and ``buf_1`` cells on them, and place the array's ``y01`` and ``y23`` registers nearer the sums;
the loop takes no extra register ("Known risks" of the specification). The hold margin at the SRAMs is the
thinnest figure of the partition and rests on the kit's SRAM Liberty.

Other figures
-------------

33,390 cells at synthesis (planned size 34,000, at most 51,000), die 1,506.72 x 861.84 um (1,298,552 um2,
goal at most 1,310,000), 612,150 um2 of cells, 42.2 mW on the sustained workload at the typical corner,
static drop 0.064% (VDD) and 0.090% (VSS), clock skew 126 ps with 54 ps at the port registers, coverage
100% of lines and 99.5% of branches with no exclusion, mutants 96.7% (all) and 95% (control). The two
survivors are ``u_emission.collect_bank`` (a constant bit of ``level_slot == SLOTS - 1``) and
``forward_begin`` inverted in ``slot_direction``. The testbench record explains both as equivalent at the
ports (the testbench notes, "Mutants seen at no port"). The figures are written to ``signoff.csv``.
