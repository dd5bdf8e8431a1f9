# ppc_part flow settings

# Floorplan
set part_utilization 0.56
set part_start_width 1285.0
set part_start_height 730.0
set part_site CoreSite

# Macros, stacked at the south-east corner from the bottom up
set part_bank_master RM_IHPSG13_1P_256x64_c2_bm_bist
set part_checkpoint_master RM_IHPSG13_1P_64x64_c2_bm_bist
set part_bank_channel 60.0
set part_halo 10.0
set part_channel_halo 5.0
set part_back_to_back_gap 2.10

# Pins, north edge
set part_pin_layer Metal4
set part_pin_pitch 2.88
set part_west_pins_start 20.0
set part_east_pins_end 20.0

# Routing
set part_signal_layers Metal1-Metal5

# Power grid
set part_rail_width 0.44
set part_strap_layer Metal5
set part_strap_width 2.2
set part_strap_pitch 12.0
set part_supply_layer TopMetal1
set part_supply_width 3.0
set part_supply_pitch 75.6

# Scan
set part_scan_chains 4
set part_scan_skip_modules {ppc_reset_sync ppc_sync}

# Placement
set part_place_density 0.65

# Clock tree
set part_clock_cluster_size 8
set part_clock_max_skew 0.20
set part_clock_buffer sg13g2_buf_8

# Timing repair
# The SRAM inputs ask for the most hold at the slow corner, and a 0.1 ns margin keeps them met once the
# wires are extracted.
set part_hold_margin 0.10

# Global route
# Metal2 and Metal3 are kept for pin access and short hops, the upper layers carry the long wires.
set part_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set part_antenna_cell sg13g2_antennanp
set part_antenna_margin 10

# Fill
set part_fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
