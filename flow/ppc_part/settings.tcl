# ppc_part flow settings
# Names with the part_ prefix serve this level's own scripts. The stage scripts under flow/common read the
# names without it, which the top's settings give too.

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

# Scan swap
set scan_skip_modules {ppc_reset_sync ppc_sync}
set scan_partitions {}

# Power grid
set part_rail_width 0.44
set part_strap_layer Metal5
set part_strap_width 2.2
set part_strap_pitch 12.0
set part_supply_layer TopMetal1
set part_supply_width 3.0
set part_supply_pitch 75.6

# Placement
set signal_layers Metal1-Metal5
set place_density 0.65

# Scan stitching
set part_scan_chains 4
set scan_unread_drivers {*}
set macro_orientations {R0 MX}

# Clock tree
# Liberty limits every fanout to 8, clock nets too, so the leaf clusters hold 8 sinks at most.
set clock_cluster_size 8
set clock_max_skew 0.20
set clock_buffer sg13g2_buf_8

# Timing repair
# The SRAM inputs ask for the most hold at the slow corner, and a 0.1 ns margin keeps them met once the
# wires are extracted.
set hold_margin 0.10
set setup_margin 0.0

# Global route
# Metal2 and Metal3 are kept for pin access and short hops, the upper layers carry the long wires.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Detailed route
set route_top_layer Metal5

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Views for the top
# Shapes are bloated rather than whole layers blocked, so the TopMetal1 straps stand as pins with free tracks
# between them, where the top routes its signals over the partition.
set views_abstract_options {}
set views_free_layers {}

# Speed grade
# A faster grade of the same design keeps these settings and changes some of them in a file of its own.
if {[info exists ::env(FLOW_GRADE)]} {
    source $::env(FLOW_DIR)/ppc_part/grade_$::env(FLOW_GRADE).tcl
}
