=========================
Olandbridge-PPC interface
=========================

Olandbridge-PPC takes 256-frame chunks of well traces on one 64-bit stream,
calls pulses in four partitions and sends 64-bit pulse records out on a second
stream. Software sets the caller up over APB. This document gives what can be
seen at the ports of ``ppc_top`` and of the partition ``ppc_part``, which is
enough to build a testbench from. How the records are computed is given in the
"Olandbridge-PPC specification", sections "Number formats" to "Pulse former".

Top ports
=========

All ports of ``ppc_top`` are synchronous to ``clk`` except the APB ports, which
are synchronous to ``pclk``, and the resets, which are asserted
asynchronously. Both streams follow AXI4-Stream: a beat transfers on a rising
``clk`` edge where ``valid`` and ``ready`` are both high.

=================== ===== ===== ====================================================
port                dir   width meaning
=================== ===== ===== ====================================================
``clk``             in    1     core clock, 116 MHz (133 MHz in the 1.2 grade)
``rst_n``           in    1     core reset, active low
``pclk``            in    1     APB clock, 50 MHz, asynchronous to ``clk``
``presetn``         in    1     APB reset, active low
``chunk_tvalid``    in    1     chunk beat valid
``chunk_tready``    out   1     chunk beat accepted
``chunk_tdata``     in    64    chunk beat (see "Chunk format")
``chunk_tdest``     in    2     partition the beat is for
``chunk_tlast``     in    1     last beat of a chunk
``creq_valid``      out   1     chunk request valid
``creq_ready``      in    1     chunk request taken by the upstream
``creq_dest``       out   2     partition that asks for one chunk
``pulse_tvalid``    out   1     record valid
``pulse_tready``    in    1     record taken by the sink
``pulse_tdata``     out   64    pulse record (see "Record format")
``pulse_tid``       out   2     partition that called the record
``pulse_tlast``     out   1     last record of a chunk (record bit 63)
``apb_psel``        in    1     APB select
``apb_penable``     in    1     APB enable
``apb_pwrite``      in    1     APB write
``apb_paddr``       in    12    byte address, bits 1:0 ignored
``apb_pwdata``      in    32    write data
``apb_prdata``      out   32    read data
``apb_pready``      out   1     transfer complete
``apb_pslverr``     out   1     transfer error, valid with ``apb_pready``
``scan_en``         in    1     scan shift enable
``scan_in``         in    6     scan chain inputs
``scan_out``        out   6     scan chain outputs
=================== ===== ===== ====================================================

Chunk requests
==============

The caller asks for chunks. Each transfer on ``creq`` (``creq_valid`` and
``creq_ready`` high on one ``clk`` edge) asks for exactly one chunk for
partition ``creq_dest``. Once raised, ``creq_valid`` stays high with the same
``creq_dest`` until ``creq_ready`` is seen, and a new request can follow in the
next cycle. When several partitions wait, the top serves them round-robin,
starting at partition 0 after a core reset.

A partition keeps at most two chunks requested and unfinished. While it is
enabled it requests a chunk whenever fewer than two of its requests are still
waiting for the ``chunk_tlast`` beat that ends them. The request reaches
``creq`` within 10 cycles of the ``chunk_tlast`` beat's transfer, unless that
beat waits for a credit or ``creq`` is busy. Disabling a partition stops new
requests only. Chunks that were requested before are still accepted and
called.

The upstream must answer every ``creq`` transfer with exactly one chunk for
that partition, and send a partition's chunks in the order they were
requested. Each chunk's beats come in order and end on a beat with
``chunk_tlast``. The first beat of a chunk must transfer no earlier than the
cycle after the ``creq`` transfer that asked for it, because the router counts
a request from that cycle on. A beat that transfers in the same cycle as the
only request of its partition is dropped as unrequested. The upstream must also
interleave the beats of different partitions, because a beat for a partition
without credit waits at the input and blocks every beat behind it.

Chunk stream
============

The router takes the stream through a two-entry register slice, so
``chunk_tready`` is a register, and steers each beat by ``chunk_tdest``. It
holds eight credits per partition after a core reset, takes one for every beat
it passes to a partition, and gets one back for each beat the partition pops
from its chunk FIFO. A beat for a partition without credit waits at the head of
the slice. The slice still takes one more beat behind it, and then
``chunk_tready`` stays low until that partition returns a credit. For example,
when eight beats have gone to one partition and none of its credits has come
back, the ninth beat for it waits at the head and the tenth is taken behind it.

