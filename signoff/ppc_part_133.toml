# Partition sign-off configuration, 133 MHz grade of release 1.2
include = ["signoff/ppc_part.limits.toml", "signoff/ppc_part.common.toml"]
design = "designs/ppc_part_133.json"

[files]
synth = "build/ppc_part_133/synth/ppc_part.v"
def = "build/ppc_part_133/final.def"
gds = "build/ppc_part_133/final.gds"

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
