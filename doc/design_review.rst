=============
Design review
=============

The plan was checked by working concrete cases through it by hand: ordinary
operation, limits, errors and mode changes, and the budgets. Every row below
is a case that failed on the plan as it stood, with the fix now in the
"Olandbridge-PPC specification" and the test or run that covers it. Rows 13 to
17 are later cases, checked the same way. Rows 19 to 27 come from the review of
the 133 MHz grade ("Speed grades"), which read only the requirements and the
plan. It was made after the first trial layouts of the grade and before its
sign-off runs. Rows 28 to 32 come from the review of the clock gating of
release 1.3 ("Clock gating"), which also read only the requirements and the
plan, after a trial of the partition's clock stage and before the layouts.
Rows 33 to 37 are the cases that the job of release 1.4 ("Spare cells")
already answered, and rows 38 to 48 come from the review of its plan, which
read only the requirements and the plan, after the first trial layouts of
both levels and before their sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - DR-1
     - With a 4-beat chunk FIFO only three header beats are resident when the
       last frame beat of a chunk pops. The rest cross a boundary registered on
       both sides or wait for their turn in an interleaved stream, so frame 0
       of the next chunk starts up to 30 cycles late and a partition needs
       3,008 to 3,117 cycles per 1000 frames.
     - serious
     - 8-beat chunk FIFO with credit flow, so the next header and first frame
       beat are resident in time.
     - ``test=workload`` (``FIGURE sustained_cycles_per_kframe`` at most 3000),
       ``test=slow_beat`` (one beat for a partition every 4 cycles) and
       ``test=interleave`` (header beats 8 cycles apart, where 7 credits give
       3075 to 3113). With every beat at random 4 to 6 cycles even 8 credits
       give 3075 to 3137, so the fix holds for late header beats only (see the
       specification, "Chunk input").
   * - DR-2
     - With a ready registered on both sides of the partition boundary, a
       FIFO with three entries free keeps ready high for three more cycles and
       two beats are lost. On the pulse port the first record of a burst is
       taken twice and the last one is dropped.
     - serious
     - Credit flow on both partition streams and a skid FIFO at the merge as
       deep as the credit round trip.
     - ``test=random`` (random upstream gaps and ``pulse_tready``
       back-pressure, every record checked) and RTL assertions that nothing is
       sent without a credit
   * - DR-3
     - In the segment where the forward of well n + 1 and the backward of well
       n - 1 share a slot, a per-slot direction bit sends the backward to the
       wrong frame, at one step to the word just written. The header bank of
       n - 1 is refilled meanwhile, so the records of frames 0 to 15 and the
       end-of-chunk record name the wrong well.
     - serious
     - Chunk context per role (slot, direction, well, start frame), loaded by
       the forward at frame 0 and handed on.
     - ``test=workload`` checks the well and start frame of every record,
       frames 0 to 15 and end-of-chunk records included, and an RTL assertion
       that no write hits a word a live role must still read
   * - DR-4
     - When chunks arrive with gaps, a forward that starts one step late
       writes its checkpoint in the cycle of the recompute's checkpoint read.
       One access is lost and 16 frames are recomputed from a stale vector.
     - serious
     - A forward starts only on a global segment boundary. The checkpoint write
       and read use fixed steps (0 and 8).
     - ``test=random`` with random gaps between chunks and an RTL assertion of
       one access per macro per cycle
   * - DR-5
     - A core reset during an APB access holds ``apb_pready`` low for the whole
       reset. A core reset just after ack rises completes a read with zero data
       and no error. An APB reset just after req rises clears the held address
       and data while the ``clk`` side still acts on them, so 0 is written to
       register 0.
     - serious
     - Core-in-reset flag in ``pclk`` with an immediate error completion, hold
       registers without reset, and a minimum length for each reset.
     - ``test=core_reset``, ``test=apb_reset``, ``test=both_resets`` and
       ``test=crossing``
   * - DR-6
     - After a core reset in mid-chunk the upstream carries on with its chunk.
       The beats still owed are dropped, the rest are taken as a new chunk, and
       samples become header parameters for every later chunk of that
       partition. A short or long chunk or a wrong ``chunk_tdest`` does the
       same.
     - serious
     - Marked header beat 0, unmarked chunks dropped, short ones padded, long
       ones cut, each flagged and counted. Requests and credits are void after
       a core reset.
     - ``test=framing`` and ``test=core_reset``, with the good chunks after
       each error checked and the counters read back
   * - DR-7
     - In scan shift a 0 shifted through a reset synchronizer resets every flop
       behind it for a cycle, so the chains unload zeros.
     - serious
     - Reset synchronizers hold their output deasserted while ``scan_en`` is
       high, and the shift constraints hold both reset ports inactive.
     - Scan shift simulation of every chain with an alternating pattern
   * - DR-8
     - The SRAM input hold requirement is largest at the slow corner (about
       1 ns on ``A_DIN``), so a flow that repairs hold only at the fast corner
       leaves about -0.57 ns of slack.
     - minor
     - Hold repaired at both corners, one delay cell budgeted per SRAM input.
     - Sign-off slack at the slow and fast corners in both modes
   * - DR-9
     - With halos budgeted at zero the outline gave 54% utilization, and a
       40 um default halo closes the 60 um bank channel.
     - minor
     - Halos set per edge and counted in the area, outline derived again.
     - Floorplan check in CI (halos, channel width, utilization)
   * - DR-10
     - The two pulse FIFO macros span x = 1,011 to 2,580 um of the band, over
       the place planned for the APB block and pins.
     - minor
     - APB block and pins placed between the chunk router and the FIFO
       macros.
     - Top placement picture and the floorplan check (pin edges, band
       utilization)
   * - DR-11
     - With four partitions merged, the last-record mark of one chunk lands
       between records of another chunk, so a sink splits chunks.
     - minor
     - ``pulse_tid`` added, and ``pulse_tlast`` marks a chunk's last record
       within its partition's stream.
     - ``test=workload`` and ``test=random`` check records per ``pulse_tid``
   * - DR-12
     - A dye held for all 256 frames has width 256, which is 0 in an 8-bit
       field.
     - minor
     - The record holds width minus one.
     - ``test=dye256``
   * - DR-13
     - A frame with every emission saturated (both channels clipped) adds
       -2048 to every state. Renormalization uses the previous vector, so it
       lags a frame and the vector is wiped to the floor.
     - serious
     - The emission unit subtracts the frame's maximum, so the nearest state
       gets 0 and the other frames decide.
     - ``test=saturate``
   * - DR-14
     - A chunk that was requested before the partitions were disabled can
       arrive while the table is being rewritten and be called with a mix of
       old and new entries.
     - serious
     - Disabling stops new requests only. Idle, and so table writes, wait
       until every issued request is answered and its chunk called.
     - ``test=disable``
   * - DR-15
     - The core-in-reset flag changed asynchronously inside the APB logic when
       ``rst_n`` was asserted, so a transfer could see it change in mid-cycle.
     - serious
     - Two further ``pclk`` flops after the flag's synchronizer, set by
       ``presetn`` and not reset by ``rst_n``, and a longer minimum ``rst_n``.
     - ``test=crossing`` (a reset in each cycle of a transfer)
   * - DR-16
     - A scan capture reset the partitions, because the reset synchronizers'
       flops were in the chains and captured a 0.
     - serious
     - The flops of the reset synchronizers and synchronizers are left out of
       the chains.
     - Scan shift and capture simulation
   * - DR-17
     - The partition number of each pulse FIFO entry was kept in 1,024 flops
       with a 512-way read mux beside the FIFO macros, about a fifth of the
       top's cells, all of them in the band.
     - minor
     - The start field shrinks to 14 bits (mod 16384), and the top writes the
       partition number into the freed record bits 39:38 as the record enters
       the FIFO.
     - ``test=workload`` and ``test=random`` check bits 39:38 against
       ``pulse_tid``; top synthesis and placement figures in the runs table
   * - DR-18
     - No record showed the margin of the top's own functional logic, because
       the worst functional setup path starts at the ``scan_en`` port, which
       is static in functional mode.
     - minor
     - No constraint change. The hand-off timing session also reports the
       worst functional setup path that touches no scan port or scan pin
       (+0.573 ns at the slow corner, FIFO read data to the skid register,
       in 1.0 and 1.1).
     - ``make handoff-timing``, ``handoff-timing-eco``; ``runs/eco_1.rst``
   * - DR-19
     - The partition port split gives 4.50 + 3.00 = 7.50 ns to a path that has
       7.24 ns after uncertainty. With both sides using their whole budget the
       joined path fails by 0.26 ns, before OCV on the branch below the
       partition's clock pin.
     - serious
     - No change to the split. Each level's check takes the uncertainty off
       its own side, as in the 116 MHz grade, and the whole path is timed at
       the top with the partition's timing view and again flat. The
       specification gives the budget each side uses in the grade's layouts.
     - ``ppc_top_133`` sign-off, ``make GRADE=133 check-flat``
   * - DR-20
     - The loop stage budget of about 7.3 ns at 8.62 ns falls to about 6.2 ns
       at 7.5 ns, and array stage 2 met 8.62 ns with +0.851 ns, which is
       -0.27 ns at 7.5 ns as laid out.
     - serious
     - Synthesis and repair target 7.5 ns, with a 0.15 ns setup margin in the
       flow. On the path from ``vector_q[43]`` that was the worst in 1.1, the
       first loads are now split over sized inverters and no slew exceeds
       0.21 ns. Budgets are restated for 7.5 ns.
     - ``ppc_part_133`` sign-off: setup +0.712 ns, worst path in the posterior
   * - DR-21
     - The top's FIFO read path (5.49 ns clock to ``A_DOUT``, then 1.9 ns of
       logic) leaves -0.55 ns at 7.5 ns, and the plan rules out useful skew at
       the SRAMs.
     - serious
     - Synthesis and repair at 7.5 ns. Useful skew was kept in reserve and not
       needed.
     - ``ppc_top_133`` sign-off; hand-off timing without scan ports
   * - DR-22
     - ``pulse_tready`` to the stage registers takes 3.75 ns inside the top
       against 7.5 - 0.26 - 3.45 = 3.79 ns, with a 0.80 ns hold delay cell at
       the port ahead of the fan-out.
     - serious
     - Synthesis and repair at 7.5 ns.
     - ``ppc_top_133`` sign-off
   * - DR-23
     - The layout flow times ``scan_en`` at 7.5 ns in functional mode, which
       sign-off does not, and would spend cells on those paths or report a
       WNS that sign-off never sees.
     - minor
     - No flow exception. The flow met those paths at 7.5 ns at both levels,
       and the run records give the flow's figures beside sign-off's.
     - ``runs/grade_133_1.rst``
   * - DR-24
     - With ``scan_en`` free in shift mode, the functional paths between
       ``clk`` and ``pclk`` join the capture paths, and a capture that pulses
       both clocks captures them unreliably.
     - minor
     - The shift constraints keep those paths bounded as crossings with no
       hold check. Each capture pulses one of the two clocks, which the
       specification and the interface now state.
     - ``ppc_top_133`` sign-off, crossings and shift-mode slack
   * - DR-25
     - The fixed outline takes the growth of the 7.5 ns netlist into
       utilization, above the 56% start.
     - minor
     - Accepted and stated: 56.4% of the rows at the floorplan and 59.0%
       placed, within the floorplan check's bound.
     - ``make GRADE=133 check-floorplan``
   * - DR-26
     - The grid is not derived again for 133.3 MHz, where current rises by
       1.149 over 116 MHz.
     - minor
     - Checked at the grade's activity instead: static drop and current
       density are measured on the 133 MHz layouts.
     - ``make GRADE=133 check-ir``, ``check-current``
   * - DR-27
     - The interface gives only the 116 MHz clock and the shift sequence, so a
       test engineer cannot tell how capture runs in the 133 MHz grade.
     - minor
     - The interface gives the grade's clock and its capture sequence.
     - interface, "Scan and clock gates"
   * - DR-28
     - The gated netlists have far fewer cells than the multiplexers removed
       less the gates added explain (6,710 fewer in the partition against
       2,663), so the change may not keep the function, and the proof rests on
       hints that synthesis itself writes.
     - serious
     - Reconciled by cell type against the ``CLOCK_GATING=off`` build. The
       hold multiplexers are built of an ``a22oi`` and an inverter, or of an
       ``o21ai`` and a ``nand2`` where they merge with the next-state logic,
       and their select nets had buffer trees, so the removed cells are
       ``a22oi`` (1,907), ``inv`` (1,699), ``buf`` (956), ``o21ai`` (951),
       ``nand2`` (783) and ``a21o`` (392). The hints only guide the
       equivalence checker's search, and its certificate is checked apart
       from them. The testbench runs on the gated netlists in the sign-off.
     - ``make GRADE=133 equiv-part``, sign-off ``equiv``, ``rtl``,
       ``gatesim`` and ``bench`` of ``ppc_part_133_gated`` and
       ``ppc_top_133_gated``
   * - DR-29
     - The enable paths lose the gate's delay and that of the buffer behind
       it, not one gate delay, and the top's chunk slice takes its enable
       from ``chunk_tvalid``, a port with a 3.9 ns budget.
     - minor
     - The loss is stated as gate, buffer and setup, and the sign-off's
       gating checks at both corners are listed in the run record, with the
       path from ``chunk_tvalid``.
     - sign-off ``slack`` (gating items), ``runs/clock_gating_1.rst``
   * - DR-30
     - Six registers a gate is derived from the gate's slew without the
       buffer that the clock stage puts behind it, which makes the limit
       pointless and costs gates that switch every cycle (the 62
       ``pls_data`` registers take 11).
     - minor
     - Groups go up to the fan-out limit of eight in synthesis, and the
       scan-swap stage then keeps one gate for each enable with a tree
       behind it, so the partition has 43 inferred gates for its gated
       registers instead of 553, and the top 28. The clock slew is judged by
       the sign-off at the typical corner, and the Liberty limits at every
       corner.
     - sign-off ``clocks`` and ``electrical``, ``make check-clock-gates``
   * - DR-31
     - The rule that no inferred gate sits behind an RTL gate looks like a
       side effect of one setting, since a synthesis without the reset ports
       named gated the registers behind the configuration gate.
     - minor
     - Synthesis is told to leave out registers behind a gate of the RTL in
       every gated build. A check of the netlists fails on a gate clocked
       from another gate, on a test enable not driven by ``scan_en`` and on
       a gated net over the fan-out limit, and fails on a case of each.
     - ``make check-clock-gates``, ``check-clock-gates-placed`` (CI),
       ``check-clock-gate-cases`` (CI)
   * - DR-32
     - The change has no power goal or estimate, leaves out 1,429 bits with an
       asynchronous reset at the top (the 24 event counters among them) for
       a reason that lies in simulation alone, and does not say what "nearly
       every cycle" means.
     - minor
     - The enable activity of every group is measured on the workload, the
       saving estimated, and the goals set from the estimate. Groups whose
       enable is high in at least 99% of the cycles are left out. The
       registers with an asynchronous reset stay out: the sign-off's
       four-state simulation from a random start, which a release must pass,
       is where the hazard shows, and synthesis has no way to put the reset
       into an inferred enable. The event counters' saving is listed as open.
     - "Clock gating" in the specification, sign-off ``goals``,
       ``gatesim``
   * - DR-33
     - A spare scan flop with its clock on a tie fails the clock gate check
       and cannot meet the skew after a fix. On a tree leaf it costs clock
       power, and outside the chains the floorplan check and the scan shift
       simulation fail it as a scan flop on no chain.
     - serious
     - Only functional inputs are tied. Spare flops sit behind a spare clock
       gate clocked from the tree, with its test enable on ``scan_en``, in the
       chains, reset from the level's reset net.
     - ``make check-spares``, ``check-clock-gates``, ``check-floorplan``,
       ``check-scan-part`` and ``check-scan-top`` on both 1.4 levels
   * - DR-34
     - Spares added after global placement meet the chain-order scripts, the
       stitch and the clock stage, which buffers bare register clock nets, and
       a ``dont_touch`` flop stops the tree builder.
     - serious
     - The spare stage runs ahead of the stitch, so the spare flops are
       chained by place with ``SCE`` on ``scan_en``. Gates and ties are fixed
       and ``dont_touch`` from the spare stage, flops and spare clock gates
       from the clock stage once the tree is built.
     - layouts of both 1.4 levels, ``make check-spares``
   * - DR-35
     - The partition's bank-select channel is reached by wire only from its
       open end, so a group beside it is about 790 um away from its far end
       while a straight-line distance passes.
     - serious
     - Distances are measured along steps that never cross a macro, and the
       channel gets groups of its own clear of the pin strips.
     - ``make check-spares`` (rule 8)
   * - DR-36
     - A trial checked by ``[frozen]`` alone passes with the old driver left
       on the net, one inverter instead of two, or a short to a neighbour.
     - serious
     - The trial has its own sign-off configuration, started from the routed
       1.4 partition, and runs the structure, equivalence, routing, antenna,
       DRC, LVS and slack checks beside ``frozen``.
     - ``runs/spare_trial_1.rst``
   * - DR-37
     - A 100 ps budget on the XOR needs 38 to 150 groups in the top's band, a
       flop a group on the tree costs more than the top's headroom, one tie a
       group breaks the fan-out limit, and CI may read a DEF with no spares.
     - minor
     - The budget is derived in the plan (0.5 ns for both wires, 150 um),
       flop groups have their own distance of 400 um, ties follow the fan-out
       limit, and CI checks the placed partition, which holds the spares.
     - specification, ``make check-spares-placed`` (CI)
   * - DR-38
     - The first budget counted only the spare's output wire. The old driver
       also drives the wire out to the spare, so a two-gate fix at 150 um
       needs about 0.9 ns, not 0.65 ns.
     - serious
     - The budget covers both wires, 0.5 ns at 150 um, and a fix fits a path
       with 0.9 ns of slack. The endpoints with less are counted in the plan
       (92 in the partition, 122 at the top) and listed as open.
     - specification, "Distance to a spare"; sign-off ``slack``
   * - DR-39
     - The partition's port paths have their budgets but only +0.26 ns flat,
       so a fix that passes the partition's sign-off can fail flat.
     - serious
     - A change to a partition's port path is timed flat at the top as well.
     - ``make check-flat``; specification, "A metal-only change"
   * - DR-40
     - Places 15 um inside the distance with cells spread over a 44 um
       footprint let one type end up to 165 um from a row point.
     - serious
     - Footprints of 20 and 40 um, places chosen inside the distance by half
       the footprint, the grid and 10 um, and the check measures each type
       from its own cell.
     - ``make check-spares`` (rule 8)
   * - DR-41
     - The 1.1 change was at the top, but only the partition has a
       metal-only stage and trial.
     - serious
     - The stage is common to both levels. The trial is run at the
       partition, as the job asks; a trial at the top is listed as open.
     - ``runs/spare_trial_1.rst``
   * - DR-42
     - Rerouted nets cross metal fill and break spacing rules.
     - serious
     - None needed: the layouts have no metal fill shapes, only filler cells,
       which stay as they are.
     - sign-off ``drc`` of the trial
   * - DR-43
     - Antenna repair in a metal-only change inserts diodes, a base-layer
       change.
     - minor
     - The stage adds no diode. The router's antenna check must pass on the
       rerouted nets.
     - sign-off ``antenna`` and ``frozen`` of the trial
   * - DR-44
     - After a change the spare check fails by its own rules on the used
       spares.
     - minor
     - The spare check judges the base layouts. A change lists the spares it
       used in its own record.
     - specification, "A metal-only change"
   * - DR-45
     - The top's spare flops are all on ``clk``, so a fix on the APB side
       would need a ``pclk`` flop on the ``clk`` chain and a reset crossing.
     - minor
     - One flop group on ``pclk`` beside the APB registers, reset from
       ``u_apb_reset_sync`` and on the ``pclk`` chain.
     - ``make check-spares`` (rules 5 and 6), ``check-scan-top``
   * - DR-46
     - A fix on the FIFO read at the top (+0.46 ns by the reviewer's
       estimate of the move; +0.361 ns in the signed-off layout, +0.238 ns in the
       first) does not fit at 150 um.
     - minor
     - Listed with the other endpoints under 0.9 ns. Such a fix takes the
       group's ``buf_8`` onto the long wire, or a base-layer change.
     - specification, "Distance to a spare"
   * - DR-47
     - ``CLOCK_GATING=off`` with the spares on by default could build 1.2 with
       spares.
     - minor
     - ``CLOCK_GATING=off`` builds 1.2 whatever ``SPARE_CELLS`` says, as
       before, and the plan says so.
     - byte-for-byte rebuild of 1.2 in the release record
   * - DR-48
     - Figures of the plan were placeholders or disagreed (channel height),
       and the chains grow by the spare flops.
     - minor
     - The figures come from the layouts, the channel has 52.7 um of rows,
       and the integration notes give the new chain lengths.
     - specification, "Places"; integration notes
