# Olandbridge-PPC

Olandbridge-PPC is the pulse caller of the sequencer analysis chip. It runs a five-state forward-backward
HMM over 256-frame chunks of one well's two-channel trace and turns the per-frame posteriors into 64-bit
pulse records. Four identical partitions (`ppc_part`) do the calling, and the top (`ppc_top`) routes chunks
in over AXI4-Stream, merges records out through a FIFO and holds the APB register file. The design is built
in IHP SG13G2 on the SRAM release without the 512x64 macro, with 14 SRAMs in all, in two speed grades of
the same outline and pins: 116 MHz (releases 1.0, 1.1 and 1.5) and 133 MHz (release 1.2, release 1.3 with
clock gates, release 1.4 with clock gates and spare cells, and release 1.5).

![Routed top: the band with the FIFO macros along the north edge, the four partitions below](runs/ppc_top_routed.png)

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the review table in
`doc/design_review.rst` and the notes for chip integration in `doc/integration.rst`.

## Status

Release 1.5 makes the chunk router judge each beat in the cycle it transfers on the port (interface, "Chunk
stream"). Releases 1.0 to 1.4 judged a beat at the head of the router's slice, so a beat that waited there
behind another partition's beat was judged against requests that came after it. The change is a patch to a
copy of the 1.1 sources (`eco/router_rtl.patch`, with `test=stray` in `eco/router_tb.patch`), built as a
functional ECO on each grade's released top, and the partitions are unchanged (specification, "Chunk decision
at the port"). The 116 MHz top of 1.5 starts from the routed 1.0 top and takes the 1.1 change with it;
the 133 MHz top starts from the routed top of release 1.4 and keeps its spares. `make router-top-patch` and
`make GRADE=133 router-top-patch` build them into `build/ppc_top_router` and `build/ppc_top_133_router`
(`runs/router_eco_1.rst`).

![West end of the band of the 1.5 top: the router's new cells in cyan, the 1.1 gates at the right](runs/ppc_top_router_eco.png)

| release 1.5 | 116 MHz top | 133 MHz top |
|---|---|---|
| starting database | the routed 1.0 top, with the 1.1 change in the same stage | the routed 1.4 top |
| changed registers (cones compared on 65,536 random values) | 8 of 11,072 endpoints | 7 of 11,753 |
| cells added, removed; resized, moved (goals) | 54, 11; 0, 0 (at most 60, 11; 0, 0) | 56, 7; 0, 0 (at most 60, 7; 0, 0) |
| nets rerouted (goal) | 113 (at most 120) | 107 (at most 112) |
| setup, slow corner; hold, fast corner | +0.441 ns; +0.074 ns (1.1: +0.442; +0.074) | +0.361 ns; +0.069 ns (1.4: +0.361; +0.069) |
| flat timing, setup and hold | +0.446 ns, +0.032 ns | +0.273 ns, +0.032 ns (1.4: +0.262, +0.033) |
| power, sustained workload | 188.66 mW | 153.91 mW, top's own logic 11.825 mW (goals 157.1 and 11.9) |
| static drop with the partition, grid current | 0.171%, 10.5% | 0.157%, 10.7% |

The release run of 1.5 was `make signoff-1.5` on a fresh clone of commit cea3dfd with an empty build
folder and a bare environment (`runs/release_1_5.rst`). It builds each grade's partition with its sign-off,
the released top's layout, and the ECO with its sign-off, own checks and hand-off (`build/handoff-1.5`,
`build/handoff-1.5-133`). 35 of its 36 steps passed in 95 minutes. The 133 MHz ECO top failed one goal,
`nets_rerouted` 107 against a bound of 106 that had been raised to 112 but not committed. With the bound
committed (d439e0d), that level's sign-off, run again in the clone on the same build, passed:

    SIGNOFF PASS ppc_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ppc_top_router: 32 passed; not applicable: lock, rebuilt
    SIGNOFF PASS ppc_part_133_spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ppc_top_133_router: 33 passed; not applicable: rebuilt

`lock` had nothing to judge in the first two runs, because the clone had no copy of the locked limits
beside it. `signoff lock` passes in the working tree and in CI. Release 1.5 is signed off at those four levels, and every
own check on both ECO layouts passed. `make signoff-1.5` does not sign off the 1.0, 1.1 and 1.4 tops, whose
sources and scripts are unchanged but for the ECO stage, after whose changes the 1.1 top rebuilt byte for
byte. Their sign-offs were run again in the same clone after the release run, and all three passed with the
figures of their releases (`ppc_top` 31 checks, `ppc_top_eco` 33, `ppc_top_133_spare` 31). Their 50 own checks
and hand-offs passed there too (`runs/release_1_5.rst`).

Release 1.4 adds spare cells to both levels of the 133 MHz grade, so that a logic fix found after the base
layers are made can be made in the metal and via layers alone (specification, "Spare cells"). The function,
RTL, tests, outline, pins and clock gates are those of release 1.3. A spare stage after global placement
places gate groups (two inverters, two NAND2, two NOR2, an AOI21, an XOR2, a MUX2 and a `buf_8`, with their
inputs on tie cells) and flop groups (four scan flops with reset behind a spare clock gate), so that every row
point lies within 150 um of each gate type and 400 um of a spare flop (800 um at the top), measured round
the macros. The
spare flops are on the scan chains and the level's reset, and their gate is shut from reset on. At the top
the clock stage also moves the FIFO macros' clock pins to earlier tree nets, which the top's worst path of
1.3 (the FIFO read into `pulse_tdata`) needed. `make GRADE=133` builds release 1.4 into `build/*_133_spare`
and `build/handoff-1.4`, `make GRADE=133 SPARE_CELLS=off` builds release 1.3 and `make GRADE=133
CLOCK_GATING=off` release 1.2, each byte for byte as released, and `make` still rebuilds the 1.0 partition
and top and the 1.1 ECO top byte for byte (`runs/release_1_4.rst`).

| spares | partition (each of four) | top's own logic |
|---|---|---|
| gate groups, flop groups | 61, 13 | 45, 6 (one on `pclk`) |
| `inv_1`, `nand2_1`, `nor2_1` | 122 each | 90 each |
| `a21oi_1`, `xor2_1`, `mux2_1`, `buf_8` | 61 each | 45 each |
| `sdfrbpq_1`, `slgcp_1` | 52, 13 | 24, 6 |
| `tielo` | 196 | 141 |
| share of the level's cells and cell area | 2.5%, 2.0% | 4.1%, 2.3% |

A trial used two spare inverters of the routed partition as a buffer on a net, rerouted in the metal layers
alone, and passed the sign-off checks `frozen` (`base_layers` held, no cell added, removed, resized or
moved, 4 nets rerouted), `structure`, `equiv`, `routing`, `antenna`, `drc`, `lvs` and `slack`
(`runs/spare_trial_1.rst`), and its whole sign-off run gave SIGNOFF PASS. The strict antenna deck found nothing on either 1.4 layout
(`runs/antenna_strict_2.rst`).

Release 1.4 is signed off. Its release run was `make signoff` on a fresh clone of commit 52b72d1 with an
empty build folder: all 62 steps passed in 214 minutes with SIGNOFF PASS at all five levels, the power goals
of 1.3 met (a partition 35.50 mW against 36.2 mW, the block 153.90 mW against 157.1 mW, the top's own logic
11.82 mW against 11.9 mW), the spare check and every own check passing (`runs/release_1_4.rst`). `make
signoff` builds release 1.4 of the grade (`GRADE_133_RELEASE=1.3` builds 1.3). The figures below come from
the whole sign-off runs of the partition (commit dfda711) and the top (commit bbfddce), whose layouts the
release run rebuilt byte for byte.

    SIGNOFF PASS ppc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ppc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ppc_top_eco: 33 passed; not applicable: rebuilt
    SIGNOFF PASS ppc_part_133_spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ppc_top_133_spare: 31 passed; not applicable: frozen, rebuilt, faults

The top took ten attempts (`runs/release_1_4.rst`). With the spares its clock tree drew more, and its own
logic 12.16 mW; fewer spare flop groups and `buf_4` tree leaves brought that to 11.83 mW, but that layout's
top-level paths met by only +0.065 ns and the flat timing missed by 0.035 ns. The cause was the flow's wire
estimate: the platform prices Metal5 at 0.086 fF/um, and a fit to the sign-off extraction gives 0.143 fF/um,
so the repairs at global route saw the band's long Metal5 nets up to a third too light. With the fitted
values at global route and a setup margin of 0.30 ns, the top meets by +0.361 ns at sign-off and +0.262 ns
flat. The top's worst path is still the FIFO read into `pulse_tdata`, now +0.361 ns against +0.164 ns in 1.3.

Release 1.3 is signed off. Its release run was `make signoff` on a fresh clone of commit 8df11f1: all 60
steps passed in 199 minutes with SIGNOFF PASS at all five levels (`runs/release_1_3.rst`).

    SIGNOFF PASS ppc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ppc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ppc_top_eco: 33 passed; not applicable: rebuilt
    SIGNOFF PASS ppc_part_133_gated: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ppc_top_133_gated: 31 passed; not applicable: frozen, rebuilt, faults

The hand-off constraints are written one corner a session, as the sign-off command times them, in one file
for each mode and corner. In the release run of 1.3 they agreed with the committed constraints within 2.6 ps
for 1.0, 2.5 ps for 1.1 and 5.6 ps for 1.3, against 10 ps allowed (`runs/handoff_corners_1.rst`).

Release 1.2 (`runs/release_1_2.rst`, commit c6846ab) gave SIGNOFF PASS at all five levels in its release run.

### 133 MHz grade, releases 1.3 and 1.4

| target | limit | partition 1.3 | partition 1.4 | top 1.3 | top 1.4 | run |
|---|---|---|---|---|---|---|
| power, sustained workload, typical corner, 133.3 MHz | goals of 1.3: 36.2 mW a partition, 157.1 mW the block, 11.9 mW the top's own logic | 35.42 mW | 35.50 mW | 153.54 mW, own logic 11.75 mW | 153.90 mW, own logic 11.82 mW | sign-off runs |
| setup slack, slow corner, 7.5 ns | >= 0 | +0.732 ns | +0.637 ns | +0.164 ns (FIFO read to `pulse_tdata`) | +0.361 ns (the same path) | sign-off runs |
| hold slack, fast corner | >= 0 | +0.087 ns | +0.060 ns | +0.075 ns | +0.069 ns (FIFO write data) | sign-off runs |
| cells at synthesis | planned sizes 34,000 and 22,000; the check allows 1.5 times | 29,011 | 29,011 | 9,657 | 9,676 | sign-off runs |
| cells and cell area, routed (no fill) | | 34,105, 582,285 um2 | 34,959, 592,095 um2 | 14,515, 316,609 um2 | 15,065, 329,555 um2 | routed DEFs, sign-off runs |
| rows filled, routed | | 57.0% | 58.0% | 58.6% | 61.0% | routed DEFs |
| spare cells | | none | 871 | none | 621 | `make GRADE=133 check-spares` |
| throughput, slowest partition | <= 3000 cycles / 1000 frames | 3000 | 3000 | 3000 | 3000 | testbench `test=workload` |
| outline | the 116 MHz grade's | 1,506.72 x 861.84 um | same | die 3,096.00 x 2,063.88 um | same | floorplans, sign-off goals |
| static IR drop, 2% + 1% | 3% | 0.069% | 0.090% | 0.070% | 0.067% | sign-off runs |
| DRC, LVS | clean | clean | clean | clean | clean | sign-off runs |
| coverage, mutants | 90%; 85% / 70% | pass | pass | pass | pass | sign-off runs |
| flat timing, setup and hold | >= 0 | | | +0.119 ns, +0.053 ns | +0.262 ns, +0.033 ns | `check-flat` |
| 512x64 views | none | none | none | none | none | `check-512-grade` |

The 1.3 columns come from the release run of 1.3, the 1.4 columns from the whole sign-off runs and own
checks of `runs/release_1_4.rst` (partition at commit dfda711, top at commit bbfddce). Release 1.2 drew 48.27 mW a partition and 215.25 mW for the block.

### 116 MHz grade, releases 1.0 and 1.1

A write to a read-only register completes with `apb_pslverr` from release 1.1 on (interface, "APB
registers"). The change is a functional ECO on the 1.0 top's routed database: the patched RTL and testbench
are `eco/rtl.patch` and `eco/tb.patch`, applied to a copy under `build/`, and the stage adds three gates,
removes two and locks every other cell (`runs/eco_1.rst`). The partitions did not change. In the 1.1
release run, `make signoff` on a fresh clone of commit 616f077, the partition, the 1.0 top and the ECO top
all gave SIGNOFF PASS, and the project's own checks passed on the 1.0 and ECO layouts
(`runs/release_1_1.rst`).

| ECO figure | goal | result |
|---|---|---|
| cells added | <= 6 | 3 |
| cells removed | <= 3 | 2 (listed under `except` of `[frozen]`) |
| cells resized, moved | 0, 0 | 0, 0 |
| nets rerouted | <= 26 | 16 |
| `[frozen]` ports, pins, pin order, outline, clock tree, placement | unchanged | unchanged |

Release 1.0 (record `runs/release_1.rst`, commit 058bc1e) is still rebuilt by `make`, because the RTL under
`rtl/` (frozen at commit 8bd8f98) and the 1.0 flow scripts stay as released. CI runs the ECO top's lock,
design and testbench items. Its mutants and coverage on the patched RTL run in `make signoff`.

The table gives the targets in the release runs of 1.1, 1.2 and 1.3, which are equal. The top's figures hold for both 1.0 and the ECO top
unless the column shows two values.

| target | limit | partition | top, 1.0 / 1.1 | run |
|---|---|---|---|---|
| setup slack, slow corner, 8.62 ns | >= 0 | +0.851 ns | +0.442 ns (flat +0.447 ns); without scan ports and pins +0.573 ns | sign-off runs; flat timing check; hand-off timing |
| hold slack, fast corner | >= 0 | +0.047 ns | +0.074 ns (flat +0.032 ns) | same |
| throughput, slowest partition | <= 3000 cycles / 1000 frames | 3000 | 3000 | testbench `test=workload`, 64 chunks a partition |
| cells at synthesis (estimates 17,000 and 11,000) | planned sizes 34,000 and 22,000; the check allows 1.5 times | 33,390, `EMIT_LANES` = 2 | 13,358 / 13,388 (the patched RTL resynthesized) | sign-off runs |
| outline, 1.5:1 | die goals 1,310,000 and 6,650,000 um2 | 1,506.72 x 861.84 um, 56% at the start, 58.3% placed | die 3,096.00 x 2,063.88 um, band rows 59.7% placed | floorplans, sign-off goals |
| channels between partitions | <= 40 um | | 39.84 and 37.80 um | `check-floorplan-top` |
| static IR drop, 2% + 1% | 3% | 0.090% | 0.080%, 0.170% together | sign-off runs, `check-ir` |
| power, sustained workload, typical corner | | 42.2 mW | 188.7 mW for the whole block | sign-off runs |
| DRC, LVS | clean | clean | clean | sign-off runs |
| coverage, lines and branches | 90% | 100% / 99.5%, no exclusion | 100% / 99.6%, no exclusion | sign-off runs |
| mutants caught, all / control | 85% / 70% | 96.7% / 95% | 93.3% / 100% | sign-off runs |
| grid current density | technology LEF DC limits | worst 10.8% | worst 10.5% | `check-current` |
| 512x64 views in any netlist, LEF or GDS | none | none | none | `check-512`, and on the hand-off folder |

SRAM timing rests on the kit's Liberty models. The static drops are fed at each level's own supply pins
(TopMetal1 for the partition, TopMetal2 for the top) as ideal sources, since the block has no bumps of its
own. Flat timing reads the kit's cell Liberty, which is about 5% slower than the copy the sign-off command
loads. The hand-off views and their checks are listed in `doc/integration.rst`.

## Known weaknesses

- The sustained workload measures exactly 3000 cycles per 1000 frames against a limit of 3000. The
  recursion sets that rate, so there is no margin, and a forward that misses a segment boundary by one cycle
  waits a whole segment (48 cycles). The figure is rounded to whole cycles per chunk over 61 chunks, so it
  cannot see a loss of less than half a cycle per chunk.
- With header beats more than 9 cycles apart, or every beat at random 4 to 6 cycles apart, a partition no
  longer keeps one frame per three cycles (specification, "Chunk input").
- Each partition has 33,390 cells against the 17,000 of the first estimate, and the top 13,358 against
  11,000. The emission unit's multipliers, the array and the flops of the FIFOs, banks and skid buffers cost
  more than estimated. Both stay under their planned sizes.
- The thinnest hold margins are at SRAM inputs: +0.047 ns at a partition's checkpoint store and +0.032 ns
  there in flat timing with the kit's Liberty.
- Four mutants survive and were shown equivalent at the ports: a partition's reset synchronizer flop without
  its reset (caught only by the bench's `-DPARTITION_PORTS` build), `forward_begin` inverted in the slot
  direction, a constant bit in the emission unit's bank capture, and one bit of the array's saturation test
  (`tb/README.rst`).
- At the partition, the sign-off command's `rtl` item compares 321 of 15,279 points (registers of the
  log-sum-exp array) on 20,000 random cycles rather than by a full proof, and says so in a note.
- The release 1.1 ECO finds its changed cones by simulating both netlists on 65,536 random values, not by
  proof. The sign-off `equiv` check of the ECO netlist against the resynthesized one is the proof.
- The shift-mode setup path from the APB hold address into the configuration bus lost 37 ps in the ECO
  (+2.370 to +2.334 ns), because the new gates load two address-decode nets.
- The read data of a refused read-only write is the register's contents, as for other writes, and the
  testbench leaves it unchecked. A write in the first `pclk` cycle after `presetn` is refused by the
  core-in-reset flag in both releases, so that step cannot tell them apart.
- The timing ECO stage (`flow/common/eco.tcl`) still has no sign-off run of its own. The functional ECO
  stage of release 1.1 (`flow/ppc_top_eco/patch.tcl`) has one.
- Timing on SRAM paths rests on the kit's SRAM Liberty, and the static drops on ideal sources at each level's
  supply pins.
- The hand-off constraints are written in the layout tool with the kit's cell Liberty, where the sign-off
  command's sessions read the flow platform's copy in their own timer, and at some corners the written
  reference pin is a different register near the mean from the one that the sign-off picks. Written and committed constraints
  agree within 2.6 ps at 116 MHz and 5.6 ps in release 1.3 (`make check-handoff-sdc`, 10 ps allowed), and timed from the hand-off folder with the
  platform's Liberty the written ones give the sign-off slacks within 1 ps.
- 133 MHz grade: the capture cycle runs on the shift clock, so its scan patterns cover stuck-at faults and
  no delay fault at 7.5 ns. The 116 MHz grade times capture at the core clock.
- 133 MHz grade: the partition keeps the 116 MHz outline and fills 59.0% of its rows after placement
  (58.3% in the 116 MHz grade). The partition cell is named `ppc_part` in both grades, so a chip holds one
  grade.
- 133 MHz grade: the partition's abstract keeps exact shapes near the edges through an option of the
  router in use (`tools/README.rst`). Without it the top's router left a marker at a partition pin.

- Release 1.3: the top's own logic draws 11.75 mW against its goal of 11.9 mW, a margin of 1.3%. The
  goals rest on an estimate whose tree term assumed that the tree's power falls with its sinks, and the
  partition met its goal only with one gate per enable and smaller leaf buffers (attempt E of five,
  `runs/clock_gating_1.rst`).
- Release 1.3: the 1,429 register bits with an asynchronous reset at the top, the 24 event counters among
  them, keep their multiplexers and clocks, because synthesis cannot add the reset to an enable it infers.
  Their enables are high in about 1% of the cycles, so gating them would save a few mW more.
- Release 1.3: the top's worst setup path is the FIFO read into `pulse_tdata`, +0.164 ns, against +0.529 ns
  for the worst path of the 1.2 top. Release 1.4 clocks the FIFO macros earlier (see its table).
- Release 1.3: the enable activity and the estimate rest on one workload (`test=workload`, seed 1), and the
  power of the sign-off on the same workload.
- Release 1.3: the partition abstract joins the partition's own wire pieces to their pins by editing the
  written LEF in the views stage (`flow/common/views.tcl`), which reads the obstructions a second time beside
  the step that frees TopMetal1.
- Release 1.3: flat timing reads +0.119 ns setup (a partition register to the top's `scan_out[0]`, then
  the FIFO read into `pulse_tdata` at +0.124 ns) and +0.053 ns hold, the thinnest margins of the grade.

- Release 1.4: the top's own logic draws 11.82 mW against its goal of 11.9 mW, a margin of 0.7%. Attempts
  that moved the tree or sized more cells drew 11.89 to 12.04 mW.
- Release 1.4: the fitted wire values serve the top's global-route repairs alone. The partition, the clock
  tree and the releases before 1.4 keep the platform's values, which price Metal5 40% light.
- Release 1.4: a fix fits the distance rule of the spares only on paths with 0.9 ns of setup slack or more
  (two wires of 150 um and two gates at the slow corner). 92 of the partition's 9,983 setup endpoints (88 in
  the log-sum-exp array) and 96 of the top's 7,927 have less, and a partition's port paths are judged flat.
- Release 1.4: the spare clock gates' enables come from each group's first flop, not from a tie, because the
  sign-off command's timer takes a gate with a tied enable as constant even with `scan_en` high and then
  leaves the spare flops and the scan inputs behind them untimed (`runs/spares_1.rst`). A fix that uses a
  flop group must move that enable.
- Release 1.4: the spare clock gates cost clock power in every cycle. The partition's clock class drew
  0.13 mW more than in 1.3, against an estimate of 40 uW that left the tree's growth out.
- Release 1.4: the metal-only stage and its trial exist at the partition alone; the trial moved no logic and
  ran 2 um of new wire (`runs/spare_trial_1.rst`). The group count comes from the stage's own search and is
  not the least that meets the rule.
- Release 1.4: the partition's hold margin at the SRAM address pins fell from +0.087 to +0.060 ns (fast
  corner).
