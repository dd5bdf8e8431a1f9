# ppc_top flow settings
# Names with the top_ prefix serve this level's own scripts. The stage scripts under flow/common read the
# names without it, which the partition's settings give too.

# Floorplan
set top_site CoreSite
set top_site_width 0.48
set top_row_height 3.78
set top_aspect 1.5
set top_core_margin 20.0
set top_channel 40.0
set top_band_utilization 0.60

# Partition routing fences
# The top routes no Metal1 to Metal5 over a partition. Only the pins' own Metal4 stays open in a strip along
# the north edge, which the router enters from the band or the channel.
set top_part_blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set top_part_pin_layer Metal4
set top_part_pin_strip 2.0

# FIFO macros in the band
set top_fifo_master RM_IHPSG13_1P_256x64_c2_bm_bist
set top_fifo_gap 10.0
set top_fifo_halo 10.0

# Pins
set top_pin_horizontal_layer Metal3
set top_pin_vertical_layer Metal4
# Four Metal3 tracks, so the 69 pulse pins fit on the east edge between the band's bottom and the FIFO macros
set top_pin_min_distance 1.68
set top_north_pins_clearance 40.0
set top_north_pins_span 550.0

# Scan swap
# Synthesis names each parameter set of ppc_sync apart (ppc_sync__hash). Chains 0 to 3 are wired through the
# partitions in the netlist, in this order, and the swap checks that before it starts.
set scan_skip_modules {ppc_reset_sync ppc_sync}
set scan_partitions {u_part0 u_part1 u_part2 u_part3}

# Power grid
set top_rail_width 0.44
set top_band_supply_width 2.2
set top_band_supply_pitch 75.6
set top_band_supply_offset 13.6
set top_supply_width 6.0
set top_supply_pitch 60.0
set top_supply_offset 20.0
set top_fifo_grid_halo 2.0
set top_fifo_strap_width 2.2
set top_fifo_strap_pitch 20.0
set top_fifo_strap_offset 4.0

# Placement
# Signals start on Metal2. Signal wires on Metal1 beside abutting inv_1 and a22oi_1 pins in the band left
# spacing faults that the detailed router could not clear.
set signal_layers Metal2-TopMetal1
set place_density 0.70

# Scan stitching
set top_scan_chains {4 clk 5 pclk}
set top_scan_strip 40.0
set scan_unread_drivers {*}
set macro_orientations {R0}

# Clock tree
# Liberty's fanout limit of 8 binds clock nets too, so leaf clusters hold 8 sinks at most. The partition clock
# pins are sinks whose insertion delay is the max_clock_tree_path of the partition's view (about 1.2 ns at the
# slow corner), so the top's own registers and the FIFO macros come out that much later.
set clock_cluster_size 8
set clock_max_skew 0.20
set clock_buffer sg13g2_buf_8

# Timing repair
# The FIFO macros ask for the most hold at the slow corner, and 0.1 ns keeps them met once extracted.
set hold_margin 0.10
set setup_margin 0.0

# Global route
# TopMetal1 carries the long wires over the partitions. Metal2 and Metal3 are kept for pin access in the band.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Detailed route
# TopMetal2 holds the supply alone, so signals stop at TopMetal1.
set route_top_layer TopMetal1

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Views for the chip
# Metal1 to TopMetal1 are blocked over the whole block, because the top routes signals on all of them. The
# TopMetal2 straps are the supply pins, and the chip may route between them.
set views_abstract_options {-bloat_occupied_layers}
set views_free_layers {TopMetal2}

# Speed grade
# A faster grade of the same design keeps these settings and changes some of them in a file of its own.
if {[info exists ::env(FLOW_GRADE)]} {
    source $::env(FLOW_DIR)/ppc_top/grade_$::env(FLOW_GRADE).tcl
}
