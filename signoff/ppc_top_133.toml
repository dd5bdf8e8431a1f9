# Top-level sign-off configuration, 133 MHz grade of release 1.2, which implements the 1.1 design
include = ["signoff/ppc_top.limits.toml", "signoff/ppc_top.common.toml"]
design = "designs/ppc_top_133.json"

[files]
synth = "build/ppc_top_133/synth/ppc_top.v"
def = "build/ppc_top_133/final.def"
gds = "build/ppc_top_133/final.gds"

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

# The four partitions are the 133 MHz grade's, and their own run is that level's
[[macro]]
name = "ppc_part"
lef = "build/ppc_part_133/views/ppc_part.lef"
gds = "build/ppc_part_133/final.gds"
lib = { slow = "build/ppc_part_133/views/ppc_part.slow.lib", typical = "build/ppc_part_133/views/ppc_part.typ.lib", fast = "build/ppc_part_133/views/ppc_part.fast.lib" }
report = "build/signoff/ppc_part_133/report.json"

[[goal]]
figure = "period_ns"
max = 7.5
