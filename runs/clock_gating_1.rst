Release 1.3, clock gating of the 133 MHz grade
==============================================

Release 1.3 turns the register enables of the 133 MHz grade into clock gates, with the RTL, outline and pins
of release 1.2. The runs below were made on one build folder, one level at a time, the layouts with
``make GRADE=133`` on 4 threads (about two minutes a level to GDS), and the power checks with
``signoff run signoff/ppc_part_133_gated.toml --only power,slack,clocks,electrical`` into folders of their
own. Release 1.2's figures come from its release run.

Synthesis
---------

The first gated synthesis gated 376 bits, all of them behind the RTL's configuration gate, and none of the
4,234 enabled registers of the core::

    [SEQ-011] module ppc_part: 63 clock gates for 376 bits, of which 0 keep a multiplexer; no gate for 1 bits
    in small sets and 252 with a late or untimed enable

The reset reaches the core only through the kept reset synchronizer, which synthesis does not see through.
With the reset port named it gated 4,207 bits. With the registers that have an asynchronous reset left out
(504 bits) and none behind an RTL gate, it gated 3,216 bits behind 553 gates (attempt A). The registers with
an asynchronous reset stay out for the reason that the specification gives ("Clock gating").

The gated partition netlist has 6,710 fewer cells than release 1.2's. By cell type the hold multiplexers
account for it (``a22oi`` -1,907, ``inv`` -1,699, ``buf`` -956 on the select nets, ``o21ai`` -951, ``nand2``
-783, ``a21o`` -392), and the placed netlist was proved equal to the RTL (``make GRADE=133 equiv-part``,
EQUIVALENT in 23 s).

Enable activity and the goals
-----------------------------

``make GRADE=133 enable-activity`` measured every gate's enable on the sustained workload. The array's
stage registers, most of the posterior and the bank address load in every cycle (954 bits, duty 1.000 in the
window), and their estimate was a loss of 1 to 360 uW a group, so they were left out from attempt B on. The
first version of the estimate counted a group's share of the tree in every cycle and left out the buffer
behind each gate. It was put in line with the method of the specification, the share in held cycles and the
gate's own buffer counted, before the goals were set. The estimate for the gated sets of attempt B:

    total: clock pin 9.594 mW + hold 0.172 mW + clock tree 3.593 mW - gates 1.370 mW = saving 11.989 mW an instance, 24.8% of the 1.2 level's 48.27 mW
    total: clock pin 8.027 mW + hold 0.035 mW + clock tree 2.735 mW - gates 0.689 mW = saving 10.109 mW an instance, 45.6% of the 1.2 level's 22.17 mW

The goals are set at this estimate: the partition at most 36.2 mW, the whole block 157.1 mW and the top's
own logic 11.9 mW. Attempt A had been routed and measured (38.80 mW) before the goals were set, the others
after.

Attempts on the partition
-------------------------

Each attempt was routed and measured with the power, slack, clock and electrical checks of the sign-off
(typical corner for power, slow for setup and fast for hold):

======= ================================================ ======= ======= ======= ======= ======= =======
attempt change                                           power   clock   flops   logic   setup   hold
                                                         (mW)    (mW)    (mW)    (mW)    (ns)    (ns)
======= ================================================ ======= ======= ======= ======= ======= =======
1.2     no gates of synthesis                            48.27   8.52    23.99   9.82    +0.712  +0.075
A       synthesis's groups (up to 6 a gate), 553 gates   38.80   9.10    15.35   8.42    +0.840  +0.084
B       groups up to 8, loads of every cycle left out,   38.71   8.26    15.47   9.04    +0.517  +0.087
        301 gates
C       B with ``buf_4`` leaves in the tree              37.27   6.78    15.43   9.11    +0.803  +0.061
D       C without ``buf_16`` inside the tree             37.54   7.19    15.43   8.98    +0.475  +0.095
E       C with one gate per enable, 46 gates             35.43   5.04    15.46   8.99    +0.732  +0.087
======= ================================================ ======= ======= ======= ======= ======= =======

In A the clock class grew by 0.58 mW, while the flops saved 8.64 mW. The clock stage put a buffer behind
nearly every gate (762 behind the 556 gates, 2.63 mW), and the 556 gates drew 2.20 mW. The tree above the
gates kept 234 buffers and 4.26 mW: its power follows the wire it spans more than its sink count. B removed
the gates that switch in every cycle and 131 gates with them. In B the tree's last level held 201 buffers,
168 of them ``buf_8`` and ``buf_16`` for the tree builder's own slew aim of 92.5 ps, and drew 3.64 mW. With
``buf_4`` as the leaf cell (C) that level fell to 1.62 mW, and the largest register clock slew rose from 95
to 115 ps at the clock stage. D barred ``buf_16`` from the inside of the tree: the builder used 942 buffers
instead of 818 and the clock class rose by 0.41 mW, so D was taken back. Synthesis splits one enable's
registers over gates of up to eight by the gate's drive, 301 gates for 46 enables. E keeps one gate for each
enable in the scan-swap stage and lets the tree builder build behind it, which took 258 gates and their
buffers off the main tree. E meets the partition goal with 0.8 mW to spare and is the layout of release 1.3.

Top
---

The top was built on the partition views of each attempt. The first top on the views of E failed routing
with 17 spacing markers on Metal4, all at pins of ``u_part0`` and ``u_part1``::

    [WARNING DRT-9910] 17 violations are left after 14 rounds; this layout does not close.

