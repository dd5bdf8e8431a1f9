# Top-level sign-off configuration, 133 MHz grade with clock gates and spare cells, release 1.4, which implements the 1.1 design
include = ["signoff/ppc_top.limits.toml", "signoff/ppc_top.common.toml"]
design = "designs/ppc_top_133_spare.json"

[files]
synth = "build/ppc_top_133_spare/synth/ppc_top.v"
def = "build/ppc_top_133_spare/final.def"
gds = "build/ppc_top_133_spare/final.gds"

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
