=============================
Olandbridge-PPC specification
=============================

Design
======

Olandbridge-PPC is the pulse caller of the sequencer analysis chip. It serves
one zero-mode-waveguide sensor of 1.16M wells at 100 frames/s, so 116M
well-frames arrive each second. The sensor is read out at 232 Mpixel/s with two
pixels (channels) per well, which is where the 116 MHz core clock comes from.
Each well's trace is cut into 256-frame chunks, and for every chunk we run a
five-state forward-backward HMM (background and the four dye pulses A, C, G
and T), call a state for every frame and merge runs of one dye into 64-bit
pulse records.

Four identical partitions (``ppc_part``, placed as ``u_part0`` to ``u_part3``)
do the calling. The top (``ppc_top``) routes chunks to them, merges their
records into one output stream and holds the APB register file. A partition
calls one frame every three cycles, so the chip calls 4 x 116M / 3 = 154.7M
frames/s against the 116M offered. The ports, record format and registers are
given in the "Olandbridge-PPC interface".

Data flow
---------

A chunk travels through a partition as follows::

    chunk beats -> chunk FIFO -> header parser / frame unpacker -> emission unit
         -> forward (writes emission bank and checkpoints)
         -> recompute (reads checkpoints and emissions, writes a segment half)
         -> backward (reads emissions and the segment half)
         -> posterior -> pulse former -> records -> top pulse merge

The forward runs over a new chunk while the recompute and the backward work
on the previous one, going back from frame 255 to frame 0. Two wells are in
flight in each partition at any time, one per slot of the emission buffer.

Units
=====

Partition
---------

===================== ====================== =====================================================
unit                  modules                function
===================== ====================== =====================================================
chunk input           ``ppc_chunk_input``    8-beat FIFO with credit return, request counter,
                                             header parser into two parameter banks, frame
                                             unpacker, framing recovery
emission unit         ``ppc_emission``       five Gaussian log-likelihoods per frame,
                                             ``EMIT_LANES`` states per cycle
log-sum-exp array     ``ppc_lse_array``      one recursion step per cycle, used by three roles in turn
sequencer             ``ppc_sequencer``      roles, chunk contexts, segment order, SRAM schedule
SRAM interface        ``ppc_sram_if``        address, write and read registers of the three macros
posterior             ``ppc_posterior``      called state and confidence per frame
pulse former          ``ppc_pulse_former``   runs into records, record credits
configuration         ``ppc_part_config``    transition table, initial vector, thresholds, enable
===================== ====================== =====================================================

The emission buffer is two ``ppc_sram_256x64`` banks, one per well slot, and
the checkpoint store is one ``ppc_sram_64x64``.

Top
---

===================== =====================================================================
unit                  function
===================== =====================================================================
chunk router          two-entry register slice on the chunk stream, steers beats by
                      ``chunk_tdest``, keeps eight credits per partition, drops
                      unrequested beats
request arbiter       turns ``chk_req`` pulses into ``creq`` transfers, round-robin
pulse merge           skid FIFO of 4 records per partition, round-robin into a 512-entry
                      FIFO (two ``ppc_sram_256x64``), two-entry output prefetch
APB register file     APB slave in ``pclk``, registers in ``clk``, four-phase crossing
===================== =====================================================================

Number formats
==============

Every log value is signed two's complement in units of 1/16 nat. So 16 is one
nat, and a probability of 0.9 is 16 ln 0.9 = -1.7, stored as -2.

================================ ======== =========================================
quantity                         bits     range
================================ ======== =========================================
emission e, vectors a and b      12 s     -2048 to 2047
transition A(m,k), initial pi(k) 12 s     -2048 to 2047
sum v(m) + W(m,k)                13 s     exact
log-sum-exp tree                 15 s     exact, no saturation inside
posterior sum a + b              13 s     exact
sample x, mean mu                12 u     0 to 4095
inverse variance iv              8 u      1 to 255, iv = 32768 / sigma^2
normalization K                  12 s     K of background is 0
confidence                       8 u      0 to 255
================================ ======== =========================================

``sat12(x)`` clamps x to -2048..2047. It is applied to every value that is
stored in 12 bits (W entries and array outputs), and nowhere else. All other
arithmetic is exact.

Correction table
----------------

The pairwise log-sum-exp of a and b is::

    a (+) b = max(a, b) + T[min(|a - b|, 63)]

with ``T[d] = round(16 ln(1 + exp(-d/16)))``, rounded half up. T has 64 entries
of 4 bits: T[0] = 11 and T[d] = 0 from d = 56. The five-input log-sum-exp is a
fixed tree, and results depend on its order::

    LSE5(x0..x4) = ((x0 (+) x1) (+) (x2 (+) x3)) (+) x4

For example, five equal inputs of 0 give 11, then 22, then 22 + T[22] = 26,
against the exact 16 ln 5 = 25.75.

Confidence table
----------------

A frame's confidence is ``C[-g]`` with
``C[x] = min(255, round(256 exp(-x/16)))``, rounded half up, where g <= 0 is the
log posterior of the called state. C[0] = 255, C[16] = 94 and C[26] = 50.

The table holds only x = 0 to 26, because -g never exceeds 26. The pairwise
operator never decreases when one of its inputs grows: below the larger input
the correction grows as the difference shrinks, and above it the maximum
rises by one for each step while the rounded correction falls by at most one.
So with the called state's sum s(c) the largest of the five, Z is at most
LSE5 of five copies of s(c), which is s(c) + 26 (the example above), and
-g(c) = Z - s(c) lies between 0 and 26. The posterior unit asserts this bound
in simulation.

Emission unit
=============

For state s (0 is background, 1 to 4 are the dyes A, C, G and T) and the two
samples x0 and x1 of a frame, the unit computes::

    d_c = x_c - mu_c                  (13 bits signed)
    S_s = (d_0^2 iv_0 + d_1^2 iv_1) >> 12
    L_s = K_s - S_s
    e_s = max(L_s - max_s' L_s', -2048)

With iv = 32768 / sigma^2, the shift by 12 gives 8 d^2 / sigma^2, which is the
Gaussian exponent d^2 / (2 sigma^2) in 1/16 nat. K_s = 16 ln(sigma0_bg
sigma1_bg / (sigma0_s sigma1_s)) carries the normalization of each state
relative to the background. Every e_s lies in -2048..0 and the best state of a
frame always gets 0.

The subtraction of the frame's maximum matters for bright artifacts. A frame
clipped at 4095 on both channels is far from every state, and without it every
L_s would saturate at -2048. The recursion renormalizes by the previous vector
only, so one such frame would push every state to the floor and wipe the
vector. With the maximum subtracted, the nearest state gets 0 and the
neighbouring frames decide the rest. A padded frame of a short chunk has e_s =
0 for every state.

The unit has ``EMIT_LANES`` lanes, each holding the two subtract, square and
multiply paths of one state and their sum. At 2 lanes, as built, a frame takes
three cycles (states 0 and 1, 2 and 3, then 4), exactly the rate of the
recursion. At 3 lanes it takes two cycles and has slack. The unit keeps two
parameter banks, so the header of the next chunk loads into one while the last
frames of the current chunk are computed from the other. The unit's output
carries the chunk context (well and start frame) with every frame.

Recursions
==========

One array step takes a vector v and weights W (5 x 5) and gives::

    n      = max_m v(m)
    out(k) = sat12( LSE5_m( v(m) + W(m,k) ) - n )       k = 0..4

Subtracting the maximum of the previous vector keeps the vectors in range. It
only shifts every state by the same amount, so the posteriors are unchanged.

