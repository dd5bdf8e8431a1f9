# Partition sign-off configuration, release 1.4 with the trial metal-only change on its spare cells
include = ["signoff/ppc_part.limits.toml", "signoff/ppc_part.common.toml"]
design = "designs/ppc_part_133_spare.json"

[files]
synth = "build/ppc_part_133_spare/synth/ppc_part.v"
def = "build/ppc_part_133_spare_trial/final.def"
gds = "build/ppc_part_133_spare_trial/final.gds"

# The grade's period, and the capture cycle on the shift clock, so that the functional mode holds scan_en low
# and the shift mode times its change
[[mode]]
name = "func"
sdc = ["constraints/ppc_part.func.sdc"]
vars = { CLK_PERIOD = "7.5", SCAN_CAPTURE = "shift" }

[[mode]]
name = "shift"
sdc = ["constraints/ppc_part.shift.sdc"]
vars = { CLK_PERIOD = "7.5", SCAN_CAPTURE = "shift" }

# Partition port budgets at 7.5 ns: 0.6 x 7.5 ns outside, as derived in the specification
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "period_ns"
max = 7.5

# Power goal of release 1.3, as for the release 1.4 layout
[[goal]]
figure = "power_mw"
max = 36.2

# A metal-only change keeps the cells, their places and the fill of release 1.4 as made. An inverter pair used
# as a buffer leaves the logic as it was.
[frozen]
start = "build/ppc_part_133_spare/final.def"
keep = ["base_layers", "logic", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change touches four nets: the old net, now from its driver to the first inverter, the new net between
# the inverters, the new net from the second inverter to the old loads, and the tie net that lost the two
# inverter inputs. The stage holds every other wire. Where the router must move a held net to reach a pin, the
# stage frees it and names it in its log, and the bound then counts it too.
[[goal]]
figure = "nets_rerouted"
max = 4
