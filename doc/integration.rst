=================================
Olandbridge-PPC integration notes
=================================

Olandbridge-PPC is delivered as one hard block, ``ppc_top``, which holds four
placed copies of the hardened partition ``ppc_part``. It takes 256-frame well
chunks on a 64-bit stream, asks the upstream for them on a request port, sends
64-bit pulse records out on a second stream and is set up over APB. These notes
give what a chip integrator needs around it. Port behaviour is specified in the
"Olandbridge-PPC interface", and sizes, floorplan and clocking in the
"Olandbridge-PPC specification".

Hand-off views
==============

``make handoff`` gathers the views of both levels into ``build/handoff``. The
GDS, abstracts and Liberty views come from each level's build, and the
netlists and parasitics from the sign-off command's last whole run of the
level (``build/signoff/<level>``). The top's GDS holds the partition's own
layout four times, and the hand-off checks that before it checks that every
file below is present and that no view names the withdrawn 512x64 SRAM.

=============================== =============================================== ==============================
view                            file                                            made by
=============================== =============================================== ==============================
GDS                             ``<level>.gds``                                 ``gds-part``, ``gds-top``
LEF abstract                    ``<level>.lef``                                 ``views-part``, ``views-top``
Liberty, slow, typ and fast     ``<level>.<corner>.lib``                        ``views-part``, ``views-top``
netlist (routed, no fill)       ``<level>.v``                                   sign-off run
parasitics of each corner       ``<level>.<pvt>.spef``                          sign-off run
constraints, functional         ``<level>.func.<corner>.sdc``                   ``handoff-sdc``
constraints, scan shift         ``<level>.shift.<corner>.sdc``                  ``handoff-sdc``
=============================== =============================================== ==============================

Here ``<corner>`` is ``slow``, ``typ`` or ``fast``, and ``<pvt>`` is
``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C`` in the same
order. The partition's abstract shows its TopMetal1 supply straps as pins with
free tracks between them, so the top routes signals over it on TopMetal1. The
top's abstract obstructs Metal1 to TopMetal1 over the whole block and has its
signal pins on the edges where they are placed, with its TopMetal2 supply
straps as pins and nothing else on that layer. Each Liberty view is written
from the routed level with the router's extraction, one corner a session, from
the functional constraints less the driving cell of the slow library.
``make check-views-part`` and ``check-views-top`` hold each abstract to the
routed DEF (outline, pin layers, edges and shapes, supply pins) and each
Liberty view to the netlist's ports. They also require each corner to be
faster than the one before it, and read and time every corner's view around
one instance of the block.

The committed constraints (``constraints/<level>.<mode>.sdc``) take their port
budgets from procedures that come with the sign-off command. The hand-off
carries them as the timer resolves them on the routed database with the
signed-off parasitics, so they read in any timer without those procedures.
Each port budget counts from a ``-reference_pin``, the register nearest the
mean clock arrival at one corner, and that register differs from corner to
corner. So the constraints are written in one session for each corner, with
that corner's libraries and parasitics alone, as the sign-off command times
one corner a session, and a timer reads the file of the corner that it times.
``make check-handoff-sdc`` times the hand-off netlists and parasitics once
with the committed constraints and once with the written file of the same
corner, a level, mode and corner a session, at all three corners, and requires
every worst setup and hold slack to agree within 0.01 ns. The three files of a
mode differ only in their reference pins and in the comment that names the
libraries read. ``make handoff-timing`` times the top from the hand-off folder
alone, with the partitions as their netlists and their own parasitics and each
corner's written file.

Release 1.1
-----------

Release 1.1 refuses APB writes to the read-only registers with ``apb_pslverr``
(interface, "APB registers"). It is an ECO on the 1.0 top's routed database,
and ``make handoff-eco`` gathers its views into ``build/handoff-1.1`` by the
same rules as above. Between the two hand-offs:

=============================== ===============================================================
view                            change from 1.0 to 1.1
=============================== ===============================================================
``ppc_part.*``                  none, the same files
``ppc_top.lef``                 none, equal byte for byte, so pins, outline and obstructions
                                stay
``ppc_top.<corner>.lib``        same pins and arcs; delays and constraints move by at most
                                2.1 ps at the slow and 0.9 ps at the fast corner
