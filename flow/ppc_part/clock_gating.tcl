# ppc_part clock gating of release 1.3, read by synthesis

set clock_gate_cell sg13g2_slgcp_1
set clock_gate_reset_inputs {rst_n}

# Group sizes
# A gate drives up to eight registers, the fan-out limit, and the clock stage puts a buffer behind it. Sets of
# fewer than three keep their multiplexers.
set clock_gate_min_bits 3
set clock_gate_max_bits 8

# Groups left out
# Their enables are high in every cycle of the sustained workload (the array's stages and most of the posterior
# load on advance, the bank address on every step), so a gate would only add its own power.
set clock_gate_except {
    u_core.u_array.*
    u_core.u_posterior.y u_core.u_posterior.y01 u_core.u_posterior.y23
    u_core.u_posterior.max01 u_core.u_posterior.max03 u_core.u_posterior.max23
    u_core.u_posterior.s4_2 u_core.u_posterior.s4_3 u_core.u_posterior.smax u_core.u_posterior.z
    u_core.u_posterior.state u_core.u_posterior.state01 u_core.u_posterior.state03 u_core.u_posterior.state23
    u_core.u_posterior.out_confidence u_core.u_posterior.out_frame u_core.u_posterior.out_state
    u_core.u_sram_if.bank_addr u_core.u_sram_if.bank_we
}
