# ppc_top detailed route and fill

set ::clock_tree_built 1
set flow_corners {slow fast}
source $::env(FLOW_DIR)/ppc_top/setup.tcl
source $::env(FLOW_DIR)/ppc_top/settings.tcl
source $::env(FLOW_DIR)/common/supply.tcl

if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
}

# Detailed route
# TopMetal2 holds the supply alone, so signals stop at TopMetal1.
set_routing_layers -signal $top_signal_layers -clock $top_signal_layers
foreach {layer adjustment} $top_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route
lassign [split $top_signal_layers -] bottom_layer top_layer
detailed_route -output_drc $::env(RESULTS_DIR)/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

# Fill
# Fill cells alone, because the kit's decap cells break rule M1.b.
filler_placement $top_fill_cells
connect_supplies
check_supplies
check_placement -verbose

# Final checks
set drc_report $::env(RESULTS_DIR)/final_drc.rpt
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report] || [file size $drc_report] > 0} {
    puts stderr "route: the router's checker left markers, listed in $drc_report"
    exit 1
}
if {[check_antennas -report_file $::env(RESULTS_DIR)/antenna.rpt] > 0} {
    puts stderr "route: antenna violations after routing"
    exit 1
}
check_grid

write_db $::env(RESULTS_DIR)/route.odb