Each beat is judged in the cycle it transfers on the port. A partition's
outstanding count in that cycle is the number of its ``creq`` transfers before
that cycle less the number of ``chunk_tlast`` beats taken for it before this
beat and not dropped. A beat for a partition whose outstanding count is zero is
accepted, dropped and counted (``ERROR`` bit 12 + p and ``DROPPED(p)``). It
takes no place in the slice and uses no credit, and the outcome does not depend
on what waits in the slice. Releases 1.0 to 1.4 judge a beat when it reaches
the head of the slice instead.

Chunk format
============

A chunk is 5 header beats followed by 128 frame beats, 133 beats in all, and
``chunk_tlast`` is set on beat 132. Frame beat j holds frames 2j and 2j + 1.
Samples are 12-bit unsigned.

============ ========= ===========================================
beat         bits      content
============ ========= ===========================================
0            63:48     mark, ``16'hC3A5``
0            47:37     zero
0            36:16     well number
0            15:0      start frame of the chunk
1 to 4       11:0      ``mu0`` of dye state s = beat
1 to 4       23:12     ``mu1`` of state s
1 to 4       31:24     ``iv0`` of state s
1 to 4       39:32     ``iv1`` of state s
1 to 4       51:40     ``K`` of state s, signed
1            63:52     ``mu0`` of background (state 0)
2            63:52     ``mu1`` of background
3            59:52     ``iv0`` of background
4            59:52     ``iv1`` of background
3, 4         63:60     zero
5 + j        11:0      ``x0`` of frame 2j
5 + j        23:12     ``x1`` of frame 2j
5 + j        35:24     ``x0`` of frame 2j + 1
5 + j        47:36     ``x1`` of frame 2j + 1
5 + j        63:48     zero
============ ========= ===========================================

Dye states 1 to 4 are the bases A, C, G and T (record base 0 to 3). ``K`` of
the background is always 0.

Framing errors
==============

Every ``chunk_tlast`` beat passed to a partition ends one of its requests,
whether the chunk was good or not. The partition recovers as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - chunk
     - partition behaviour
     - flag
   * - unmarked (beat 0 without the mark)
     - drops every beat up to and including the next ``chunk_tlast``, no record
     - unmarked
   * - ends within its 5 header beats
     - drops the chunk, no record
     - short
   * - short (fewer than 128 frame beats)
     - pads the missing frames with neutral frames (every emission 0) and calls the chunk
     - short
   * - long (more than 128 frame beats)
     - calls the chunk from its first 128 frame beats and drops the rest up to ``chunk_tlast``
     - long, once per chunk

A chunk that is both unmarked and ends within its header counts as unmarked
only. Each flag sets its bit in ``ERROR`` and adds one to the partition's
counter.

Pulse stream and record format
==============================

``pulse_tdata`` carries one record, ``pulse_tid`` the partition that called
it, and ``pulse_tlast`` equals record bit 63. ``pulse_tid`` also equals record
bits 39:38, which the top writes as the record enters its FIFO.

Each partition sends its records into a skid FIFO of 4 records at the top. A
round-robin arbiter, starting at partition 0 after a core reset, moves one
record a cycle from these into a FIFO of 512 records, and a two-entry prefetch
drives the stream, which can send a record every cycle. A partition sends at
most one record every 5 cycles. When ``pulse_tready`` stays low the FIFO
fills, the partitions run out of record credits, their recursions wait, and
in the end the chunk stream stops too. No record is lost. While
``pulse_tready`` is low the top holds up to 531 records: 512 in the FIFO, 4 in
each skid FIFO, 2 in the prefetch and 1 in the write stage.

====== ======== ===============================================================
bits   field    content
====== ======== ===============================================================
63     eoc      1 on the last record of a chunk
62:42  well     well number from the chunk header
41:40  base     0 to 3 (A, C, G, T)
39:38  part     partition that called the record, equal to ``pulse_tid``
37:24  start    (chunk start frame + lowest frame of the pulse) mod 16384
23:16  width    pulse width in frames less one (0 to 255 for 1 to 256 frames)
15:8   min      lowest frame confidence in the pulse
7:0    mean     sum of frame confidences divided by the width, rounded down
====== ======== ===============================================================