``ppc_top.gds``, ``.v``,        three new gates and two removed ones beside the register file,
``.spef``                       with the nets that they touch rerouted
``ppc_top.<mode>.<corner>.sdc`` written again on the ECO database, same commands and budgets;
                                the ``pclk`` ports count from ``u_apb_regs.hold_wdata[1]`` at
                                the typical and ``u_apb_regs.apb_prdata[20]`` at the fast
                                corner in place of ``apb_prdata[3]`` and ``apb_prdata[12]``,
                                now the registers nearest the mean ``pclk`` arrival there; the
                                slow corner's reference pins and every ``clk`` one stay
=============================== ===============================================================

The figures are from the release run of 1.1 (``runs/eco_1.rst``), and the
reference pins from the constraints written one corner a session on the same
databases.

Release 1.2, 133 MHz grade
--------------------------

Release 1.2 adds a speed grade of the 1.1 design at 7.5 ns (133.3 MHz).
``make GRADE=133 handoff`` gathers its views into ``build/handoff-1.2`` under
the same file names. The partition cell keeps the name ``ppc_part`` in both
grades, so a chip takes the views of one grade. The outline, the pins, their
edges and order, and the supply straps at the top's TopMetal2 are those of
1.0 and 1.1, so the chip floorplan takes either grade. What differs at the
block's boundary:

=============================== ===============================================================
item                            133 MHz grade against 116 MHz
=============================== ===============================================================
``clk`` period                  7.5 ns in place of 8.62 ns; ``pclk`` 20 ns and shift 40 ns
                                as before
port budgets                    unchanged in ns (table "Port budgets")
``clk`` insertion, slow corner  1.624 to 2.012 ns at every register (flat timing check), the
                                top's own 1.866 to 1.984 ns
``clk`` insertion, fast corner  0.746 to 0.896 ns, the top's own 0.808 to 0.869 ns
``pclk`` insertion              0.273 to 0.349 ns slow, 0.120 to 0.152 ns fast
                                (``check-skew-top``)
power, sustained workload,      215.2 mW (about 179 mA at 1.20 V), of which 48.3 mW in each
typical corner                  partition and 22.2 mW in the top's own logic
static IR drop                  0.083% in a partition and 0.088% in the top, 0.170% of the
                                3%
scan capture                    on the shift clock, with ``scan_en`` low for one 40 ns edge of
                                one clock (interface, "Scan and clock gates")
=============================== ===============================================================

The functional hand-off constraints of the grade hold ``scan_en`` at 0, and
the shift constraints time it against the shift clock. Timed from the hand-off folder with
the partitions as their views, the top's functional setup slack is +0.530 ns
at the slow corner (``pulse_tready`` to a skid counter, the worst path and one
that touches no scan port), within 1 ps of the sign-off's +0.529 ns, with the
constraints written one corner a session (``runs/handoff_corners_1.rst``), and
its hold slack +0.110 ns at the fast corner. The sign-off figures are from the
grade's sign-off runs and own checks (``runs/grade_133_1.rst``), whose layouts
the release run of 1.2 rebuilt byte for byte (``runs/release_1_2.rst``).

Release 1.3, 133 MHz grade with clock gates
-------------------------------------------

Release 1.3 is the 133 MHz grade with the clocks of enabled registers gated
(specification, "Clock gating"). ``make GRADE=133 handoff`` gathers its views
into ``build/handoff-1.3`` under the same file names, and
``make GRADE=133 CLOCK_GATING=off handoff`` still builds release 1.2. The
outline, the pins, their edges and order, the supply straps, the port budgets
and the constraints are those of release 1.2, so a chip takes either release of
the grade. What differs at the block's boundary:

=============================== ===============================================================
item                            release 1.3 against 1.2
=============================== ===============================================================
power, sustained workload,      153.5 mW (about 128 mA at 1.20 V) in place of 215.2 mW, of
typical corner                  which 35.4 mW in each partition (48.3 mW) and 11.7 mW in the
                                top's own logic (22.1 mW)
``clk`` insertion, slow corner  partition 1.178 to 1.520 ns at its registers (1.000 to 1.288),
                                top 1.900 to 2.394 ns (1.635 to 1.952)
``clk`` insertion, fast corner  partition 0.510 to 0.679 ns (0.450 to 0.577), top 0.806 to
                                1.070 ns (0.719 to 0.871)
