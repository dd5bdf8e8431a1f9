# Partition sign-off configuration, 133 MHz grade with clock gates and spare cells, release 1.4
include = ["signoff/ppc_part.limits.toml", "signoff/ppc_part.common.toml"]
design = "designs/ppc_part_133_spare.json"

[files]
synth = "build/ppc_part_133_spare/synth/ppc_part.v"
def = "build/ppc_part_133_spare/final.def"
gds = "build/ppc_part_133_spare/final.gds"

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

# Power on the sustained workload at the typical corner, the goals of release 1.3, set at the estimate from the
# enable activity of release 1.2's workload, 11.99 mW below release 1.2's 48.27 mW, which is more than the floor
# of 10%
[[goal]]
figure = "power_mw"
max = 36.2
