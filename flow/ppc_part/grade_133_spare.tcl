# Settings of release 1.4, the 133 MHz grade with clock gates and spare cells, read after the level's own

source $::env(FLOW_DIR)/ppc_part/grade_133_gated.tcl

# Spare cells
# A gate group holds what a small logic fix needs. Every row point lies within the gate distance of each gate
# type and within the flop distance of the spare flops, measured round the SRAMs (specification, "Spare cells").
set spare_gate_mix {sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_xor2_1 1
    sg13g2_mux2_1 1 sg13g2_buf_8 1}
set spare_flop sg13g2_sdfrbpq_1
set spare_flop_count 4
set spare_clock_gate sg13g2_slgcp_1
set spare_tie sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8
set spare_gate_distance 150.0
set spare_flop_distance 400.0
set spare_grid 4.0
# A group's cells stand in two rows over its footprint, and legalization moves them a little, so places are
# chosen inside the distances by half the footprint's width, the grid step and 10 um
set spare_gate_footprint {20.0 8.0}
set spare_flop_footprint {40.0 8.0}
set spare_gate_margin 24.0
set spare_flop_margin 34.0
set spare_macro_strip 15.0
set spare_pin_strip 15.0
# Legalization can move a cell by a row or two, so groups keep this far from the strips
set spare_keepout_clearance 8.0
set spare_level_pin_edge north
set spare_clock clk
set spare_reset_sync u_reset_sync
set spare_domains {}

# Timing repair
# An input whose buffer setup repair took out gets it back after the repairs of the clock and route stages.
set port_buffer_cell sg13g2_buf_4
