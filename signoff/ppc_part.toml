# Partition sign-off configuration, 116 MHz grade
include = ["signoff/ppc_part.limits.toml", "signoff/ppc_part.common.toml"]
design = "designs/ppc_part.json"

[files]
synth = "build/ppc_part/synth/ppc_part.v"
def = "build/ppc_part/final.def"
gds = "build/ppc_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppc_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppc_part.shift.sdc"]

# Partition port budgets: a top register drives every input and takes every output, and the
# partition keeps 40% of the cycle on each side (0.6 x 8.62 ns outside)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.17]
output_ns = [0.0, 5.17]
driver = "sg13g2_buf_4"
load_ff = 20.0
