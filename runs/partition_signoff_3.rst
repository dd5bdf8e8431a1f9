Partition: third full sign-off run, SIGNOFF PASS
=================================================

After the clock gates of the configuration registers were opened in reset, the GDS merge learned to fold
identical duplicate layouts, and the new testbench cases and coverage exclusions landed, the third whole run
passed every check:

::

    PASS  gatesim      24 of 24 items passed
    PASS  coverage     78 of 78 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1124 s
    SIGNOFF PASS ppc_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=======  =========  ============  ============
mode     corner     setup (ns)    hold (ns)
=======  =========  ============  ============
func     slow       +0.710        +0.264
func     typical    +1.702        +0.153
func     fast       +2.212        +0.081
shift    slow       +14.001       +0.264
shift    typical    +14.691       +0.153
shift    fast       +15.076       +0.081
=======  =========  ============  ============

Other figures of the run: 33,691 cells at synthesis, 39,132 placed, standard-cell area 619,217 um2 (66.2% of
the core), die 1,512.96 x 865.62 um, clock latency 1.11 ns with 121 ps of skew and 74 ps at the port
registers, 38.6 mW on the sustained workload, static drop 0.090% from the partition's own TopMetal1 pins,
no router violations. The figures are written to ``signoff.csv`` (``--record``).

The setup slack fell from +1.008 ns in the second run to +0.710 ns. The rebuild moved the clock tree and the
repair buffers; the worst path is still inside the partition and the run meets timing everywhere, so nothing
was changed for it.
