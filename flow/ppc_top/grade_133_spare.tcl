# Settings of release 1.4, the 133 MHz grade with clock gates and spare cells, read after the level's own

source $::env(FLOW_DIR)/ppc_top/grade_133_gated.tcl

# Spare cells
# The same groups and distances as in the partition
set spare_gate_mix {sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_xor2_1 1
    sg13g2_mux2_1 1 sg13g2_buf_8 1}
set spare_flop sg13g2_sdfrbpq_1
set spare_flop_count 4
set spare_clock_gate sg13g2_slgcp_1
set spare_tie sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8
set spare_gate_distance 150.0
# The top's own logic had 0.15 mW left below its goal, and the spare clock gates with the tree they draw
# took more, so the band's flop groups stand 800 um apart (0.75 ns of wire on a spare flop's output).
set spare_flop_distance 800.0
set spare_grid 4.0
set spare_gate_footprint {20.0 8.0}
set spare_flop_footprint {40.0 8.0}
set spare_gate_margin 24.0
set spare_flop_margin 34.0
set spare_macro_strip 15.0
set spare_pin_strip 15.0
# Legalization can move a cell by a row or two, so groups keep this far from the strips
set spare_keepout_clearance 8.0
set spare_level_pin_edge {}
set spare_clock clk
set spare_reset_sync u_core_reset_sync
# One flop group on the APB clock beside the APB registers, for a fix on the pclk side
set spare_domains {pclk u_apb_reset_sync}

# Clock tree
# The FIFO macros' read data ends the top's longest paths, and with the gated tree their clock pins came 96 ps
# after the output registers'. Each moves to a tree net about 0.3 ns earlier, net of its new buffer, whose delay
# with the wire to the macro is taken as 0.25 ns (0.15 ns gained only 0.23 ns at bank 0).
set clock_early_pins {u_pulse_merge.u_fifo_bank0.u_macro/A_CLK u_pulse_merge.u_fifo_bank1.u_macro/A_CLK}
set clock_early_advance 0.30
set clock_early_buffer_delay 0.25
set clock_early_buffer sg13g2_buf_4
set clock_early_offset 12.0

# Timing repair
# An input whose buffer setup repair took out gets it back after the repairs of the clock and route stages.
set port_buffer_cell sg13g2_buf_4
# A buf_1 driving a partition pin of the lower row through the channel met its 300 fF limit on the flow's
# estimate and reached 321.5 fF once extracted, so the repairs keep 15% below the capacitance limits.
set design_repair_options {-cap_margin 15}

# The spares' added sinks led the tree builder to larger leaf buffers, and the top's own logic drew 12.16 mW
# against its goal of 11.9 mW. buf_4 leaves, as in the partition, keep the clock slew within its limit.
set clock_leaf_buffer sg13g2_buf_4
