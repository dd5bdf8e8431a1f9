# ppc_part global placement, before the chains are stitched

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/ppc_part/settings.tcl

set_routing_layers -signal $part_signal_layers
global_placement -timing_driven -density $part_place_density

write_db $::env(RESULTS_DIR)/global.odb
