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
constraints, functional         ``<level>.func.sdc``                            ``handoff-sdc``
constraints, scan shift         ``<level>.shift.sdc``                           ``handoff-sdc``
=============================== =============================================== ==============================

Here ``<pvt>`` is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or
``fast_1p32V_m40C``. The partition's abstract shows its TopMetal1 supply
straps as pins with free tracks between them, so the top routes signals over
it on TopMetal1. The top's abstract obstructs Metal1 to TopMetal1 over the
whole block and has its signal pins on the edges where they are placed, with
its TopMetal2 supply straps as pins and nothing else on that layer. Each
Liberty view is written from the routed level with the router's extraction,
one corner a session, from the functional constraints less the driving cell
of the slow library. ``make check-views-part`` and ``check-views-top`` hold
each abstract to the routed DEF (outline, pin layers, edges and shapes, supply
pins) and each Liberty view to the netlist's ports. They also require each
corner to be faster than the one before it, and read and time every corner's
view around one instance of the block.

The committed constraints (``constraints/<level>.<mode>.sdc``) take their
port budgets from procedures that come with the sign-off command. The
hand-off carries them as the timer resolves them on the routed database with
the signed-off parasitics, so they read in any timer without those
procedures. Each port budget counts from a ``-reference_pin``, the register
nearest the mean clock arrival at the slow and the fast corner together.
``make check-handoff-sdc`` times the hand-off netlists and parasitics once with
the committed and once with the written constraints, a level, mode and corner
a session, and requires every worst setup and hold slack to agree within
0.01 ns. ``make handoff-timing`` times the top from the hand-off folder alone,
with the partitions as their netlists and their own parasitics.

Clocks and resets
=================

The clock and reset pins are on the north edge of the block.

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
clocks and its minimum length counts their cycles. Either reset may be asserted
alone, and what each does is given in the interface, "Resets". The block builds
its own clock trees, so the chip's tree ends at the ``clk`` and ``pclk`` pins and
balances them with the insertion delay that the block's timing view gives.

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
than eight. At full rate a partition takes 133 beats every 768 cycles (about
one beat in 5.8 cycles), and the upstream must deliver at least that to keep it
at one frame every three cycles. The testbench covers one beat for a partition
every 4 cycles. A chunk whose frame 0 arrives late costs up to 48 cycles, which
the chunk FIFO of each partition normally hides.

Pulse sink
==========

The pulse stream sits on the east edge, timed with 3.45 ns outside the block.
``pulse_tid`` gives the partition, and ``pulse_tlast`` marks the last record of
a chunk within that partition's records, so a sink that rebuilds chunks must
do it per ``pulse_tid``. Records of different partitions interleave in any
order. The block can send a record every cycle. ``pulse_tready`` may be held
low for any time without loss. A 512-record FIFO absorbs it first, and then
the partitions and in turn the chunk stream stop.

APB
===

The APB ports sit on the north edge, next to the clocks, timed with 10 ns of
the 20 ns ``pclk`` cycle outside the block. The slave decodes ``apb_paddr[11:2]``
and uses 0x000 to 0x174. It takes a transfer in its setup phase, ignores
``apb_penable``, and completes it several ``pclk`` cycles later with
``apb_pready``. Accesses during a core reset, and for about 4 ``pclk`` cycles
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
block routes signals on Metal1 to TopMetal1, so TopMetal2 over it is taken
by these straps alone. The block's 3% static IR drop limit is counted from its
TopMetal2 pins, with 2% inside the partitions and 1% in the top's grid down to
the partitions' TopMetal1 pins. Drop in the chip's grid up to the TopMetal2
pins is outside that budget.

Scan
====

Every flop except those of the synchronizers is a scan flop, and there are six
chains. Chains 0 to 3 each run through the four partitions in series, and
chains 4 and 5 hold the top's own flops.

======= ==================================================== ======== ===============
chain   path                                                 clock    flops
======= ==================================================== ======== ===============
0 to 3  ``scan_in[i]`` -> ``u_part0`` -> ``u_part1`` ->      ``clk``  4,836 to 4,840
        ``u_part2`` -> ``u_part3`` -> ``scan_out[i]``
4       ``scan_in[4]`` -> ``scan_out[4]``                    ``clk``  4,337
5       ``scan_in[5]`` -> ``scan_out[5]``                    ``pclk`` 63
======= ==================================================== ======== ===============

The counts come from the first placed partition (1,209 or 1,210 flops a chain
in each) and the first top placement. For shift, the tester drives
``scan_en`` high, runs both clocks at 40 ns and holds ``rst_n`` and ``presetn``
high. While ``scan_en`` is high every reset synchronizer holds its output
released and every clock gate is open, so the chains never reset themselves
and every flop shifts. In functional mode ``scan_en`` is timed as a ``clk``
input and must be held low.

Open results
============

Both levels pass their whole sign-off runs, and the project's own checks (flat
timing across the hierarchy, scan shift, four-state reset, floorplan, skew,
current density and the combined static drop) pass on the same layouts. Timing
on every path into or out of an SRAM rests on the kit's SRAM Liberty. The
static drops were taken with ideal sources on each level's own supply pins, so
the chip's bump plan adds its share. Anything that falls short later stands in
``signoff/pending`` with its figure, and the README gives the current status
against the targets.
