# Release 1.5 of the 116 MHz grade: the read-only write error of 1.1 and the chunk router's port decision, as one
# functional ECO on the 1.0 top's routed database
include = ["signoff/ppc_top.limits.toml", "signoff/ppc_top.common.toml", "signoff/ppc_top.grade_116.toml"]
design = "designs/ppc_top_router.json"

[files]
synth = "build/ppc_top_router/synth/ppc_top.v"
def = "build/ppc_top_router/final.def"
gds = "build/ppc_top_router/final.gds"

# The old next-state gates of the changed registers lose their last load when the new cones take the registers'
# D pins, so the ECO removes them. Every other cell of 1.0 keeps its place.
[frozen]
start = "build/ppc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_20275_", "_20276_", "_20277_", "_20278_", "_20279_", "_20425_", "_20426_", "_20432_", "_20438_", "_20452_", "_20454_"]
reason = "the 1.0 next state of u_core_regs.error_hold and of the router's head_valid, skid_valid, chunk_tready and beat_dropped registers, which have no load after the ECO"

# Bounds from the synthesized cones of the seven router registers and the error register: 54 gates copied and
# 11 old gates left without a load (runs/router_eco_1.rst)
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 11

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The stage rewires 90 nets, and the router moves some neighbours to clear its markers (113 nets in all): at most
# a third more than the stage's own
[[goal]]
figure = "nets_rerouted"
max = 120

# The port decision undone in the patched copy: beats are judged at the head again, so a beat held in the slice
# behind another partition's is judged against requests that came after it
[[fault]]
name = "judged_at_head"
patch = "tests/cases/router_judged_at_head.patch"
fails = "bench"

# The chunk_tlast beats still held in the slice left out of the port's count
[[fault]]
name = "held_last_ignored"
patch = "tests/cases/router_held_last_ignored.patch"
fails = "bench"
