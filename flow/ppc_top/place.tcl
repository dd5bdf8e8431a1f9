# ppc_top global placement, before the chains are stitched

source $::env(FLOW_DIR)/ppc_top/setup.tcl
source $::env(FLOW_DIR)/ppc_top/settings.tcl

set_routing_layers -signal $top_signal_layers
global_placement -timing_driven -density $top_place_density

write_db $::env(RESULTS_DIR)/global.odb