A chunk with no pulse still gives one record, with eoc 1, the chunk's well,
base 0, start equal to the chunk's start frame mod 16384 and width, min and
mean 0.

The start field keeps 14 bits of the frame count, 163.84 s at 100 frames/s.
The sink knows the start frame of every chunk it sent, and a record's start
lies within 255 frames after it, so the full frame number is recovered from
the chunk. For example, a chunk starting at frame 16,380 with a pulse at its
frame 10 gives start 6 (16,390 mod 16,384). With
``conf_min`` above 0 a real pulse never has min 0.

Records are ordered as follows. For one ``pulse_tid``, chunks come out in the
order they were requested, and the records of a chunk come out by descending
lowest frame, the last one carrying eoc. For example, pulses at frames 200 to
209 and 17 to 20 of a chunk give the record for frame 200 first and the one
for frame 17, with eoc, second. The order between ``pulse_tid`` values follows
the round-robin merge, so it depends on when each partition's records are
ready.

APB registers
=============

The slave follows APB with ``apb_pready`` and ``apb_pslverr``. Registers are
32 bits at word addresses. The slave takes a transfer in its setup phase, when
``apb_psel`` is high, and does not look at ``apb_penable``. ``apb_pready`` is a
register, so a transfer completes in its access phase at the earliest. A normal
transfer crosses into the ``clk`` domain and back, so ``apb_pready`` comes
several ``pclk`` cycles later. The slave handles one transfer at a time. It
takes the next one only after the acknowledge of the previous one has dropped,
so a transfer that follows at once waits a few ``pclk`` cycles with
``apb_pready`` low. A normal transfer completes within 8 ``pclk`` cycles of its
setup phase, also when it follows another at once.

=================== ============ ======== ==========================================================
offset              name         access   content
=================== ============ ======== ==========================================================
0x000               CTRL         rw       [3:0] enable of partitions 3 to 0
0x004               STATUS       ro       [3:0] partition idle, [4] configuration writable
0x008               ERROR        rw1c     [3:0] unmarked, [7:4] short, [11:8] long,
                                          [15:12] unrequested beat, one bit per partition
0x010               THRESH       rw*      [7:0] ``conf_min``, [15:8] ``width_min``
0x040 + 4(5m + k)   TRANS(m,k)   rw*      [11:0] A(m,k), signed, read sign-extended
0x0C0 + 4k          INIT(k)      rw*      [11:0] pi(k), signed, read sign-extended
0x100 + 0x20p       CHUNKS(p)    ro       chunks called by partition p
0x104 + 0x20p       RECORDS(p)   ro       records sent, end-of-chunk records included
0x108 + 0x20p       ERR_MARK(p)  ro       unmarked chunks
0x10C + 0x20p       ERR_SHORT(p) ro       short chunks
0x110 + 0x20p       ERR_LONG(p)  ro       long chunks
0x114 + 0x20p       DROPPED(p)   ro       unrequested beats dropped
=================== ============ ======== ==========================================================

Here m, k = 0..4 and p = 0..3. Bits outside these fields read 0, and writes
ignore them. ``TRANS`` and ``INIT`` read sign-extended, as the table gives.
Counters are 32 bits and wrap. A partition is
idle when it is disabled, has no request outstanding, its chunk input is empty,
none of its recursions holds a well and no record is waiting to leave it. A
disabled partition whose request the upstream has not yet answered is
therefore not idle. Once a partition is disabled and has called every chunk it
requested, ``STATUS`` shows it idle at most 3 ``clk`` cycles after its last
record leaves it (``pls_valid`` of the partition).

``STATUS[4]`` is 1 when every enable is 0 and every partition is idle. It reads
0 for 7 ``clk`` cycles after every write to ``CTRL``, even one that changes
nothing, because the partitions' idle flags reach the register file through
several register stages and would still show the old state. To rewrite the
tables, software clears ``CTRL``, polls ``STATUS`` until bit 4 is 1, and then
writes them. This succeeds only once the upstream has sent every chunk that was
requested and the partitions have called it.

Access types:

* rw: read and write at any time.
* ro: a write completes with ``apb_pslverr`` and changes nothing. Release 1.0
  ignored such a write and completed it without an error.