register arrival spread, slow   partition 0.342 ns (0.288), top 0.494 ns (0.317)
static IR drop                  0.069% in a partition (0.083%) and 0.070% in the top (0.088%),
                                0.139% of the 3%
clock gates                     46 in a partition (3 of the RTL) and 29 at the top (1 of the
                                RTL), each with its test enable on ``scan_en``
=============================== ===============================================================

The insertion delays and spreads come from ``make GRADE=133 check-skew-part``
and ``check-skew-top`` on the routed layouts (register clock pins, extracted
parasitics), and the power and drop from the grade's sign-off runs, all in the
release run of 1.3 (``runs/release_1_3.rst``). A partition pin of release 1.3's abstract may
carry short pieces of the partition's own wire that touch it, within 3 um of
the edge, so that the level above routes to the pin as one shape. The scan
chains, their lengths and the capture scheme are those of release 1.2. A
register behind a closed gate keeps its value in the capture cycle.

Release 1.4, 133 MHz grade with spare cells
-------------------------------------------

Release 1.4 is release 1.3 with spare cells in both levels, so that a logic
fix found after the base layers are made can be made in the metal and via
layers alone (specification, "Spare cells"). ``make GRADE=133 handoff``
gathers its views into ``build/handoff-1.4``, ``make GRADE=133
SPARE_CELLS=off handoff`` builds release 1.3 and ``make GRADE=133
CLOCK_GATING=off handoff`` release 1.2. The outline, the pins, their edges and
order, the supply straps, the port budgets and the constraints are those of
release 1.3.

======================== =============================== ================================
spares                   partition (each of the four)    top's own logic
======================== =============================== ================================
gate groups              61                              45
flop groups              13 on ``clk``                   5 on ``clk``, 1 on ``pclk``
``sg13g2_inv_1``         122                             90
``sg13g2_nand2_1``       122                             90
``sg13g2_nor2_1``        122                             90
``sg13g2_a21oi_1``       61                              45
``sg13g2_xor2_1``        61                              45
``sg13g2_mux2_1``        61                              45
``sg13g2_buf_8``         61                              45
``sg13g2_sdfrbpq_1``     52                              24
``sg13g2_slgcp_1``       13                              6
``sg13g2_tielo``         196                             141
======================== =============================== ================================

Every row point of a level lies within 150 um of each gate type and within
400 um of a spare flop (800 um at the top), measured along paths round the
SRAMs and partitions.
The groups stand on the rows, clear of a 15 um strip along each SRAM's pin
edge and of the partitions' pin bands. Every spare instance is named
``spare_gNN_*`` or ``spare_fNN_*``, so the routed DEF of each level gives the
places, and ``runs/ppc_part_133_spare_spares.png`` and
``runs/ppc_top_133_spare_spares.png`` mark the groups.

Each input of a spare gate and the D input of each spare flop is on a
``sg13g2_tielo`` of its own group (nets ``spare_<group>_low_<k>``), with at
most 8 loads a tie. Gate outputs are open. The four flops of a flop group sit
behind the group's clock gate, which the tree clocks, with its test enable on
``scan_en`` and its enable on the group's first flop (net
``spare_<group>_enable``), which reset clears and whose D input is tied low.
The spare flops are on the scan chains and on the level's reset net, so they
shift in test and hold still from reset on in functional mode.

A metal-only change uses them so: cut the spare's inputs off the tie net,
connect them and the spare's output to the nets of the fix (moving the old
driver or loads where the fix needs), and route those nets again in Metal1 to
TopMetal2. To use a flop group's flops, move the clock gate's enable off the
first flop onto the fix's enable. The cells, their places and the filler cells
stay as they are. ``make GRADE=133 metal-eco-part`` runs such a change from a
change script of its own (``runs/spare_trial_1.rst``).

The scan chains grow by the spare flops. Chains 0 to 3 hold 4,840 to 4,844
flops (1,209 to 1,211 in each partition), chain 4 holds 3,285 and chain 5 67.

At the slow corner the partition's registers see ``clk`` 1.201 to 1.559 ns
after its pin (spread 0.358 ns), and the top's 2.023 to 2.439 ns (0.416 ns).
The top's FIFO macros are clocked from earlier tree nets than in 1.3, at 1.604
and 1.833 ns, so their read data has more of the cycle (fast corner: 0.696 and
0.805 ns against 0.877 to 1.063 ns at the registers). These figures come from
``make GRADE=133 check-skew-part`` and ``check-skew-top`` on the layouts of the
whole sign-off runs in ``runs/release_1_4.rst``.