- Release 1.4: the flat timing and hand-off timing checks now leave out drivers that drive nothing (the
  spares' open outputs). That exclusion was not tried on a planted fault.

- Release 1.5: the router's head still checks the outstanding count before it passes a beat on, and that
  check always passes, since every beat in the slice was taken with a request. It stays so that the ECO
  changes seven registers' next state rather than the enables of 430 registers. An RTL assertion watches it
  in every simulation. No proof covers it.
- Release 1.5: `cones.py` finds the changed registers on random values, as in 1.1. The sign-off `equiv`
  check of each ECO netlist against the patched top's synthesis is the proof.
- Release 1.5: `test=stray` places its beats by the cycle and relies on a partition taking about one beat in
  6 cycles. A design that took beats faster would make the test report a misplaced beat, not pass. Its two
  steps with a `chunk_tlast` beat behind another partition's beat see that beat judged at the head of the
  slice, because `chunk_tready` closes the port while a beat waits in the second place.
- Release 1.5: the written hand-off constraints of the two new tops take their reference registers from the
  level's sign-off run. Those of releases 1.0 to 1.4 are written as they were released.
- Release 1.5, 133 MHz: the top's own logic draws 11.825 mW against its goal of 11.9 mW, 7 uW more than
  1.4, and the flat hold margin is +0.032 ns. Two input ports have a new buffer beside their hold delay
  cell, and one net's driver was copied to keep 8 loads a pin.

## Building

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD tools and KLayout, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, and the sign-off command `signoff`,
which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make check` | the test command: model self-test, testbench, mutants and coverage at both levels, lock, design and testbench of the 1.1 and both 1.5 ECO tops, the partition of each grade through global placement with the floorplan, 512x64 and clock gate checks (and the spare check in the 133 MHz grade), equivalence of each placed netlist, early constraint checks at both levels of both grades and of both 1.5 tops |
| `make signoff` | both 116 MHz levels from their sources to GDS, the sign-off command at the partition and then the top, the project's own checks and the hand-off views, then the 1.1 ECO with its sign-off (mutants and coverage of the patched RTL included), own checks and hand-off, then the 1.5 ECO on the 1.0 top alike, then the same for the two levels of the 133 MHz grade's release 1.4 and its 1.5 ECO (1.3 with `GRADE_133_RELEASE=1.3`, without the ECO), each hand-off ending with the 512x64 check |
| `make signoff-133` | the 133 MHz grade's part of `make signoff` alone, for the release that `GRADE_133_RELEASE` names (1.2, 1.3 or 1.4) |
| `make GRADE=133 ...` | any layout, view, check or hand-off target below for release 1.4 of the 133 MHz grade, in `build/ppc_part_133_spare`, `build/ppc_top_133_spare`, `build/checks_133_spare` and `build/handoff-1.4` |
| `make GRADE=133 SPARE_CELLS=off ...` | the same for release 1.3, in `build/*_133_gated`, `build/checks_133_gated` and `build/handoff-1.3` |
| `make GRADE=133 CLOCK_GATING=off ...` | the same for release 1.2, in `build/ppc_part_133`, `build/ppc_top_133`, `build/checks_133` and `build/handoff-1.2` |
| `make GRADE=133 enable-activity` | the enable duty of every clock gate on the sustained workload and the saving estimated against release 1.2, whose sign-off runs must be in `build/signoff` |
| `make GRADE=133 check-clock-gates`, `check-clock-gates-placed`, `check-clock-gate-cases` | clock gates clocked from a clock port, test enables from `scan_en`, one gate at most ahead of a register, fan-out after the tree; on the routed levels, the placed partition and the hand-written cases |
| `make GRADE=133 check-spares`, `check-spares-placed`, `check-spares-cases` | the spare cells of both routed levels, of the placed partition, and planted faults in copies of the partition's DEF |
| `make GRADE=133 metal-eco-part` | a metal-only change on the routed partition's spares, by default the trial of `runs/spare_trial_1.rst` (`METAL_ECO_CHANGE`, `METAL_ECO_NAME` for another) |
| `make GRADE=133 spare-pictures` | the routed levels with their spare groups marked |
| `make GRADE=133 check-512-grade` | the 512x64 check of the grade's own build, check and sign-off folders, then of its hand-off folder with every expected file |
| `make gds-part views-part`, `make gds-top views-top` | each level's flow to GDS (stages `place-`, `route-`, `gds-`) and its abstract and Liberty views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and written SDC (one file for each mode and corner) of both levels under `build/handoff`, with the partition check of the top's GDS and the 512x64 check of every expected file |
| `make handoff-timing` | the top's setup and hold of each mode from the hand-off folder alone, one corner a session, and in functional mode the worst setup path that touches no scan port or scan pin |
| `make gds-eco views-eco` | release 1.1: the patched copy of RTL and testbench (`eco/*.patch`), its synthesis, the changed cones, the ECO stage on the routed 1.0 top, GDS and views |
| `make handoff-eco` | the 1.1 hand-off under `build/handoff-1.1`, with the partition files of 1.0 and the top from the ECO |
| `make router-top-patch`, `gds-router views-router`, `make GRADE=133 ...` | release 1.5: the patched copy of RTL and testbench (`eco/router_*.patch` after the 1.1 patches), its synthesis, the changed cones and the ECO stage on the grade's released top (`build/ppc_top_router`, or `build/ppc_top_133_router` on release 1.4), GDS, views and `router-picture` |
| `make handoff-router`, `check-flat-router`, `check-floorplan-router`, `check-scan-router`, `check-reset-router`, `check-skew-router`, `check-current-router`, `check-ir-router`, `check-views-router`, `check-handoff-sdc-router`, `handoff-timing-router`, `check-512-router`, and with `GRADE=133` `check-clock-gates-router`, `check-spares-router` | the 1.5 hand-off (`build/handoff-1.5`, `build/handoff-1.5-133`) and the project's own checks on the ECO layouts |
| `make signoff-1.5` | the steps of release 1.5 alone: each grade's partition with its sign-off, the released top's layout, and the ECO with its sign-off, own checks and hand-off |
| `make check-flat-eco`, `check-floorplan-eco`, `check-scan-eco`, `check-reset-eco`, `check-skew-eco`, `check-current-eco`, `check-ir-eco`, `check-handoff-sdc-eco`, `handoff-timing-eco`, `check-512-eco` | the project's own checks on the ECO layout and its hand-off |
| `make check-flat`, `check-floorplan-top`, `check-scan-part`, `check-scan-top`, `check-reset-part`, `check-reset-top`, `check-skew-part`, `check-skew-top`, `check-current`, `check-ir`, `check-views-part`, `check-views-top`, `check-handoff-sdc` | the project's own checks of what the sign-off command does not measure |
| `make check-current-cases`, `check-views-cases`, `check-512-cases`, `GRADE=133 check-views-stub-case` | those checks on a planted fault, which they must refuse, and on a good case; the 512x64 faults are planted in a temporary folder outside `build/` |

Each stage saves a database under `build/` and restarts from the stage whose inputs changed by content.
The stages that both levels run are under `flow/common`. A level's folder holds its settings, its own
floorplan, pin and grid stages, and the two hooks that differ by level (chain order and antenna diodes).
