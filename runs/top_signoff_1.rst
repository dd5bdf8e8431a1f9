Top: first full sign-off run, SIGNOFF PASS
==========================================

Before the whole run, ``--only crossings,structure`` on the routed top failed twice. The crossing search
found the APB hold registers and the request and acknowledge without entries, and the raw core reset
reaching the partitions' ``rst_n`` pins, which are no flip-flops at this level. The configuration now lists
the handshake as two synchronizers, the held address, data and read data as qualified by them, and the
partitions' reset pins as going to each partition's own synchronizer. The structure check found 19 unread
APB inputs (``paddr[1:0]``, ``penable``, ``pwdata[31:16]``), which are listed with their reason.

The first whole run of the top then passed every check, on the partition's signed-off views:

::

    PASS  crossings    7 of 7 items passed
    PASS  lvs          11 of 11 items passed, 477 s
    PASS  drc          3 of 3 items passed, 1240 s
    PASS  levels       1 of 1 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS ppc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=======  =========  ============  ============
mode     corner     setup (ns)    hold (ns)
=======  =========  ============  ============
func     slow       +0.682        +0.316
func     typical    +2.279        +0.182
func     fast       +3.160        +0.104
shift    slow       +1.183        +0.316
shift    typical    +4.051        +0.182
shift    fast       +5.708        +0.104
=======  =========  ============  ============

Other figures: 19,133 cells at synthesis and 24,680 placed in the top, 145,321 cells over all levels, die
3,158.40 x 2,105.46 um, clock latency 1.84 ns with 210 ps of skew over the top's registers and 125 ps at the
port registers, 180 mW on the sustained workload with the four partitions' own power, static drop 0.077%
at the top, no router violations. The goal on the sustained workload (at most 3000 cycles per 1000 frames)
reads 3000. The figures are written to ``signoff.csv``.

The top's timing here uses the partitions' Liberty views, so paths inside a partition and the partitions'
clock latencies against the top's registers are judged only by the project's flat timing check.
