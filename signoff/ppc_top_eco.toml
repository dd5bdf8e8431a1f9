# Release 1.1: the read-only write error as a functional ECO on the 1.0 top's routed database
include = ["signoff/ppc_top.limits.toml", "signoff/ppc_top.common.toml", "signoff/ppc_top.grade_116.toml"]
design = "designs/ppc_top_eco.json"

[files]
synth = "build/ppc_top_eco/synth/ppc_top.v"
def = "build/ppc_top_eco/final.def"
gds = "build/ppc_top_eco/final.gds"

# The error register's old next-state gates lose their last load when the new cone takes the register's D pin,
# so the ECO removes them. Every other cell of 1.0 keeps its place.
[frozen]
start = "build/ppc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_20452_", "_20454_"]
reason = "_20452_ and _20454_ formed the 1.0 next state of u_core_regs.error_hold and have no load after the ECO"

# Bounds from the patch's synthesized cone of three gates with 13 pins (runs/eco_1.rst)
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 26

# The 1.1 change undone in the patched copy: the bench must see read-only writes complete without an error
[[fault]]
name = "read_only_error_dropped"
build = 'sed -i "s/ || (hold_write && read_only);/;/" build/ppc_top_eco/src/rtl/ppc_core_regs.sv'
fails = "bench"
