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

The partition (`ppc_part`) is signed off: its whole sign-off run gives SIGNOFF PASS (record
`runs/partition_signoff_3.rst`). The top (`ppc_top`) is routed to GDS on the partition's views and its first
whole sign-off run is the next result; until it passes the design as a whole is not signed off. Items that
are not met stand in `signoff/pending` with their figures.

The RTL is frozen at commit c6f5cf3 ("Open the configuration clock gates during reset"). A later RTL change
needs a reason from a report, a review or a failing test, named in its commit.

| target | limit | partition | top | run |
|---|---|---|---|---|
| setup slack, slow corner, 8.62 ns | >= 0 | +0.710 ns | +0.515 ns | partition: third sign-off run; top: slack check of the routed top |
| hold slack, fast corner | >= 0 | +0.081 ns | +0.105 ns | same |
| throughput, slowest partition | <= 3000 cycles / 1000 frames | 3000 | | testbench `test=workload` |
| cells (estimates 17,000 and 11,000) | ceilings 34,000 and 22,000 | 33,691 at synthesis, `EMIT_LANES` = 2 | 19,133 at synthesis | sign-off runs |
| outline, 1.5:1 | | 1,512.96 x 865.62 um, 56% at the start, 66.2% routed | die 3,158.40 x 2,105.46 um | floorplans, third sign-off run |
| channels between partitions | <= 40 um | | 39.84 and 37.80 um | top floorplan |
| static IR drop, 2% + 1% | 3% | 0.090% from its TopMetal1 pins | not measured | partition: third sign-off run |
| power, workload | | 38.6 mW | not measured | partition: third sign-off run |
| DRC, LVS | clean | clean | not run | partition: third sign-off run |
| coverage, lines and branches | 90% | met (100% / 99.5% with two exclusions) | met (100% / 99.6%) | third sign-off run; function runs |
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
