# Olandbridge-PPC

Olandbridge-PPC is the pulse caller of the sequencer analysis chip. It runs a five-state forward-backward
HMM over 256-frame chunks of one well's two-channel trace and turns the per-frame posteriors into 64-bit
pulse records. Four identical partitions (`ppc_part`) do the calling, and the top (`ppc_top`) routes chunks
in over AXI4-Stream, merges records out through a FIFO and holds the APB register file. The design is built
in IHP SG13G2 at 116 MHz, on the SRAM release without the 512x64 macro, with 14 SRAMs in all.

![Routed top: the band with the FIFO macros along the north edge, the four partitions below](runs/ppc_top_routed.png)

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the review table in
`doc/design_review.rst` and the notes for chip integration in `doc/integration.rst`.

## Status

Both levels give SIGNOFF PASS in their whole sign-off runs (records `runs/partition_signoff_3.rst` and
`runs/top_signoff_1.rst`), and the project's own checks pass on those layouts (`runs/own_checks_1.rst`).
`make signoff` on a fresh clone rebuilt both levels to GDS and repeated both passes with every own check
(`runs/clean_rebuild_1.rst`). `signoff/pending` is empty.

The RTL is frozen at commit c6f5cf3 ("Open the configuration clock gates during reset"). A later RTL change
needs a reason from a report, a review or a failing test, named in its commit.

| target | limit | partition | top | run |
|---|---|---|---|---|
| setup slack, slow corner, 8.62 ns | >= 0 | +0.710 ns | +0.682 ns (flat +0.427 ns) | sign-off runs; flat timing check |
| hold slack, fast corner | >= 0 | +0.081 ns | +0.104 ns (flat +0.064 ns) | same |
| throughput, slowest partition | <= 3000 cycles / 1000 frames | 3000 | 3000 | testbench `test=workload` |
| cells (estimates 17,000 and 11,000) | ceilings 34,000 and 22,000 | 33,691 at synthesis, `EMIT_LANES` = 2 | 19,133 at synthesis | sign-off runs |
| outline, 1.5:1 | | 1,512.96 x 865.62 um, 56% at the start, 66.2% routed | die 3,158.40 x 2,105.46 um | floorplans, third sign-off run |
| channels between partitions | <= 40 um | | 39.84 and 37.80 um | `check-floorplan-top` |
| static IR drop, 2% + 1% | 3% | 0.090% | 0.077%, 0.167% together | sign-off runs, `check-ir` |
| power, sustained workload | | 38.6 mW | 180 mW with the partitions | sign-off runs |
| DRC, LVS | clean | clean | clean | sign-off runs |
| coverage, lines and branches | 90% | met (100% / 99.5% with two exclusions) | met (100% / 99.6%) | sign-off runs |
| mutants caught, all / control | 85% / 70% | 96.7% / 95% | 93.3% / 90% | function runs |
| grid current density | technology LEF DC limits | worst 12.4% | worst 11.5% | `check-current` |
| 512x64 views in any netlist, LEF or GDS | none | none | none | `make check-512` |

The figures come from the runs recorded in `runs/`, at the commits that made them. SRAM timing rests on the
kit's Liberty models. The static drops are fed at each level's own supply pins (TopMetal1 for the partition,
TopMetal2 for the top) as ideal sources, since the block has no bumps of its own. Flat timing reads the kit's
cell Liberty, which is about 5% slower than the copy the sign-off command loads.

## Known weaknesses

- The sustained workload measures exactly 3000 cycles per 1000 frames against a limit of 3000. The
  recursion sets that rate, so there is no margin, and a forward that misses a segment boundary by one cycle
  waits a whole segment (48 cycles).
- Each partition has 33,691 cells against the 17,000 of the first estimate, and the top 19,133 against
  11,000. The emission unit's multipliers, the array and the flops of the FIFOs, banks and skid buffers cost
  more than estimated. Both stay under their ceilings.
- Flat timing leaves +0.064 ns of hold at the fast corner on the chunk inputs, because the partitions'
  registers are clocked up to 0.23 ns before the top's and the port budgets count from the mean arrival.
- Mutants still surviving: router credits of 7 in place of 8 (seen at no port), a partition's reset
  synchronizer flop without its reset, and two sequencer mutants that need a stall at one particular step.
- The top's scan stitching leaves the two buffers that drove `scan_out[5:4]` before the chains were wired in
  place with no load. The signed-off top carries them, and the flow keeps them (`scan_unread_drivers` in the
  top's settings) until the top is signed off again.
- The written hand-off constraints hold one reference pin for both corners, while the committed ones pick
  the register nearest the mean in each session of one corner. Port paths at the corner that does not bind
  can read up to 5 ps apart (`make check-handoff-sdc`).
- Timing on SRAM paths rests on the kit's SRAM Liberty, and the static drops on ideal sources at each level's
  supply pins.

## Building

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD tools and KLayout, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, and the sign-off command `signoff`,
which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make check` | the test command: model self-test, testbench, mutants and coverage at both levels, the partition through global placement with the floorplan and 512x64 checks, equivalence of the placed netlist, early constraint checks at both levels |
| `make signoff` | both levels from their sources to GDS, the sign-off command at the partition and then the top, the project's own checks and the hand-off views |
| `make gds-part views-part`, `make gds-top views-top` | each level's flow to GDS (stages `place-`, `route-`, `gds-`) and its abstract and Liberty views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and written SDC of both levels under `build/handoff`, with the partition check of the top's GDS and the 512x64 check of every expected file |
| `make handoff-timing` | the top's setup and hold of each mode from the hand-off folder alone, one corner a session |
| `make check-flat`, `check-floorplan-top`, `check-scan-part`, `check-scan-top`, `check-reset-part`, `check-reset-top`, `check-skew-part`, `check-skew-top`, `check-current`, `check-ir`, `check-views-part`, `check-views-top`, `check-handoff-sdc` | the project's own checks of what the sign-off command does not measure |
| `make check-current-cases`, `check-views-cases`, `check-512-cases` | those checks on a planted fault, which they must refuse, and on a good case |

Each stage saves a database under `build/` and restarts from the stage whose inputs changed by content.
The stages that both levels run are under `flow/common`. A level's folder holds its settings, its own
floorplan, pin and grid stages, and the two hooks that differ by level (chain order and antenna diodes).
