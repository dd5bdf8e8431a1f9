# ppc_top flow settings

# Floorplan
set top_site CoreSite
set top_site_width 0.48
set top_row_height 3.78
set top_aspect 1.5
set top_core_margin 20.0
set top_channel 40.0
set top_band_utilization 0.60

# FIFO macros in the band
set top_fifo_master RM_IHPSG13_1P_256x64_c2_bm_bist
set top_fifo_gap 10.0
set top_fifo_halo 10.0

# Pins
set top_pin_horizontal_layer Metal3
set top_pin_vertical_layer Metal4
set top_pin_min_distance 2.4
set top_north_pins_clearance 40.0
set top_north_pins_span 550.0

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

# Scan
# Synthesis names each parameter set of ppc_sync apart (ppc_sync__hash).
set top_scan_skip_modules {ppc_reset_sync ppc_sync}
set top_scan_chains {4 clk 5 pclk}
set top_scan_strip 40.0

# Placement
set top_signal_layers Metal1-TopMetal1
set top_place_density 0.70
