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

Not signed off. The partition has been through two whole sign-off runs; the second passed every check but
one gate-level test, whose cause (a clock gate that stayed shut in reset) is fixed in the RTL since. The top
is routed to GDS on the partition's views and has passed the sign-off command's slack, electrical and clock
checks, but not yet a whole run. Items that are not met stand in `signoff/pending` with their figures.

| target | limit | partition | top | run |
|---|---|---|---|---|
| setup slack, slow corner, 8.62 ns | >= 0 | +1.008 ns | +0.515 ns | partition: second sign-off run; top: slack check of the routed top |
| hold slack, fast corner | >= 0 | +0.075 ns | +0.105 ns | same |
| throughput, slowest partition | <= 3000 cycles / 1000 frames | 3000 | | testbench `test=workload` |
| cells (estimates 17,000 and 11,000) | ceilings 34,000 and 22,000 | 33,617 at synthesis, `EMIT_LANES` = 2 | 19,134 at synthesis | first flow synthesis |
| outline, 1.5:1 | | 1,511.52 x 865.62 um, 56% at the start, 66.2% routed | die 3,158.40 x 2,105.46 um | floorplans |
| channels between partitions | <= 40 um | | 39.84 and 37.80 um | top floorplan |
| static IR drop, 2% + 1% | 3% | 0.069% from its TopMetal1 pins | not measured | partition: second sign-off run |
| power, workload | | 39.7 mW | not measured | partition: second sign-off run |
| DRC, LVS | clean | clean | not run | partition: second sign-off run |
| coverage, lines and branches | 90% | 100% / 99.5% with exclusions | 100% / 99.6% | testbench runs after the new cases |
| mutants caught, all / control | 85% / 70% | 96.7% / 95% | 93.3% / 90% | same |
| 512x64 views in any netlist, LEF or GDS | none | none | none | `make check-512` |

The figures come from the runs recorded in `runs/`, at the commits that made them. SRAM timing rests on the
kit's Liberty models.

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
