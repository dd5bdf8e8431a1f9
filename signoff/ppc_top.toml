# Top-level sign-off configuration
include = ["signoff/ppc_top.limits.toml", "signoff/ppc_top.common.toml", "signoff/ppc_top.grade_116.toml"]
design = "design.json"

[files]
synth = "build/ppc_top/synth/ppc_top.v"
def = "build/ppc_top/final.def"
gds = "build/ppc_top/final.gds"