================= ======================================= ===================================
recursion         weights at frame t                      steps
================= ======================================= ===================================
forward           W(m,k) = sat12(A(m,k) + e_t(k))         a_t = step(a_{t-1}, W), t = 0..255,
                                                          from a_{-1} = pi
recompute         same as forward                         segment s from checkpoint s,
                                                          a_{16s+i} for i = 0..15
backward          W(m,k) = sat12(A(k,m) + e_t(m))         b_{t-1} = step(b_t, W), t = 255..1,
                                                          from b_255 = 0
================= ======================================= ===================================

The initial vector pi is the state distribution before frame 0, so frame 0
uses an ordinary step. Checkpoint k (k = 1..15) is a_{16k-1}, and checkpoint 0
is pi itself and is not stored. The recompute reproduces the forward bit for
bit. The hardware may run the backward step at t = 0 as well, but its result
is not used.

The posterior of frame t is s(k) = a_t(k) + b_t(k), Z = LSE5(s) and g(k) =
s(k) - Z. The called state is c = argmax s(k), the lowest k on a tie, and the
frame's confidence is C[-g(c)].

Pulse former
============

A frame is a pulse frame of base c - 1 when c is not 0 and its confidence is
at least ``conf_min``. Every other frame is background. Frames reach the pulse
former from t = 255 down to 0. A run is a maximal set of consecutive pulse
frames of one base, and it gives a record unless its width is below
``width_min``. The record's start frame is the chunk's start frame plus the
run's lowest frame, mod 16384, and its mean confidence is the sum of the
frames' confidences divided by the width, rounded down. Records leave in the
order their runs end, which is descending start frame, and the last record of
a chunk carries the end-of-chunk bit. A chunk without a record gives one
end-of-chunk record (see the "Olandbridge-PPC interface", "Pulse stream and
record format").

Array schedule
==============

The array is one datapath used round-robin by three roles: the forward over
the new well, the recompute and the backward over the old one. Each role's
loop runs v -> +W -> tree -> -n -> v and must close in exactly three pipeline
stages. No register may be added to it, because every role must get its next
vector back three cycles later.

======= ================================================================== ==================
stage   work                                                               budget (slow)
======= ================================================================== ==================
1       25 sums v(m) + W(m,k), tree level 1 (x0 (+) x1 and x2 (+) x3 for    about 5 ns
        every k), n = max v computed beside
2       tree levels 2 and 3                                                about 7 ns
3       subtract n, sat12, write the role's vector register                about 3 ns
======= ================================================================== ==================

The cycle phase p = (cycle mod 3) is the role that enters stage 1: phase 0 is
the forward, phase 1 the recompute and phase 2 the backward. The three roles
move through the stages together, one stage apart:

======= ============ ============ ============
phase   stage 1      stage 2      stage 3
======= ============ ============ ============
0       forward      backward     recompute
1       recompute    forward      backward
2       backward     recompute    forward
======= ============ ============ ============

A step is three cycles, and in every step each role advances one frame. The
weights W (25 saturating adds), the emission reads and the registers of n sit
outside the loop. Stage 2 holds two pairwise levels in series and has the
least margin, so it is the first path to look at after synthesis.

Chunk sequencer
===============

Time is counted in segments of 16 steps (48 cycles). Well n uses slot n mod 2,
and its three roles run as follows:

================= ========================== ========================== ===================
role              segments                   reads                      writes
================= ========================== ========================== ===================
forward of n      16n to 16n + 15            frames from the input      emission bank,
                                                                        checkpoints
recompute of n    16n + 16 to 16n + 31       checkpoint, emission bank  segment half
                  (segment 15 down to 0)
backward of n     16n + 17 to 16n + 32       emission bank, segment     records
                  (segment 15 down to 0)     half
================= ========================== ========================== ===================

The backward runs one segment behind the recompute. In segment 16n + 16, for
example, the forward of well n + 1 writes frames 0 to 15 into slot (n + 1) mod 2
while the backward of well n - 1 still reads frames 16 down to 1 of the same
slot. The chunk's address direction keeps the two apart: frame f of a chunk is
stored at address f or at 255 - f, and each chunk uses the opposite direction
of the previous chunk in its slot. In steady state all three roles are busy
and a partition takes exactly 768 cycles a chunk.

Each access uses its role's phase, so no single-port macro sees two accesses
in one cycle. Each role reads and writes the emission bank of its own slot.

======================= ========================================= ================== ===============
macro                   phase 0                                   phase 1            phase 2
======================= ========================================= ================== ===============
emission bank           forward write                             recompute read     backward read
checkpoint store        forward checkpoint write (global step 0), recompute write    backward read
                        or recompute checkpoint read (global       (segment half)     (segment half)
                        step 8)
======================= ========================================= ================== ===============

The forward writes checkpoint k at global step 0 of the segment after frame
16k - 1, holding the vector until then, and the recompute reads its next
checkpoint at global step 8. A forward starts only on a global segment
boundary. Otherwise a forward that started one step late would write its
checkpoints in the cycle of the recompute's read. All roles advance together,
and a step waits when an active forward has no frame, or when the backward or
the posterior is still at work and fewer than 3 of the 4 record queue entries
are free. The wait is inserted before phase 2, where the only read in flight is
the recompute's emission read, whose data is not needed before phase 0. A role
with no well is idle, so old wells drain when the
input stops. RTL assertions check that no macro gets two accesses in a cycle
and that no write hits a word that a live role must still read.

================= ============ ========================================================
macro             words        content
================= ============ ========================================================
emission bank     0 to 255     e of one frame per word, e_s in bits [12s+11:12s]
checkpoint store  0 to 14      checkpoints 1 to 15 of slot 0
checkpoint store  16 to 30     checkpoints 1 to 15 of slot 1
checkpoint store  32 to 47     segment half 0, frame 16s + i at word 32 + i
checkpoint store  48 to 63     segment half 1, frame 16s + i at word 48 + i
================= ============ ========================================================

Vectors are stored like emissions, state k in bits [12k+11:12k]. Words 15 and
31 are unused. Read data is registered one cycle after the address, bank
select included.

Chunk context
-------------

Each role keeps its own chunk context: slot, address direction, well number and
start frame. The forward loads it when it takes frame 0 (from the context that
comes with the frame from the emission unit) and hands it to the recompute,
which hands it to the backward. No role reads a per-slot bit or the header
bank later. The header bank of well n - 1 is refilled by the header of well
n + 1 while the backward of n - 1 still runs, so a per-slot field would name the
wrong well in the records of frames 0 to 15 and in the end-of-chunk record.

Chunk input
===========

The 8-beat FIFO returns one ``chk_credit`` for every beat it pops. Eight beats
are enough to hold the next chunk's five header beats and its first frame beat
before the last frame beat of the current chunk pops, whatever the delay
across the partition boundary, so frame 0 of the next chunk is never late.
The partition requests chunks as given in the "Olandbridge-PPC interface",
"Chunk requests", and recovers from framing errors as given in its section
"Framing errors".

This holds while the upstream keeps pace with the partition. One beat in
about 5.8 cycles on average is the least a partition needs, and the rate holds
when its frame beats come at most 5 cycles apart and its header beats at most
9 apart. When four partitions share the stream, the header beats of the next
chunk can come later than the frame beats. The testbench's ``interleave`` run
sends frame beats every 4 to 5 cycles and measured the rate against the
spacing of the header beats:

============================ ============== ==============
header beat spacing (cycles) 8 credits      7 credits
============================ ============== ==============
every cycle (``workload``)   3000           3000
6 or 7                       3000           3000
8 (``test=interleave``)      3000           3075 to 3113
9                            3000           3188
10                           3188           3188
============================ ============== ==============

Spacing is counted between one partition's header beats as they transfer on
the port. Figures are cycles per 1000 frames. So the eighth credit lets the
header beats come up to 9 cycles apart instead of 7, and no credit count keeps
the rate when every beat comes at random 4 to 6 cycles apart (3075 to 3137 with
8 credits), because the frame beats then arrive slower than the forward takes
them.

Top
===

The router, the request arbiter and the pulse merge are described in the
"Olandbridge-PPC interface". The pulse FIFO places entry i in bank i[0] at
address i[8:1]. When a write meets a read on one bank, the read goes first and
the write waits one cycle. The partition index travels in the FIFO word itself:
the partition leaves record bits 39:38 at 0, and the write stage fills them with
the index of the skid FIFO that the record came from. ``pulse_tid`` is read back
from those bits. Each partition's skid FIFO holds 4 records, the round trip of its 4
record credits, and a ``pls_credit`` pulse goes back each time a record leaves
it.

APB crossing
------------

The APB slave runs in ``pclk`` and the registers in ``clk``. They talk through
a four-phase request and acknowledge, with both signals passed through
``ppc_sync``:

1. The ``pclk`` side latches address, write and data into hold registers and
   raises req.
2. The ``clk`` side sees req, does the access, latches read data and error into
   a hold register and raises ack. The error is set for an unmapped address, for
   a table write while the tables are closed, and for a write to a read-only
   register. Release 1.0 took a read-only write without an error.
3. The ``pclk`` side sees ack, completes the transfer (``apb_pready`` for one
   cycle) and drops req.
4. The ``clk`` side sees req low and drops ack. The ``pclk`` side takes a new
   transfer only once it sees ack low.

The hold registers have no reset, because the handshake qualifies them. The
``pclk``-side ack synchronizer resets to 1, so after an APB reset the slave
waits for the ``clk`` side to finish a transfer that the reset cut. A
configuration write the register file accepts goes to the partitions over a
cfg bus registered in the top.

Core-in-reset flag
------------------

A ``ppc_reset_sync`` clocked by ``pclk`` takes ``rst_n``, and two further
``pclk`` flops follow it before any APB logic uses the flag. These two flops
are reset to 1 by ``presetn`` and not by ``rst_n``, so the flag never changes
asynchronously inside the APB logic. While the flag is 1, every access
completes in its next cycle with ``apb_pslverr`` and zero read data, and the
bus never hangs on a core that is held in reset.

Floorplan
=========

The floorplan scripts derive both outlines from the synthesized netlist, so
the figures below are what the scripts computed in the runs named with them.
The first estimate (3,850 flops and 13,400 other cells a partition, 11,000
cells at the top) gave a partition of 1,285 x 730 um and a die of 2,650 x
1,765 um. It is kept only as the starting aspect ratio of the partition.

================================== ===================== ========================
macro                              size (um)             placed
================================== ===================== ========================
RM_IHPSG13_1P_256x64_c2_bm_bist    784.48 x 118.78       2 per partition, 2 top
RM_IHPSG13_1P_64x64_c2_bm_bist     784.48 x 64.36        1 per partition
================================== ===================== ========================

Size of a partition
-------------------

The first synthesis of the partition in the make flow, at the change that
gated the configuration and bank clocks, gave 33,620 cells (4,839 of them
flops) and 501,970 um2 of standard cells. That is twice the estimated cell
count and 1.33 times its area. Unit syntheses before the partition was joined
put about 13,500 cells in the front (chunk input 2,570, emission unit 10,930)
and about 17,500 in the core. The rest is the configuration registers, the port
registers and buffers. The estimate fell short in three places:

* the emission lanes, whose 13-bit squarers and 25 x 8 multipliers are larger
  than a handful of adders,
* the log-sum-exp array, with 25 sums, three levels of pairwise operators and
  their correction tables for every output state (about 800 flops of its own),
* the flops of the two parameter banks, the 8-beat chunk FIFO, the record
  queue and the SRAM registers.

We build with ``EMIT_LANES`` = 2, the smaller of the two choices. At 3 lanes
the unit synthesis of the emission unit grew from 10,930 to 13,760 cells for no
gain in throughput, because the recursion sets the rate.

Partition outline
-----------------

Utilization is standard-cell area over core area less macro and halo area, and
a partition starts at 56%. The floorplan counts every flop as its scan twin,
since the swap comes after the floorplan.

=========================================== ============ ==========================================
item                                        area (um2)   basis
=========================================== ============ ==========================================
standard cells, flops as scan flops         567,813      synthesis of the 14-bit start field
rows at 56% utilization                     1,013,952    567,813 / 0.56
macros                                      236,850      2 x 93,180 + 50,489
halos                                       30,173       see below
core                                        1,280,975    rows, macros and halos
core as placed, 1,501.92 x 854.28 um        1,283,060    snapped to sites and rows
=========================================== ============ ==========================================

The core keeps the 1.76 : 1 aspect of the first estimate. With a margin of 5
sites and one row on each side the partition is 1,506.72 x 861.84 um
(1,298,552 um2), which is the ``DIEAREA`` of the routed partition. The first
netlist, with the 16-bit start field, gave 572,411 um2 of cells and a
partition of 1,512.96 x 865.62 um.

The three macros are stacked at the south-east corner, 784.48 um wide and
362.76 um high:

* emission bank 0 at the bottom (MX, pins up),
* the bank channel, 60 um, with the bank-select muxes, the SRAM registers and
  their hold buffers,
* emission bank 1 (R0, pins down),
* the checkpoint store (MX, pins up), 2.10 um above bank 1.

Halos are set per edge. The two edges facing the channel get 5 um, which leaves
50 um of rows in it, and every outer edge of the stack gets 10 um. There is no
halo between bank 1 and the checkpoint store. The gap of 2.10 um
(five horizontal tracks) is there because both macros draw Metal2 close to
those edges, so abutting them broke the Metal2 spacing rule, and their NWells
must stay 1.8 um apart (NW.b1), which a gap of two tracks did not give. Rows beside a
macro stop 10 um short of it. A rail that ran up to the macro got a via stack
under a TopMetal1 strap where the SRAM grid's Metal5 straps also land, and the
two stacks broke the TopVia1 cut rules. The halos take (784.48 + 20) x
(2 x 118.78 + 64.36 + 20 + 10) - 236,850 = 30,173 um2. A 40 um default halo
would close the channel, so no default is used. The channel opens west.

The emission unit and the chunk input sit in the west column beside the
stack, near the chunk pins, so the emission write data reaches the mouth of
the channel directly. The array sits above the stack in the middle, over the
checkpoint store's pins, and the posterior and pulse former sit in the north
east by the pulse pins. The array's all-to-all fan-in must stay out of the
bank channel, which carries only SRAM traffic. Every pin is on the north edge,
the chunk pins in the west part and the pulse pins in the east part.

Top and die
-----------

The partitions fix the 2 x 2 array, and either the top's cells or the 1.5 : 1
outline fix the height of the band along the north edge. A top synthesis
against the routed partition's abstract gives 13,364 cells (3,340 flops), above
the estimate of 11,000. Most of it is flops: the register file holds 1,319
(the 24 counters alone are 768), the four skid FIFOs about 1,000 and the router
433. With their flops counted as scan flops these cells take 304,117 um2.
Before the partition number moved into the record (DR-17) the top had 19,133
cells and 412,301 um2, and the cells set the band at 288.86 um.

The band's rows must hold the cells at 60% beside the two FIFO macros and their
10 um halos, which asks for 711,488 um2 of band and a band of 235.1 um. The die
must also be 1.5 : 1 and at least as wide as the array, 3,053.44 x 1,763.68 um
(two partitions and a 40 um channel each way), plus a core margin of about
20 um on each side. That asks for a band of 253.5 um, so the outline sets it.

========================= ========================================= ==============
dimension                 sum                                       um
========================= ========================================= ==============
band from the cells       304,117 / 0.60 + 2 x 794.48 x 128.78      235.1
band from the outline     (3,053.44 + 40.32) / 1.5 - 45.36 - array  253.5
band height               the larger, rounded up to whole rows      254.84
die height                1,763.68 + 254.84 + 2 x 22.68             2,063.88
die width                 1.5 x die height, on the site grid        3,096.00
channel between columns   40 rounded down to the site grid          39.84
channel between rows      40 rounded down to the row grid           37.80
========================= ========================================= ==============

The die is 1.50 : 1 (6,389,772 um2) and both channels stay under 40 um. The
array is centred, with 0.96 um beyond the core margin on each side. The band
has 68 rows (540,678 um2), 56.2% of which the top's cells fill after the scan
swap. These figures come from the top floorplan script run on that synthesis
with the routed partition's abstract, and the routed top has this outline.

The smaller band leaves 138 um of the east edge between the band's bottom and
the FIFO macros for the 69 pulse pins, so pins on the side edges are four
Metal3 tracks (1.68 um) apart.

The chunk router sits at the west end of the band by the chunk pins, the APB
register file and APB pins next to it, and the two FIFO macros side by side at
the east end (R0, against the north edge, pins facing south), with the pulse
merge in the rows below them and the pulse pins on the east edge. The four
partitions sit below the band, all in R0 (``u_part0`` north-west,
``u_part1`` north-east, ``u_part2`` south-west, ``u_part3`` south-east). The
north partitions meet the band directly. The south partitions are reached over
the north ones on TopMetal1, which a partition uses only for sparse vertical
power straps. Rows exist only in the band, so the channels and margins stay
plain routing space.

Clocks and resets
=================

========= ========= ====================== =========================================
clock     period    mode                   notes
========= ========= ====================== =========================================
``clk``   8.62 ns   func                   core, slow corner 1.08 V, 125 C
``pclk``  20 ns     func                   APB, asynchronous to ``clk``
all       40 ns     shift                  scan shift
========= ========= ====================== =========================================

Setup uncertainty is 0.26 ns and hold uncertainty 50 ps. Each level builds its
own clock tree. The top balances its registers against the partitions' clock
pins plus their internal latency from the partition's timing view.

Registers that load only on rare writes sit behind clock gates, each a
``ppc_clock_gate`` whose test enable is ``scan_en``, so every gate is open in
shift.

=============================== ============== ===============================================
gate                            count          opens on
=============================== ============== ===============================================
partition configuration         1 a partition  a write on the cfg bus
emission parameter bank         2 a partition  a header beat written into that bank
top table copies                1              a table or threshold write that is accepted
=============================== ============== ===============================================

Both resets are asserted asynchronously and released through a
``ppc_reset_sync`` two edges after they rise. Each synchronizer holds its
output deasserted while ``scan_en`` is high.

================================ ========= ============ ==================================
synchronizer                     clock     input        resets
================================ ========= ============ ==================================
top core reset                   ``clk``   ``rst_n``    router, merge, register file
partition core reset (one each)  ``clk``   ``rst_n``    the partition
core-in-reset flag               ``pclk``  ``rst_n``    the flag (two further flops)
APB reset                        ``pclk``  ``presetn``  the APB slave
================================ ========= ============ ==================================

The minimum reset lengths in the "Olandbridge-PPC interface", "Resets", come
from these synchronizers. ``rst_n`` needs 4 ``pclk`` cycles so that the flag
passes its two flops, a transfer that the reset cut completes with an error,
and req falls before the ``clk`` side leaves reset, so the ``clk`` side never
acts on a stale request. Its 4 ``clk`` cycles cover the two edges of the
partitions' synchronizers with two to spare. ``presetn`` needs 4 ``pclk``
cycles to cover its synchronizer and the two flag flops it sets.

Scan
====

Every flop becomes a scan flop after the floorplan, except the flops of
``ppc_reset_sync`` and ``ppc_sync``, which are left out of the chains. A
capture through a reset synchronizer would reset the logic behind it, and a
synchronizer's first stage must not end a chain. Each partition has four
chains stitched by location after the first global placement. In the placed
partition of the first flow synthesis they hold 1,209, 1,209, 1,209 and 1,210
flops, and 2 synchronizer flops stay out. At the top one chain takes the
``clk`` flops and one the ``pclk`` flops, so no chain mixes the two clocks.
The first top placement stitched 4,337 and 63 flops. The chains as seen at the
top's ports are listed in the "Olandbridge-PPC integration notes", "Scan".

In the RTL each partition ties its ``scan_out`` to 0 and the top ties
``scan_out[5:4]`` to 0 until the stitcher rewires them. In shift mode
``scan_en`` is held high and both reset ports are held inactive by the
constraints.

Power
=====

The static IR drop limit is 3% per rail, split 2% inside a partition and 1%
from the top's supply to the partition pins, because the two drops add.

The first grid had Metal5 straps across the whole partition. In this kit
Metal1 rails and Metal5 both run horizontally, so those straps left rails
beside them with no way up. Via stacks now take the rails straight up to vertical TopMetal1 straps, and Metal5 straps run only
across the SRAMs, where they cross the macros' vertical Metal4 supply pins and
join TopMetal1. The top does the same in its band and covers the die with
horizontal TopMetal2 straps, which cross the partitions' TopMetal1 straps and
join them.

=========== ============ =========== ======= ======= ==============================================
level       layer        direction   width   pitch   use
=========== ============ =========== ======= ======= ==============================================
partition   Metal1       horizontal  0.44            cell rails
partition   Metal5       horizontal  2.2     12      across the SRAMs only, joining their Metal4
                                                     pins to TopMetal1
partition   TopMetal1    vertical    3.0     75.6    rails by via stacks, the block's supply pins
top         Metal1       horizontal  0.44            cell rails in the band
top         Metal5       horizontal  2.2     20      across the FIFO macros only
top         TopMetal1    vertical    2.2     75.6    straps in the band, signals over the partitions
top         TopMetal2    horizontal  6.0     60      whole die, the top's supply pins, joins the
                                                     partitions' TopMetal1 pins
=========== ============ =========== ======= ======= ==============================================

Widths and pitches are in um, and each strap is a VDD and VSS pair. A partition
routes signals on Metal1 to Metal5. Its abstract shows the TopMetal1 straps as
pins with free tracks between them rather than blocking the layer, so the top
can route over it. Current density in the grid must stay within the DC
electromigration limits of the technology LEF.

Budgets
=======

================== ======================================================================
budget             figure
================== ======================================================================
loop stage         about 7.3 ns of logic: 8.62 ns less 0.26 ns uncertainty, 0.45 ns
                   clock-to-output, setup and 5% derate
loop               about 16 ns over three stages
SRAM read          clock to ``A_DOUT`` about 5.2 ns at the slow corner, leaving about
                   2.5 ns for mux, wire and setup, so each read register sits between
                   the banks
SRAM hold          about 1 ns on ``A_DIN`` and ``A_ADDR`` at the slow corner, repaired
                   at both corners, one delay cell per SRAM input (about 150 a partition)
partition ports    at most 40% of the cycle (3.45 ns) on each side of the boundary
top ports          chunk stream and requests 3.9 ns, pulse stream 3.45 ns, APB 10 ns
                   against ``pclk``
IR drop            2% partition, 1% top
cells              33,620 per partition and 19,134 at the top (see "Floorplan")
throughput         at most 3000 cycles per 1000 frames in the slowest partition
================== ======================================================================

The SRAM figures come from the kit's SRAM Liberty, so they and every timing
result on a path into or out of a macro are estimates that rest on that model.
At sign-off the partition meets setup with 0.710 ns and hold with 0.081 ns to
spare at the slow and fast corners, and the top with 0.682 ns and 0.104 ns.
Timed flat across the hierarchy, with the kit's cell Liberty, the top's worst
setup slack is 0.427 ns and its worst hold slack 0.064 ns.

Throughput is measured by the testbench's sustained workload, which feeds all
four partitions interleaved at full rate and prints
``FIGURE sustained_cycles_per_kframe N`` for the slowest partition in steady
state. Each partition needs 768 cycles per chunk, which is 3000 per 1000
frames.

Speed grades
============

Release 1.2 adds a 133 MHz grade for a sensor variant that is read out at
266.7 Mpixel/s, two pixels per well, so one well-frame arrives every 7.5 ns.
The grade implements the 1.1 design from the same sources, and the 116 MHz
grade stays as released. Both grades have the same die (3,096.00 x
2,063.88 um), partition outline (1,506.72 x 861.84 um), 2 x 2 arrangement,
channels, pin edges and pin order, so the chip floorplan takes either one.

=========== ========== ====================== =====================================
grade       ``clk``    well-frames/s a        levels
                       partition
=========== ========== ====================== =====================================
116 MHz     8.62 ns    38.7M                  ``ppc_part``, ``ppc_top`` (1.0),
                                              ``ppc_top_eco`` (1.1),
                                              ``ppc_top_router`` (1.5)
133 MHz     7.5 ns     44.4M                  ``ppc_part_133``, ``ppc_top_133``
                                              (1.2), ``*_133_gated`` (1.3),
                                              ``*_133_spare`` (1.4),
                                              ``ppc_top_133_router`` (1.5)
=========== ========== ====================== =====================================

Both rates are one well-frame per three cycles, so the throughput limit of
3000 cycles per 1000 frames holds for both. The four partitions of the 133 MHz
grade call 177.8M well-frames/s against the 133.3M offered.

Clocks and constraints
----------------------

The constraint files are shared. They take the core period from
``CLK_PERIOD`` and read 8.62 ns without it, so the 116 MHz constraints resolve
exactly as before. ``pclk`` stays at 20 ns and shift at 40 ns. The bounds that
count in core periods follow the grade: the reset ports and the crossings
between ``clk`` and ``pclk`` are bounded to 7.5 ns. The top's port budgets are
the neighbours' own delays and stay in ns (chunk stream and requests 3.9 ns,
pulse stream 3.45 ns, APB 10 ns), which is 52% and 46% of the 7.5 ns cycle.

