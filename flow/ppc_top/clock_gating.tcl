# ppc_top clock gating of release 1.3, read by synthesis

set clock_gate_cell sg13g2_slgcp_1
set clock_gate_reset_inputs {rst_n presetn}

# Group sizes
# A gate drives up to eight registers, the fan-out limit, and the clock stage puts a buffer behind it. Sets of
# fewer than three keep their multiplexers.
set clock_gate_min_bits 3
set clock_gate_max_bits 8

# Groups left out
# The merge's output stage loads in every cycle of the sustained workload, so a gate would only add its own power.
set clock_gate_except {
    u_pulse_merge.stage_data
}
