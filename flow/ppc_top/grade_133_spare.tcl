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
# The top's paths of attempt 4 met by +0.065 ns in sign-off and missed by 0.035 ns in the flat timing with the
# kit's Liberty, on long wires of the band that the flow priced too light (see the wire estimates below). With
# those corrected, a margin of 0.30 ns kept +0.36 ns at sign-off for 0.01 mW less than a margin of 0.15 ns.
set setup_margin 0.30
# An input whose buffer setup repair took out gets it back after the repairs of the clock and route stages.
set port_buffer_cell sg13g2_buf_4
# A buf_1 driving a partition pin of the lower row through the channel met its 300 fF limit on the flow's
# estimate and reached 321.5 fF once extracted, so the repairs keep 15% below the capacitance limits.
set design_repair_options {-cap_margin 15}

# The spares' added sinks led the tree builder to larger leaf buffers, and the top's own logic drew 12.16 mW
# against its goal of 11.9 mW. buf_4 leaves, as in the partition, keep the clock slew within its limit.
set clock_leaf_buffer sg13g2_buf_4

# Wire estimates on the global route
# The platform's values price Metal5 at 0.086 fF/um. Fitted to the sign-off extraction of a routed top of this
# level by scripts/fit_wire_capacitance.py (1,600 nets longer than 300 um, capacitance against the length on
# each layer), Metal5 is 0.143 fF/um at the slow corner and Metal3 0.208 fF/um; the sign-off's fast corner
# takes 0.88/1.12 of these. The long nets of the band and the channels run on Metal5, so the repairs at global
# route saw them up to a third too light. The global-route stage sets these; the tree is built on the
# platform's values, which kept its power as before.
set route_wire_capacitance {slow {Metal3 2.08e-4 Metal5 1.43e-4} fast {Metal3 1.63e-4 Metal5 1.12e-4}}
set route_wire_resistance {Metal3 1.54329e-3 Metal5 6.84051e-4}