The partition port budgets are derived again from the top. A partition port
path runs from a top register over the top's wire and the partition's port
buffer to a partition register, or back, with both ends on one tree balanced
to the partition's clock pin. The split stays at 60% outside and 40% inside
(4.50 ns and 3.00 ns at 7.5 ns, rounded to 10 ps from the period). Each
level's own check takes the uncertainty off its side, so the two budgets add
up to the period, as in the 116 MHz grade. The budgets only let the two levels
close apart. The whole path is timed at the top, whose sign-off reads the
partition's timing view with its internal delays, and again by the flat
timing check with both netlists. In the grade's layouts the partition side
uses its budget as follows (slow corner, uncertainty and setup included), and
the joined paths keep the margin in the last row:

========================================== ============ ============== ==============
path                                       budget       used           left
========================================== ============ ============== ==============
partition pin to partition register        3.00 ns      1.55 ns        1.45 ns
partition register to partition pin        3.00 ns      1.99 ns        1.01 ns
worst path across a partition edge, flat                                +0.260 ns
========================================== ============ ============== ==============

The flat path is ``u_part3`` to the top's ``scan_out[0]`` port, timed with the
kit's cell Liberty, which is about 5% slower than the copy the sign-off reads.

The minimum delays stay at 0 ns on both sides, so each level repairs hold at
its own side as if the other side added nothing.

