# Global placement, before the chains are stitched

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/settings.tcl

set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density

write_db $::env(RESULTS_DIR)/global.odb
