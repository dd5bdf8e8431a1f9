# Top-level modes and partition views of the 116 MHz grade, releases 1.0 and 1.1

[[mode]]
name = "func"
sdc = ["constraints/ppc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppc_top.shift.sdc"]

[[macro]]
name = "ppc_part"
lef = "build/ppc_part/views/ppc_part.lef"
gds = "build/ppc_part/final.gds"
lib = { slow = "build/ppc_part/views/ppc_part.slow.lib", typical = "build/ppc_part/views/ppc_part.typ.lib", fast = "build/ppc_part/views/ppc_part.fast.lib" }