At each marker the partition's own wire into the pin ends inside the pin, 0.4 um below its top, and the
abstract writer had put that piece under OBS. The top's router ended its wire 0.04 um from it. The
partition abstract of release 1.3 now joins such pieces to their pins. Joining only the pieces that overlap a
pin left 10 markers at pieces that touch a joined one end to end. Joining every piece of the 3 um exact band
that touches a pin or a joined piece (206 pieces) routed clean. The views check holds each joined piece to
the band and to its pin (``--pin-stubs``), and fails on a case with one piece moved 1 um away
(``make GRADE=133 check-views-stub-case``).

A top with ``buf_4`` leaves read a clock slew of 421 ps at the clock stage: the top's leaves also drive the
partitions' clock pins over long wires, so the top keeps the tree builder's own leaves. It keeps one gate per
enable (227 gates of synthesis for 29 enables). The routed top's flow figures are +0.17 ns setup and
+0.10 ns hold, with 0 router violations.

Gating checks
-------------

The enable paths into the gates, timed in a session of the layout tool on the routed partition with the
parasitics of the sign-off run of E, one corner a session::

    slow setup: u_core.u_queue.record[25]$_DFFE_PP_ to clockgate$_300, clock gating check, 0.749 ns slack
    fast hold:  u_core.u_sram_if.emission_read_pending$_DFF_PN0_ to clockgate$_232, 0.318 ns slack

Both are wider than the partition's worst register paths, so the sign-off's setup and hold items at both
corners, which hold the gating checks too, name register paths.

Checks on the gated layouts
---------------------------

On the layouts of E and the top built on them, with ``make GRADE=133``: scan shift through the 4 partition
chains (9,612 shift checks, 0 errors) and the top's 6, the four-state reset run of both levels, the floorplan
checks, the views checks, the clock gate check and the skew check passed. The insertion delay at the slow
corner rose from 1.221 to 1.421 ns in the partition and from 1.905 to 2.284 ns at the top, and the spread of
the register arrivals from 0.288 to 0.342 ns and from 0.317 to 0.494 ns.

Whole sign-off runs
-------------------

Both levels were then signed off in whole runs, one at a time, with ``--record`` for their new rows in
``runs/signoff.csv``. The first whole partition run failed ``lock``, because the README of ``tests/cases`` had
been edited beside the new clock gate cases; the README went back to its locked text::

    fail files: 1 of 176 locked files are missing or changed: tests/cases/README.rst
    SIGNOFF PASS ppc_part_133_gated: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ppc_top_133_gated: 30 passed; not applicable: frozen, rebuilt, faults, record

    goals: power_mw 153.54 (at most 157.1), top_logic_power_mw 11.747 (at most 11.9)
    setup/func/slow_1p08V_125C 0.16412 ns, u_pulse_merge.u_fifo_bank0.u_macro/A_DOUT[18] to u_pulse_merge.pulse_tdata[18]$_DFFE_PN0P_/D
    hold/func/fast_1p32V_m40C 0.075164 ns, u_pulse_merge.stage_data[46]$_DFFE_PP_/Q to u_pulse_merge.u_fifo_bank1.u_macro/A_DIN[46]

=========================== ============= ============= ============= =============
figure                      partition 1.2 partition 1.3 top 1.2       top 1.3
=========================== ============= ============= ============= =============
power (mW)                  48.27         35.42         215.25        153.54
top's own logic (mW)                                    22.08         11.75
clock class (mW)            8.52          5.04          5.74          3.33
cells at synthesis          33,855        29,011        13,407        9,657
cell area (um2)             615,796       582,285       349,573       316,609
setup, slow corner (ns)     +0.712        +0.732        +0.529        +0.164
hold, fast corner (ns)      +0.075        +0.087        +0.110        +0.075
static IR drop              0.083%        0.069%        0.088%        0.070%
=========================== ============= ============= ============= =============

The top's worst setup path is now the FIFO's read into the output register. The FIFO macro's clock pin sees
the edge at 2.271 ns and the capture register at 2.175 ns, the macro's clock to output takes 5.468 ns, and
the register's setup 0.360 ns. In the 1.2 top the FIFO's clock pin saw the edge at 2.010 ns, and the worst
FIFO read path (into ``spare_data``, gated in 1.3) had +0.535 ns. We would look at the FIFO macros' place
in the tree first if the top needs margin.

Rebuilds
--------

With the current sources, ``make GRADE=133 CLOCK_GATING=off`` rebuilt the 32 DEF, GDS, netlist, database and
view files of release 1.2 byte for byte, and ``make`` the 40 files of the 1.0 partition and top and the 1.1
ECO top. The synthesized netlists of both grades without gates were equal to the earlier ones too.

CI
--

``.ci/run`` on a fresh clone of commit f4d1268, with a bare environment and an empty home folder, passed 20
of 20 steps in 10 min 8 s, the gated partition's placement, its clock gate checks and its equivalence among
them (``equiv-part-133``, 10 s).

make signoff-133 on a fresh clone
---------------------------------

``make signoff-133`` (release 1.3) on a fresh clone of commit e02f806, with an empty build folder and a bare
environment, passed 23 of 23 steps in 89 minutes. The routed DEF and GDS of both levels equal those of the
development build byte for byte, and both sign-off runs gave the same figures (35.425 and 153.54 mW)::

    SIGNOFF PASS ppc_part_133_gated: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ppc_top_133_gated: 31 passed; not applicable: frozen, rebuilt, faults
    compare_handoff_sdc: 17 of 24 worst slacks equal, largest difference 0.0056 ns, 0.0100 ns allowed
    check_no_512x64: 93 views scanned, 0 with the 512x64 macro
    check_no_512x64: 30 of 30 expected files present

Flat timing across the hierarchy, with the kit's cell Liberty, gives +0.119 ns setup at the slow corner
(``u_part3`` to the top's ``scan_out[0]``, then the FIFO read at +0.124 ns) and +0.053 ns hold at the fast
corner. Not run here: the release run, ``make signoff`` with all five levels.
