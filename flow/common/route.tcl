# Detailed route and fill

set ::clock_tree_built 1
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/settings.tcl
source $::env(FLOW_DIR)/common/supply.tcl

if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
}

# Detailed route
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route
detailed_route -output_drc $::env(RESULTS_DIR)/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $route_top_layer -verbose 1

# Fill and final checks
# Fill cells alone, because the kit's decap cells break rule M1.b.
fill_and_check route "" $fill_cells

write_db $::env(RESULTS_DIR)/route.odb
