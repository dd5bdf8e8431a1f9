# Release 1.5 of the 133 MHz grade: the chunk router's port decision as a functional ECO on the routed top of release 1.4
include = ["signoff/ppc_top.limits.toml", "signoff/ppc_top.common.toml"]
design = "designs/ppc_top_133_router.json"

[files]
synth = "build/ppc_top_133_router/synth/ppc_top.v"
def = "build/ppc_top_133_router/final.def"
gds = "build/ppc_top_133_router/final.gds"

# The old next-state gates of the changed registers lose their last load when the new cones take the registers'
# D pins, so the ECO removes them. Every other cell of release 1.4, spares included, keeps its place.
[frozen]
start = "build/ppc_top_133_spare/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_11350_", "_11351_", "_11352_", "_11353_", "_11497_", "_11502_", "_11510_"]
reason = "the release 1.4 next state of the router's head_valid, skid_valid, chunk_tready and beat_dropped registers, which have no load after the ECO"

# The grade's period, and the capture cycle on the shift clock, so that the functional mode holds scan_en low
# and the shift mode times its change
[[mode]]
name = "func"
sdc = ["constraints/ppc_top.func.sdc"]
vars = { CLK_PERIOD = "7.5", SCAN_CAPTURE = "shift" }

[[mode]]
name = "shift"
sdc = ["constraints/ppc_top.shift.sdc"]
vars = { CLK_PERIOD = "7.5", SCAN_CAPTURE = "shift" }

# The four partitions are release 1.4's, and their own run is that level's
[[macro]]
name = "ppc_part"
lef = "build/ppc_part_133_spare/views/ppc_part.lef"
gds = "build/ppc_part_133_spare/final.gds"
lib = { slow = "build/ppc_part_133_spare/views/ppc_part.slow.lib", typical = "build/ppc_part_133_spare/views/ppc_part.typ.lib", fast = "build/ppc_part_133_spare/views/ppc_part.fast.lib" }
report = "build/signoff/ppc_part_133_spare/report.json"

[[goal]]
figure = "period_ns"
max = 7.5

# Power on the sustained workload at the typical corner, the goals of release 1.3, set at the estimate from the
# enable activity of release 1.2's workload: 58.07 mW below release 1.2's 215.25 mW for the whole block, and
# 10.11 mW below 22.08 mW for the top's own logic without the partitions and the FIFO macros. Both are more than
# the floors of 10% and 15%.
[[goal]]
figure = "power_mw"
max = 157.1

[[goal]]
figure = "top_logic_power_mw"
value = "power_mw - macro_power_mw"
max = 11.9

# Bounds from the synthesized cones of the seven router registers: 52 gates copied, a buffer for each of the two
# ports whose own buffer is a delay cell, one cell for each of the two nets the cones take past 8 loads, and 7
# old gates left without a load (runs/router_eco_1.rst)
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 7

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The stage rewires 84 nets, and the router moves some neighbours to clear its markers (107 nets in all): at most
# a third more than the stage's own
[[goal]]
figure = "nets_rerouted"
max = 112

# The port decision undone, as at the 116 MHz top
[[fault]]
name = "judged_at_head"
patch = "tests/cases/router_judged_at_head.patch"
fails = "bench"
