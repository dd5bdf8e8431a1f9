# Olandbridge-PPC

Olandbridge-PPC is the pulse caller of the sequencer analysis chip. It runs a five-state forward-backward
HMM over 256-frame chunks of one well's two-channel trace and turns the per-frame posteriors into 64-bit
pulse records. Four identical partitions (`ppc_part`) do the calling, and the top (`ppc_top`) routes chunks
in over AXI4-Stream, merges records out through a FIFO and holds the APB register file. The design is built
in IHP SG13G2 at 116 MHz, on the SRAM release without the 512x64 macro, with 14 SRAMs in all.

![Routed partition](runs/ppc_part_routed.png)

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the review table in
`doc/design_review.rst` and the notes for chip integration in `doc/integration.rst`.

## Status

Not signed off. The partition is routed to GDS with its timing views; the top is placed on the real
partition views and its back end is in progress. Every item that is not met stands in `signoff/pending`
with its figure.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.62 ns | partition setup slack +0.61 ns (router extraction) | partition route, commit f5ccbf8 |
| hold, fast corner | 0 ns | partition +0.08 ns | partition route, commit f5ccbf8 |
| throughput, slowest partition | 3000 cycles / 1000 frames | 3000 | testbench `test=workload` |
| partition cells (planned 17,000, ceiling 34,000) | 34,000 | 33,620 at synthesis, `EMIT_LANES` = 2 | first flow synthesis |
| partition outline at 56% | | 1,511.52 x 865.62 um | partition floorplan |
| die outline, 1.5:1, channels at most 40 um | | 3,158.40 x 2,105.46 um, channels 39.84 um | top floorplan |
| static IR drop (2% partition, 1% top) | 3% | not measured yet | |
| 512x64 views in any netlist, LEF or GDS | none | none (`make check-512`) | |

## Building

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD tools and KLayout, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, and the sign-off command `signoff`,
which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make check` | the test command: model self-test, testbench and mutants at both levels, the partition through global placement with the floorplan and 512x64 checks, equivalence of the placed netlist, early constraint checks at both levels |
| `make place-part`, `route-part`, `gds-part`, `views-part` | the partition's flow stage by stage |
| `make place-top` | the top through global placement |
| `make check-scan-part`, `check-reset-part`, `check-reset-top`, `check-skew-part`, `check-current`, `check-ir` | the project's own checks of what the sign-off command does not measure |

Each stage saves a database under `build/` and restarts from the stage whose inputs changed by content.