* rw1c: writing 1 clears a bit. An event in the same cycle as the clearing
  write leaves its bit set, so no error is lost.
* rw*: a write takes effect only while ``STATUS[4]`` is 1. At any other time it
  completes with ``apb_pslverr`` and changes nothing. Reads always work.

Any address not in the table reads 0, ignores writes, and completes with
``apb_pslverr``.

Partition ports
===============

``ppc_part`` is placed four times (``u_part0`` to ``u_part3``). Every port is
synchronous to ``clk`` and every data port is registered inside the partition.

=================== ===== ===== ====================================================
port                dir   width meaning
=================== ===== ===== ====================================================
``clk``             in    1     core clock
``rst_n``           in    1     core reset, synchronized again inside
``scan_en``         in    1     scan shift enable
``scan_in``         in    4     scan chain inputs
``scan_out``        out   4     scan chain outputs
``chk_valid``       in    1     chunk beat from the router
``chk_last``        in    1     last beat of a chunk
``chk_data``        in    64    chunk beat
``chk_credit``      out   1     one-cycle pulse per beat popped from the chunk FIFO
``chk_req``         out   1     one-cycle pulse, one chunk requested
``cfg_wr``          in    1     configuration write strobe
``cfg_addr``        in    6     configuration address
``cfg_wdata``       in    16    configuration data
``evt_chunk``       out   1     pulse, a chunk's end-of-chunk record was sent
``evt_record``      out   1     pulse, one record sent
``evt_err_mark``    out   1     pulse, unmarked chunk
``evt_err_short``   out   1     pulse, short chunk
``evt_err_long``    out   1     pulse, long chunk
``evt_idle``        out   1     level, partition idle
``pls_valid``       out   1     one record
``pls_data``        out   64    the record, with bits 39:38 at 0
``pls_credit``      in    1     one pulse per record slot freed by the top
=================== ===== ===== ====================================================

The chunk FIFO holds 8 beats, matching the router's 8 credits. The partition
starts with 4 record credits and sends a record only while it holds one. Its
record path computes each record's mean confidence in four cycles, so it sends
at most one record every 5 cycles. While a backward runs, the recursions wait
unless 3 of the 4 entries of the record queue are free, which covers the most
records the pulse former can push before it is checked again.

A forward over a new chunk starts only on a global segment boundary, which
comes every 48 cycles. A chunk whose frame 0 reaches the core late therefore
waits up to 48 cycles. In steady state the chunk FIFO holds the next chunk's
header and first frame beat before they are needed, so this wait does not
occur.

Configuration addresses, written by the top with ``cfg_wr`` high for one cycle:

========= =========================================================
address   content of ``cfg_wdata``
========= =========================================================
0 to 24   A(m,k) at address 5m + k, in [11:0]
25 to 29  pi(k) at address 25 + k, in [11:0]
30        [7:0] ``conf_min``, [15:8] ``width_min``
31        [0] enable
========= =========================================================

A write to ``TRANS``, ``INIT`` or ``THRESH`` that the register file accepts is
sent to all four partitions. A write to ``CTRL`` goes to each partition as
address 31 with its own enable bit.

When requests meet
==================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - situation
     - outcome
   * - write to ``TRANS``, ``INIT`` or ``THRESH`` while any enable is 1, any
       partition is busy, or within 7 ``clk`` cycles of a ``CTRL`` write
     - completes with ``apb_pslverr``, nothing changes
   * - such a write after ``CTRL`` is cleared while a requested chunk is still owed or being called
     - refused in the same way until every requested chunk has arrived and been called and
       ``STATUS[4]`` reads 1
   * - APB transfer while the previous one is still closing its handshake
     - waits with ``apb_pready`` low, transfers never overlap
   * - write to ``ERROR`` in the cycle an error is flagged
     - the bit of the new error stays set, the others clear as written
   * - read of a counter in the cycle it counts
     - returns the value before or after the count (the order is free)
   * - beat for a partition without credit
     - waits at the head of the input, one more beat is taken behind it, then
       ``chunk_tready`` stays low
   * - beat for a partition with no outstanding request when it transfers,
       including a first beat sent in the cycle of its own ``creq`` transfer
     - accepted and dropped, ``ERROR`` bit and ``DROPPED(p)`` counted, no credit used,
       whatever waits in the input slice
   * - several partitions waiting to request
     - ``creq`` serves them round-robin, partition 0 first after a core reset
   * - records from several partitions
     - merged round-robin, partition 0 first after a core reset
   * - partition without record credit, or with fewer than 3 free record queue entries
     - its recursions wait and no record is lost
   * - frame 0 of a chunk reaches the core after a segment boundary
     - the forward starts at the next boundary, up to 48 cycles later
   * - pulse FIFO read and write on one bank in one cycle
     - the read goes first and the write follows one cycle later, no record is lost or reordered