Release 1.5
-----------

Release 1.5 judges each chunk beat in the cycle it transfers on the port
(interface, "Chunk stream"). An upstream that keeps its duties sees no
difference. One that sends a beat before the request that asks for it, or in
the cycle of that request, now gets the documented outcome whatever waits in
the router's slice, and such a beat no longer takes a place in the slice.
Both grades take the change as an ECO on their released top:

=============================== ==================================================================
view                            change
=============================== ==================================================================
``ppc_part.*``                  none, the grade's released files
``ppc_top.lef``                 116 MHz: none, equal byte for byte to 1.1's. 133 MHz: equal to
                                1.4's but for the antenna figures of ``chunk_tdest[0]`` and
                                ``[1]``, whose nets gained a buffer
``ppc_top.<corner>.lib``        same pins and 443 arcs. Read around one block instance, its setup
                                and hold at the pins lie within 1 ps of the released top's views
``ppc_top.gds``, ``.v``,        54 cells added and 11 removed beside the router and the register
``.spef``                       file (116 MHz, the 1.1 change included), 56 added and 7 removed
                                beside the router (133 MHz), with the nets that they touch
                                rerouted; every other cell in place
``ppc_top.<mode>.<corner>.sdc`` written again on the ECO database. The port budgets count from the
                                reference registers of the level's sign-off run
=============================== ==================================================================

``make handoff-router`` gathers the 116 MHz views into ``build/handoff-1.5``
and ``make GRADE=133 handoff-router`` the 133 MHz ones into
``build/handoff-1.5-133``, under the same file names as before. The figures
come from the release run of 1.5 (``runs/release_1_5.rst``).

Outline and pins
================

The block is a rectangle of 3,096.00 x 2,063.88 um (1.5 : 1), with the four
partitions in a 2 x 2 array in the south and the top's band, with its two FIFO
macros, along the north edge. Every signal pin lies in the band's height or on
the north edge, in the order below. Side pins are on Metal3 at a 1.92 um
pitch and north pins on Metal4 at 1.68 um. The supply pins are described under
"Power".

========= ======================================================= ========================= =====
edge      pins, in order                                          span (um)                 count
========= ======================================================= ========================= =====
west      ``chunk_tvalid``, ``chunk_tready``, ``chunk_tlast``,    y = 1,860.48 to 1,998.72  73
          ``chunk_tdest[1:0]``, ``chunk_tdata[0]`` to
          ``chunk_tdata[63]``, ``creq_valid``, ``creq_ready``,
          ``creq_dest[1:0]``, north to south
east      ``pulse_tvalid``, ``pulse_tready``, ``pulse_tlast``,    y = 1,791.36 to 1,921.92  69
          ``pulse_tid[1:0]``, ``pulse_tdata[0]`` to
          ``pulse_tdata[63]``, north to south
north     ``clk``, ``rst_n``, ``scan_en``, ``scan_in[5:0]``,      x = 907.20 to 1,070.16    98
          ``scan_out[5:0]``, ``pclk``, ``presetn``, the APB
          controls, ``apb_paddr``, ``apb_pwdata``,
          ``apb_prdata``, west to east
south     none
========= ======================================================= ========================= =====

The top's abstract obstructs Metal1 to TopMetal1 over the whole block, so the
chip routes over it on TopMetal2 only, between the supply straps.

Clocks and resets
=================

=========== ============================================================================
port        requirement
=========== ============================================================================
``clk``     116 MHz (8.62 ns) in functional mode, 25 MHz in shift. Chunk, request and
            pulse ports are synchronous to it.
``pclk``    50 MHz (20 ns), asynchronous to ``clk``, 25 MHz in shift. APB ports are
            synchronous to it.
``rst_n``   core reset, active low, asserted asynchronously. It must stay low for at
            least 4 ``pclk`` and 4 ``clk`` cycles (80 ns with the nominal clocks).
``presetn`` APB reset, active low, asserted asynchronously. It must stay low for at
            least 4 ``pclk`` cycles (80 ns).
=========== ============================================================================