Scan capture
------------

In the 133 MHz grade the capture cycle runs on the shift clock. The tester
lowers ``scan_en`` after the last shift edge, gives one capture edge one shift
period (40 ns) later, and raises ``scan_en`` again before the next shift edge.
The functional mode therefore holds ``scan_en`` low, and the shift mode leaves
it free with the shift budgets (24 ns at a partition port, 16 ns at the top's),
so that both its change and the capture paths are timed at 40 ns. The 116 MHz
grade keeps its scheme, with ``scan_en`` free in the functional mode and held
high in the shift mode. Capture on the shift clock is enough for stuck-at
patterns. Neither grade is specified for patterns that launch and capture at
the core clock. The shift constraints keep the paths between ``clk`` and
``pclk`` bounded as crossings, with no hold check, so each capture pulses one
of the two clocks and never both.

The layout flow of both grades reads the functional constraints with
``scan_en`` free, so that the shift paths it selects get hold repair. Only
the sign-off configuration and the hand-off constraints of the 133 MHz grade
set ``SCAN_CAPTURE=shift``.

Layout
------

The grade reuses every flow script and changes a few settings, read after each
level's own:

============================ ===================================================
setting                      133 MHz grade
============================ ===================================================
outline                      fixed at the 116 MHz grade's die and core
setup repair margin          0.15 ns at the clock tree and global route stages
partition abstract           exact shapes within 3 um of the edges, Metal1 to
                             Metal5 closed inside, TopMetal1 open between the
                             supply straps
============================ ===================================================

Synthesis targets 7.5 ns. Placement, the clock tree and the grid are built
again from the same scripts, and the SRAMs keep their positions. No useful
skew is used, because both levels met 7.5 ns without it. The partition's
synthesis at 7.5 ns gives 33,858 cells and 573,006 um2 with flops counted as
scan flops, 0.9% more than at 8.62 ns. In the fixed core that is 56.4% of the
rows at the floorplan and 59.0% after placement, where the 116 MHz grade has
55.9% and 58.3%.

The budgets of "Budgets" change with the period as follows:

================== ======================================================================
budget             at 7.5 ns
================== ======================================================================
loop stage         about 6.2 ns of logic: 7.5 ns less 0.26 ns uncertainty, 0.45 ns
                   clock-to-output, setup and 5% derate
loop               about 18.6 ns over three stages
SRAM read          clock to ``A_DOUT`` about 5.2 ns at the slow corner (5.5 ns at the
                   top's FIFO), leaving about 1.5 ns for mux, wire and setup
partition ports    4.50 ns outside, 3.00 ns inside
top ports          unchanged in ns
================== ======================================================================

Synthesis and repair at 7.5 ns shorten the paths that met 8.62 ns with little
to spare, mainly by sizing up the weak drivers at the start of the array's
stage 2 and of the FIFO read path. The sign-off figures are in the
"Olandbridge-PPC integration notes" and the README.

Clock gating
------------

Release 1.3 gates the clocks of the 133 MHz grade's enabled registers to save
power. The RTL, the function, the outline and the pins are those of release
1.2. In 1.2 a register with an enable is a plain flop whose D input is fed
back through a multiplexer, so its clock pin, and the tree that feeds it,
toggle every cycle whether it loads or not. Synthesis now turns these enables
into the kit's latch-based clock gate with a test enable (``sg13g2_slgcp_1``),
and the multiplexers go. The RTL gates of "Clocks and resets" stay as they
are. ``make GRADE=133`` builds release 1.3 into its own folders (``*_133_gated``),
and ``make GRADE=133 CLOCK_GATING=off`` builds the 1.2 layouts again from the
same sources.

=============================================== ======== ========================================
registers                                       gated    reason
=============================================== ======== ========================================
enabled, no asynchronous reset                  yes      the clock stops while they hold
behind an RTL gate (configuration, parameter    no       their clock already stops
banks, top table copies)
with an asynchronous reset                      no       see below
enable high in at least 99% of the cycles of    no       a gate would add its own power and save
the sustained workload                                   no clock pin
sets of fewer than three registers              no       the gate's clock pin (5.0 fF) and latch
                                                         cost about what two flops' pins do
=============================================== ======== ========================================

Registers with an asynchronous reset keep their multiplexer. The RTL gates
open during reset (``cfg_wr || !rst_n``) because a reset synchronizer can
start low from a random power-up state. A register then clears only at its
next clock edge in simulation, and behind a gate that only its own enable
opens it would keep its random value. Synthesis has no way to add the reset
to an enable it infers, so these registers are left out: 504 bits in the
partition, most of them behind the configuration gate anyway, and 1,429 at
the top, among them the 24 event counters.

Synthesis takes the reset ports as named (``rst_n``, and ``presetn`` at the
top). Without them it sees the reset only behind the kept reset synchronizer,
takes almost every enable as unknown, and gated nothing but the registers
behind the configuration gate. At the top it gives no gate to the APB hold
registers in ``pclk`` and the configuration bus registers in ``clk`` (131
bits). Their enables come over the crossing between the two clocks, which the
constraints bound by exceptions, and synthesis keeps the multiplexer of an
enable on such a path.

Enable activity
~~~~~~~~~~~~~~~

The enable of every gate was measured on the sustained workload of release
1.2 (``test=workload``, seed 1, 7.5 ns) by ``make GRADE=133 enable-activity``.
It runs the testbench with one level as its gated synthesized netlist and the
other as RTL, samples each gate's enable at every clock edge of the steady
state (46,848 cycles from each partition's second end-of-chunk record), and
takes the power of release 1.2 from its sign-off power report (typical
corner). The saving of a group is the clock-pin power of its flops in the
cycles it holds, plus the 1.2 power of its hold multiplexers, plus its share
of the tree in the cycles it holds, less the gate's own power (its clock pin
every cycle, its output and the buffer behind it while open, and its enable's
changes). The clock pin of a held flop is taken as the timer of the power
check counts it (5.72 uW for ``sdfrbpq_1``). The largest groups are:

================================= ======= ======= ======= ========= ==========
group                             bits    gates   enable  1.2 flops saving
                                          (synth) duty    (uW)      (uW)
================================= ======= ======= ======= ========= ==========
partition, chunk FIFO data        512     72      0.022   2,533     3,255
partition, record queue entries   280     36      0.002   1,319     1,778
partition, emission queue         240     32      0.083   1,171     1,386
partition, emission collected     110     15      0.333   638       437
partition, record fields          62      8       0.010   297       393
partition, checkpoint words       60      8       0.021   290       377
partition, posterior ``s``        65      9       0.333   380       256
partition, SRAM write data        64      8       0.333   373       252
partition, array (all groups)     799     \-      1.000   6,757     left out
top, merge skid entries           992     128     0.002   4,758     6,170
top, FIFO record data             248     32      0.010   1,195     1,526
top, router beat data             256     36      0.173   1,394     1,285
top, merge output stage           64      \-      1.000   309       left out
================================= ======= ======= ======= ========= ==========

The left-out groups are the array's stage registers and most of the
posterior (both load on ``advance``), the SRAM bank address and write enable
in the partition (954 bits), and the merge's output stage at the top (64
bits). Their estimate was a loss of 1 to 360 uW each. The estimate for the
gated sets is 11.99 mW a partition (24.8% of 48.27 mW) and 10.11 mW for the
top's own logic (45.6%), so 58.07 mW for the whole block. It rests on the
tree's power shrinking in proportion to its sinks, which the layouts did not
bear out (see "Olandbridge-PPC integration notes"). The goals of release 1.3
are set at this estimate, above the floors of 10% (partition and block) and
15% (the top's own logic):

========================== ============= ============= ==========================
figure (typical corner,    release 1.2   goal          floor
``test=workload``)
========================== ============= ============= ==========================
partition ``power_mw``     48.27 mW      36.2 mW       43.4 mW
whole block ``power_mw``   215.25 mW     157.1 mW      193.7 mW
top's own logic            22.08 mW      11.9 mW       18.8 mW
========================== ============= ============= ==========================

Gates and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis gives a set of registers with one enable a gate for every eight
registers at most, by the gate's drive and the fan-out limit of 8, and the
tree builder puts a buffer behind each gate. So the scan-swap stage keeps one
gate for each enable and moves the registers of the other gates of that
enable behind it. The tree builder then builds a small tree behind each gate,
which switches only while the gate is open, and balances it against the
ungated registers. The partition's 301 inferred gates become 43 and the top's
227 become 28. The leaf buffers of the partition's tree are ``sg13g2_buf_4``:
the tree builder sized them to ``buf_8`` and ``buf_16`` for its own slew aim,
where most of the tree's power went, and ``buf_4`` keeps the clock slew within
its limit. The top keeps the tree builder's own leaves, because its leaves
also drive the partitions' clock pins over long wires. A gated net that the
tree builder leaves bare gets a buffer behind its gate in the clock stage, as
a bare clock net of registers does.

=========== ================ ============ ============== ===============
level       gates (inferred, registers    registers not  cells, 1.3
            after merging)   gated        gated          (1.2)
=========== ================ ============ ============== ===============
partition   43 + 3 RTL       2,262        1,587          29,014 (33,858)
top         28 + 1 RTL       1,731        1,233          9,660 (13,413)
=========== ================ ============ ============== ===============

The cells are counted at synthesis, before merging. Some port registers are
gated: the record fields behind the partition's ``pls_data`` and the chunk
router's slice on the top's ``chunk_tdata``. They are balanced with the other
registers, and the sign-off's port skew check and the project's skew check
cover them.

The enable of a gate must settle before the clock rises at the gate, whose
latch then closes. The gate's clock arrives ahead of its registers' clock by
the gate's delay and the tree behind it, so an enable path has that much less
than a register-to-register path of the same logic. The sign-off's gating
checks time these paths at both corners.

Synthesis ties the test enable of every gate it infers low. The scan-swap
stage connects it to ``scan_en``, so every chain shifts with every gate open.
The capture scheme of "Scan capture" is unchanged. With ``scan_en`` low in the
capture cycle a gate follows its functional enable, so a register behind a
closed gate keeps its value, which the patterns must expect. Equivalence is
proved with ``scan_en`` at 0, with the hints that synthesis writes for its
gates. ``make check-clock-gates`` checks that every gate is clocked from a
clock port, that its test enable comes from ``scan_en``, that no register sits
behind two gates, and that no gated net has more than 8 pins after the tree.

Views for the top
~~~~~~~~~~~~~~~~~

The partition's own wire into a pin can end inside the pin, and the abstract
writer puts that piece under the obstructions. The top's router then saw an
obstruction of another net at 17 of the partition's pins and left spacing
markers there. The partition's abstract of release 1.3 joins every piece of
the exact edge band that touches a pin, or a piece already joined, to that
pin.

Spare cells
-----------

Release 1.4 adds spare cells to both levels of the 133 MHz grade, so that a
logic fix found after the base layers are made can be made in the metal and
via layers alone. The function, RTL, tests, outline, pins and clock gates are
those of release 1.3. ``make GRADE=133`` builds release 1.4 into its own
folders (``*_133_spare``), ``make GRADE=133 SPARE_CELLS=off`` builds release
1.3 and ``make GRADE=133 CLOCK_GATING=off`` builds release 1.2, which has
neither clock gates nor spares.

Mix
~~~

A spare is a cell that no function uses, with its inputs on tie cells, so a
metal change can cut an input free and connect it. Spares come in gate groups
and flop groups. The 1.1 change needed three two-input gates on the APB
decode, and a fix in a pulse-former or sequencer state machine needs flops,
multiplexers and two-input gates, so a gate group holds:

==================== ===== =================================================
cell                 count use
==================== ===== =================================================
``sg13g2_inv_1``     2     inversion, or a pair as a buffer
``sg13g2_nand2_1``   2     two-input terms
``sg13g2_nor2_1``    2     two-input terms
``sg13g2_a21oi_1``   1     AND-OR-invert, a decode term with its enable
``sg13g2_xor2_1``    1     compare and parity
``sg13g2_mux2_1``    1     a state register's hold or select
``sg13g2_buf_8``     1     a long net
``sg13g2_tielo``     3     ties, at most 8 inputs each (19 inputs)
==================== ===== =================================================

A flop group holds four scan flops with reset (``sg13g2_sdfrbpq_1``, the flop
of every register in the design) behind one spare clock gate
(``sg13g2_slgcp_1``), and a tie cell for their five functional inputs.

Distance to a spare
~~~~~~~~~~~~~~~~~~~

A fix puts a spare into a net, so the net's old driver drives a wire out to
the spare and the spare drives a wire back. We budget 0.5 ns at the slow
corner for both wires together. The weakest spare type is ``sg13g2_xor2_1``,
whose delay grows by about 9.1 ps for each fF of load at the slow corner, and
the wire adds 0.173 fF/um (the kit's wire values), so 1.57 ps/um. The weakest
drivers of the design, the kit's ``_1`` cells, cost about as much, so a spare
at distance d costs about 3.1 ps/um times d, and the wires' own RC adds under
10 ps. We plan for 150 um, 0.47 ns: every point of a standard-cell row must lie
within 150 um of the nearest spare of each gate type.

With a gate or two of the fix itself (about 0.2 ns each at the slow corner), a
fix then fits a path with 0.9 ns of slack. Most endpoints have that. In the
sign-off runs of release 1.4, 92 of the partition's 9,983 setup endpoints
have less (88 of them in the log-sum-exp array, whose recursion loop is the
design's own timing limit), and 96 of the top's 7,927 (82 of them the FIFO
read into ``pulse_tdata`` and ``spare_data``, the rest in the merge). A partition's port paths are judged against flat
timing, which the partition's own budgets do not show. A fix on such a path
must take the group's ``buf_8`` onto the long wire (about 0.1 ps/um), or it
needs a base-layer change. The rule covers the rest.

Flops are needed less often and only a few per fix. A spare flop starts new
paths, whose logic is the fix's own, and its D input can be driven through the
``buf_8`` of the nearest gate group. Its output drives 0.93 ps/um
(``sdfrbpq_1``), and with a budget of 0.4 ns we allow 400 um: every row point
must lie within 400 um of a spare flop and a spare clock gate. At the top,
whose own logic had only 0.15 mW left below its power goal, the flop groups
stand 800 um apart (0.75 ns on the flop's output), which halves their number.

Distances are measured along paths a wire can take: steps along x and y that
never cross an SRAM (or, at the top, a partition), because the SRAMs block
Metal1 to Metal4 and have all their pins on one edge. In the partition the
bank-select channel between the emission banks (52 um of rows by 795 um) is
open only at its west end, so a group beside the channel's mouth is about
790 um away from its east end by wire. The channel gets groups of its own. The channel has 52.7 um of rows between
its two placement halos (y = 138.9 to 191.6 um).

Places
~~~~~~

The spare stage finds the places from the floorplan. It lays a grid of 4 um
over the rows' extent, marks the points inside a macro blocked, and measures
distances along the free points. A group may stand where its footprint
(20 x 8 um for a gate group, 40 x 8 um for a flop group) is on rows and clear
of the keep-outs:

* a strip of 15 um along each SRAM's pin edge, where the router reaches the
  macro's pins (in the partition the two sides of the bank-select channel
  and the top of the checkpoint store, at the top the bottom of the FIFO
  macros);
* the partition's pin band, 15 um along its north edge, and at the top the
  15 um of band above each partition's pins.

Groups start on a staggered lattice whose diamonds of the distance tile the
rows. Each seed moves to the nearest allowed point, and while a row point is
left beyond the distance, a group goes to the allowed point nearest to it.
A group's cells stand in two rows over its footprint and legalization moves
them a little, so places are chosen inside the distance by half the
footprint's width, the grid step and 10 um (24 um for gate groups, 34 um for
flop groups). Rows hold only logic, so no group stands in an area of macros
alone. The flop groups are placed in the same way with their own distance, on
the level's main clock. The top has one more flop group on ``pclk``, beside
the centre of its ``pclk`` registers, for a fix on the APB side.

========================== ================ ==================== ============
figure                     partition        top                  source
========================== ================ ==================== ============
gate groups                61               45                   spare stage
flop groups                13               6, one on ``pclk``   spare stage
spare cells                871              621                  routed DEF
share of the level's cells 2.5%, 2.0%       4.1%, 2.3%           routed DEF
and cell area
cell area, 1.3 and 1.4     582,285 and      316,609 and          routed DEF
                           592,095 um2      329,555 um2
utilization of the rows,   54.5% and 55.8%  \-                   placed DEF
placed, 1.3 and 1.4
utilization of the rows,   57.0% and 58.0%  58.6% and 61.0%      routed DEF
routed, 1.3 and 1.4
========================== ================ ==================== ============

The cells and areas count every cell but fill. The groups are about twice
what the area alone needs (a diamond of 126 um covers 32,000 um2), because
the rows' edges, the macro stack and the channel each need groups of their
own.

Connections
~~~~~~~~~~~

Every functional input of a spare gate is tied low, and so is the D input of
every spare flop. Each tie cell drives at most 8 inputs of its own group, the
fan-out limit. Gate outputs are left open. The tie cells, their nets and the
spare gates are ``dont_touch``, so no stage sizes, buffers or removes them.

The spare clock gate's clock comes from the tree like any gate's (``clk``, or
``pclk`` for the top's APB group), and its test enable is ``scan_en``. Its
enable is the Q output of the group's first flop, whose D input is tied low
and which reset clears, so from reset on the gate is shut and the four flops
see no clock edge in functional mode. In shift mode the gate is open and the
flops shift with their chain. A tie on the enable would hold the gate shut as
well, but the sign-off timer then takes the gate's output as constant even
with ``scan_en`` high (the first trial layout showed it), so the flops would
be timed in neither mode and the scan inputs behind them would be left
unconstrained. A fix that uses the flops moves the enable to its own net. Each
spare flop's ``SCE`` is ``scan_en``, and its reset goes to the level's reset
net (the output of ``u_reset_sync`` in the partition, of ``u_core_reset_sync``
at the top and of ``u_apb_reset_sync`` for the ``pclk`` group, taken from the
nearest register on it), so the flop is known after reset. The existing
checks keep their rules: the clock gate check sees a gate clocked from a clock
port with its test enable on ``scan_en`` and four flops on its net, the
floorplan check finds every scan flop on a chain, and the scan shift
simulation shifts through the spare flops.

The spare flops draw no clock power in functional mode. The spare clock gates
do, since their clock pin toggles in every cycle. At the typical corner the
gate's clock pin takes 0.0146 pJ a cycle inside the cell (1.95 uW at
133.3 MHz), and its 5 fF pin and a few um of leaf wire take about 1.3 uW, so
we estimated 3.3 uW a flop group, about 40 uW a level. The tree then has to
reach a dozen more sinks spread over the level, which the estimate left out:
in the first whole sign-off run of the partition its buffers drew 0.43 mW
more than in 1.3, while the spares themselves drew 29 uW. A flop on a tree
leaf instead would take 5.7 uW each, 23 uW a group, and reach the same places.
The spare gates draw leakage only.

The flow
~~~~~~~~

The spare stage runs after global placement and before the scan stitch, on
the placed netlist. Spare instances are named ``spare_gNN_<cell>_<k>``,
``spare_gNN_tie_<k>``, ``spare_fNN_gate``, ``spare_fNN_flop_<k>`` and
``spare_fNN_tie_0``, with the gated net ``spare_fNN_clock``. The stages
after it treat them so:

* The chain-order scripts take every scan flop, the spare flops too, by
  place. The stitch connects their scan inputs, and finds their ``SCE`` on
  ``scan_en``.
* The spare gates and ties are placed, legalized and then fixed in the spare
  stage. The spare flops and spare clock gates stay free until the clock tree
  is built, because the tree builder stops at a held register. The clock
  stage then fixes them and makes them ``dont_touch`` before its repairs.
* The clock stage buffers a bare gated net as it does for any gate, so a
  spare clock gate's net can get a ``buf_4`` behind the gate.

``make check-spares`` reads the routed DEF of both levels and lists the spares
by type. It fails unless every spare is placed and fixed, every functional
input is on a tie net with at most 8 loads, every open output is unloaded, the
clock, scan and reset pins are as above, every group holds its whole mix, no
spare stands on a keep-out, and every row point lies within the distance of
each type, measured round the macros.

A metal-only change
~~~~~~~~~~~~~~~~~~~

A later fix changes only the metal and via layers (Metal1 to TopMetal2 and
their vias). The cells, their places and the filler cells stay as they are;
the layouts have no metal fill shapes. The change starts from the routed
database: it cuts the spare's inputs off their tie net and connects them,
moves the old driver or loads onto the spare's pins, destroys the wiring of
every net it touched, and routes those nets again in the metal layers. A tie
cell left without a load stays in place. No antenna diode can be added, so
the router's antenna check must pass on the rerouted nets, or the change must
be routed again with the long wire on a higher layer. The sign-off
configuration of such a change holds ``base_layers`` in its ``[frozen]``
table. A change to a partition's port path is also timed flat at the top.
The stage (``flow/common/metal_eco.tcl``) takes the change as a script of its
own; the trial of this release inserts a spare inverter pair as a buffer into
a net of the routed partition (``make GRADE=133 metal-eco-part``, see the run
record). ``make check-spares`` judges the base layouts; after a change the
used spares are listed by the stage.

The FIFO read at the top
~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.3 the top's worst setup path was the FIFO read into
``pulse_tdata`` at +0.164 ns, against +0.529 ns in 1.2. The macros' read takes
5.47 ns from the clock at the slow corner, and with the gated tree their clock
pins arrived at 2.27 ns, on a leaf two buffers below the branch of the output
registers, 96 ps after the capture register's clock. The clock stage of 1.4
takes the two FIFO clock pins off their leaves and gives each a buffer of its
own on the tree net that arrives 0.3 ns earlier, net of that buffer's delay.
The read paths gain that much. The macros' input hold, the largest at the slow
corner (DR-8), gains too, and their input setup, which had over 4 ns to spare,
loses it. The leaf buffers left without a load are removed.

The read data then runs up to 1,270 um from a macro's pin to its multiplexer
and register. The flow's repairs at global route price that wire with the
platform's values, which put Metal5 at 0.086 fF/um; fitted to the sign-off
extraction of the routed top, it is 0.143 fF/um, and Metal3 0.208 fF/um
against 0.183. The top's global-route stage of 1.4 uses the fitted values and
a setup margin of 0.30 ns, and its worst path, the FIFO read, met by +0.361 ns
in its sign-off run.

Chunk decision at the port
==========================

Release 1.5 judges each chunk beat in the cycle it transfers on the port, as
the interface gives under "Chunk stream". Releases 1.0 to 1.4 judged it when it
reached the head of the router's slice, so a beat that waited behind another
partition's beat was judged against requests that came after it.

The router keeps the outstanding count that it had before: a partition's
``creq`` transfers, each counted in the cycle ``request_sent`` reports it, less
the ``chunk_tlast`` beats passed to the partition. The port's count in a cycle
is that count, less the ``chunk_tlast`` beats of the partition that are held in
the slice's two entries, plus one for a request that ``request_sent`` reports
in the same cycle. A beat whose partition has a port count above zero goes into
the slice. Any other beat is dropped at once and reported on ``beat_dropped``,
and its data may be written into a free entry, which stays invalid.

The head still checks the outstanding count before it passes a beat on, and
that check always passes. A beat was taken with a port count above zero.
Until it reaches the head, requests only add to the count, and the
``chunk_tlast`` beats passed on are those taken before it, so its partition's
outstanding count at the head is at least the port count it was taken with.
An RTL assertion checks this in every simulation. Keeping the check leaves the
enables of the slice, the boundary registers and the credits as they were, so
the change reaches the next state of seven registers: ``head_valid``,
``skid_valid``, ``chunk_tready`` and the four ``beat_dropped``.

Both released tops take the change as a functional ECO on their routed
databases, and the partitions are unchanged:

=============== ======================== ===================== ===============
grade           starting database        changed registers     cells added,
                                                               removed
=============== ======================== ===================== ===============
116 MHz         ``ppc_top`` (1.0)        the seven, and the    54, 11
                                         error register of 1.1
133 MHz         ``ppc_top_133_spare``    the seven             56, 7
                (1.4)
=============== ======================== ===================== ===============

The 116 MHz top takes the 1.1 change and this one in one stage, since the
patched copy of the RTL holds both. The 133 MHz top keeps its spares as they
are. Its spare groups hold nine logic gates each, and the change needs about
50 gates next to the router, which new cells in the rows around it give with
shorter wires. The ECO stage is the one of release 1.1
(``flow/ppc_top_eco/patch.tcl``): it copies the cones of the changed registers
from the patched top's synthesis, removes the gates that lose their last load,
places only the new cells with every other cell locked, and routes the changed
nets again. A new load on an input port joins the port's buffer, or a buffer
of its own where hold repair made the port's buffer a delay cell, which kept
0.78 ns of delay off the new paths of the 133 MHz top. A net that the new
gates would take past 8 loads keeps its own loads and gives the new ones a
buffer, or a copy of its driver where its own loads leave no room. At the
133 MHz top that made 4 of the 56 cells.

Verification
============

The reference model (``model/ppc_model.py``) follows this document bit for
bit, from chunk beats to records, framing errors included. Its self-test
checks it against a floating-point forward-backward (at least 97% of frames
called alike) and against hand-worked values. The simulation cases in
``tests/cases`` are generated from it, and the testbench checks every record
of every partition against them.