Resets
======

``rst_n`` resets the core (the ``clk`` domain) and ``presetn`` the APB slave
(the ``pclk`` domain). Both are asserted asynchronously and released through
reset synchronizers, two edges of the clock they reset.

===================== ==================== ===============================================================
reset                 minimum low time     effect
===================== ==================== ===============================================================
``rst_n``             4 ``pclk`` and 4     clears the partitions, router, request logic, pulse merge,
                      ``clk`` cycles       registers, counters and flags. Outstanding requests, credits
                      (80 ns)              and queued records are void. The APB slave stays up.
``presetn``           4 ``pclk`` cycles    clears the APB slave state only. The registers and the core
                      (80 ns)              keep running and keep their values.
===================== ==================== ===============================================================

No port takes a transfer while the logic behind it is in reset.
``chunk_tready``, ``creq_valid`` and ``pulse_tvalid`` are 0 while the
synchronized ``rst_n`` is asserted, which lasts two ``clk`` edges past the
rising edge of ``rst_n``. ``apb_pready`` is 0 while ``presetn`` is low and
until two ``pclk`` edges after it rises.

After a core reset the upstream must drop every chunk it still owes, because
the requests are void. Beats it sends anyway are dropped and counted as
unrequested. An old chunk's tail that arrives after a new request is taken as
a chunk without the mark and dropped up to its ``chunk_tlast``, which then ends
the new request. The registers, ``TRANS``, ``INIT`` and ``THRESH`` included,
read 0 and must be written again before the partitions are enabled.

While the core is in reset the APB slave sees a core-in-reset flag. It is set
within two ``pclk`` cycles of ``rst_n`` going low and clears four ``pclk``
cycles after ``rst_n`` goes high (two in the reset synchronizer, two in the
flag's own flops). While it is set every APB access completes in its next
``pclk`` cycle with ``apb_pslverr`` and zero read data.

The flag's flops are also set by ``presetn`` and clear two ``pclk`` cycles after
the APB reset synchronizer releases. So for about 4 ``pclk`` cycles after
``presetn`` rises every access completes with ``apb_pslverr``. An access whose
setup phase falls in the first two of these cycles waits with ``apb_pready``
low until the synchronizer releases, and then completes with the error.

A transfer cut by either reset completes to its own address with its own data,
or not at all. One cut by ``rst_n`` completes with ``apb_pslverr`` and zero
read data, unless it had already completed, and a write it made is cleared by
the reset anyway. One cut by ``presetn`` is not completed on the bus. If the
``clk`` side had already started it, the access finishes there with its own
address and data, and the slave takes no new transfer until it has.

Scan and clock gates
====================

``scan_en`` high selects scan shift, with every clock at 40 ns. While it is
high, every reset synchronizer holds its output released, so a value shifted
through the chains never resets the logic behind it. The tester must still
hold ``rst_n`` and ``presetn`` high while it shifts. The synchronizer flops are
left out of the chains.

The capture cycle is timed differently in the two speed grades. In the 116 MHz
grade the capture paths are timed at the core clock. In the 133 MHz grade of
release 1.2 they are timed at the shift clock only. The tester lowers
``scan_en`` after the last shift edge, gives a single capture edge 40 ns after
that shift edge, and raises ``scan_en`` before the next shift edge. Each
capture pulses ``clk`` or ``pclk``, never both, because the paths between the
two clocks are bounded as crossings and not timed as synchronous paths.

The clocks of three groups of registers are gated, because they load only on
rare writes. These are each partition's configuration registers, each of the
two parameter banks of each partition's emission unit, and the top's copies of
the tables and thresholds. Every gate is forced open while ``scan_en`` is high,
so the flops behind it shift like any other. The chains are described in the
"Olandbridge-PPC integration notes", "Scan".