Both clocks must run while ``rst_n`` is low, and ``pclk`` while ``presetn`` is
low, because each reset is seen and released through synchronizers in those
clocks and its minimum length counts their cycles. The two resets may be
asserted and released in any order and either may be asserted alone. After
the core reset rises, ``STATUS`` reads without ``apb_pslverr`` about 4
``pclk`` cycles later, and after ``presetn`` rises the slave takes transfers
again after about 4 ``pclk`` cycles. What each reset clears is given in the
interface, "Resets".

The block builds its own clock trees from the ``clk`` and ``pclk`` pins. The
chip's tree ends at those pins and balances them with the insertion delay
below, measured on the signed-off layouts with extracted parasitics: ``clk``
by the flat timing check (``make check-flat``, kit Liberty) and ``pclk`` by
``make check-skew-top``, both in the release run.

============================================ ================== ==================
clock insertion from the pin, ns              slow corner        fast corner
============================================ ================== ==================
``clk``, every register of the block          1.636 to 2.001     0.721 to 0.935
``clk``, the top's own registers              1.907 to 2.001     0.800 to 0.889
``clk``, the partitions' registers            1.636 to 1.980     0.721 to 0.935
``pclk``, every register                      0.364 to 0.423     0.156 to 0.184
============================================ ================== ==================

The partitions' registers are clocked up to 0.26 ns (slow) and 0.09 ns (fast)
ahead of the top's on average, which the flat timing check includes.

Port budgets
============

The budgets are what the block's constraints leave outside the block. Each
counts from the mean clock arrival at the registers, so the chip's tree must
deliver ``clk`` and ``pclk`` with the latency above.

================================= ======= ============== =============== ==================
ports                             clock   input (ns)     output (ns)     mode
================================= ======= ============== =============== ==================
chunk stream and requests         clk     3.9            3.9             functional
pulse stream                      clk     3.45           3.45            functional
APB                               pclk    10.0           10.0            functional
scan chains 0 to 4, ``scan_en``    clk     3.45           3.45            functional
scan chain 5                      pclk    8.0            8.0             functional
every port                        both    16.0           16.0            shift, 40 ns clocks
================================= ======= ============== =============== ==================

Minimum input and output delays are 0 throughout. The inputs are driven by
``sg13g2_buf_4`` and the outputs load 20 fF in the constraints. The resets
have no budget. Their assertion is bounded to one ``clk`` period inside the
block, and their release is retimed by the synchronizers.

Chunk stream and requests
=========================

The chunk stream and the request port sit on the west edge and are timed with
3.9 ns of the 8.62 ns cycle outside the block, in both directions. The upstream
has these duties:

* answer every ``creq`` transfer with exactly one chunk for ``creq_dest``, and
  answer a partition's requests in order,
* send the first beat of a chunk no earlier than the cycle after the ``creq``
  transfer that asked for it, because a beat in the same cycle is dropped as
  unrequested,
* send each chunk as 133 beats (5 header beats, the first marked, then 128
  frame beats) with ``chunk_tlast`` on the last,
* interleave the beats of different partitions, because a beat whose partition
  has no credit blocks the stream,
* drop every chunk it still owes after a core reset, because the requests are
  void.

A partition keeps at most two requests open, so the upstream never holds more
than eight. At full rate a partition takes 133 beats every 768 cycles, about
one beat in 5.8 cycles. That average is the least a partition needs to keep one
frame every three cycles, and the rate holds when its frame beats come at most
5 cycles apart and its header beats at most 9 apart. The testbench covers one
beat for a partition every 4 cycles. A chunk whose frame 0 arrives late costs
up to 48 cycles, which the chunk FIFO of each partition normally hides.

Pulse sink
==========

The pulse stream sits on the east edge, timed with 3.45 ns outside the block.
``pulse_tid`` gives the partition, and ``pulse_tlast`` marks the last record of
a chunk within that partition's records, so a sink that rebuilds chunks must
do it per ``pulse_tid``. Records of different partitions interleave as the
top's round-robin merge takes them, which depends on when each partition's
records are ready. The block can send a record every cycle. ``pulse_tready``
may be held low for any time without loss. A 512-record FIFO absorbs it first, and then
the partitions and in turn the chunk stream stop.

APB
===

The APB ports sit on the north edge, next to the clocks, timed with 10 ns of
the 20 ns ``pclk`` cycle outside the block. The slave decodes ``apb_paddr[11:2]``
and uses 0x000 to 0x174. It takes a transfer in its setup phase, ignores
``apb_penable``, and completes it with ``apb_pready`` within 8 ``pclk`` cycles
of the setup phase. Accesses during a core reset, and for about 4 ``pclk`` cycles
after either reset, complete at once with ``apb_pslverr``.

Software brings the block up as follows:

1. read ``STATUS`` until the read completes without ``apb_pslverr`` and bit 4
   is 1,
2. write ``THRESH``, the 25 ``TRANS`` entries and the 5 ``INIT`` entries,
3. write ``CTRL`` with the partitions to enable (0xF for all four).

To change the tables later, software clears ``CTRL`` and waits for
``STATUS[4]`` again, which comes only after the upstream has sent every chunk
already requested.

Power
=====

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are horizontal
TopMetal2 straps, 6 um wide on a 60 um pitch, in VDD and VSS pairs across the
whole block. The chip's grid must reach them from above or at their ends. The
block routes signals on Metal2 to TopMetal1 in the top and Metal1 to Metal5
inside the partitions, so TopMetal2 over it is taken by these straps alone.

On the sustained workload at the typical corner (1.20 V) the block draws
188.7 mW, about 157 mA, of which each partition takes
42.2 mW and the top's own logic 19.8 mW (sign-off power
checks of the release run). The static IR drop limit of 3% is counted from the
TopMetal2 pins, with 2% inside the partitions and 1% in the top's grid down to
the partitions' TopMetal1 pins. The release run measured 0.090% in a
partition and 0.080% in the top, 0.170% together (``make check-ir``),
each with ideal sources at the level's own supply pins. The chip's grid from
its bumps to the TopMetal2 pins is outside this budget and must be planned by
the chip. Of the 3%, 2.83% is left unused by the block.

Scan
====

Every flop except those of the synchronizers is a scan flop, and there are six
chains. Chains 0 to 3 each run through the four partitions in series, and
chains 4 and 5 hold the top's own flops.

======= ==================================================== ======== ===============
chain   path                                                 clock    flops
======= ==================================================== ======== ===============
0 to 3  ``scan_in[i]`` -> ``u_part0`` -> ``u_part1`` ->      ``clk``  4,788 to 4,792
        ``u_part2`` -> ``u_part3`` -> ``scan_out[i]``
4       ``scan_in[4]`` -> ``scan_out[4]``                    ``clk``  3,265
5       ``scan_in[5]`` -> ``scan_out[5]``                    ``pclk`` 63
======= ==================================================== ======== ===============

Each partition holds 1,197 or 1,198 flops of each of its four chains. The
counts come from the scan stitching of the release run, and ``make
check-scan-part`` and ``check-scan-top`` shift a pattern through every chain
and check one capture cycle. For shift, the tester drives ``scan_en`` high, runs
both clocks at 40 ns and holds ``rst_n`` and ``presetn`` high. While
``scan_en`` is high every reset synchronizer holds its output released and
every clock gate is open, so the chains never reset themselves and every flop
shifts. In functional mode ``scan_en`` must be held low. The scan ports are
then timed as the table under "Port budgets" gives.

SRAM timing
===========

Every path into or out of the 14 SRAMs (two 256x64 FIFO banks in the top, two
256x64 emission banks and one 64x64 checkpoint store in each partition) is
timed on the kit's SRAM Liberty at the slow, typical and fast corners. Those
figures are only as good as that model, so the SRAM paths are estimates until
the kit's SRAM views are confirmed. The worst such paths in the release run
are the hold paths into the checkpoint store's address pins (+0.047 ns
in a partition) and into the FIFO banks' data pins (+0.074 ns in the top).

Status
======

Both levels give SIGNOFF PASS in the release run, and the project's own
checks (flat timing across the hierarchy, scan shift and capture, four-state
reset, floorplans, skew, current density, the combined static drop, the views
and the 512x64 check of the hand-off) pass on the same layouts. The figures in
these notes come from that run, recorded in the runs folder as the release
record. Timing on every path into or out of an SRAM rests on the kit's SRAM
Liberty (see "SRAM timing"), and the static drops on ideal sources at each
level's own supply pins.
