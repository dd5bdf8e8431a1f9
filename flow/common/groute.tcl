# Antenna diodes at the level's boundary, global route, repair on the routes and antenna repair

# Port budgets count from the built tree's mean arrival, so the constraints must know of it as they are read.
set ::clock_tree_built 1
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/settings.tcl
source $::env(FLOW_DIR)/common/supply.tcl
source $::env(FLOW_DIR)/common/report.tcl

# Diodes at the boundary
# The checker sees the wires of one level only, so each level puts diodes where the other level's wires land.
set diode_master [[ord::get_db] findMaster $antenna_cell]
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/antenna_diodes.tcl
detailed_placement
connect_supplies
check_supplies

# Global route
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose

# Wire values of the level's own where its settings give them, for each corner of the session
if {[info exists route_wire_capacitance]} {
    foreach corner $flow_corners {
        dict for {layer capacitance} [dict get $route_wire_capacitance $corner] {
            set_layer_rc -layer $layer -corner $corner -resistance [dict get $route_wire_resistance $layer] \
                -capacitance $capacitance
        }
    }
}
estimate_parasitics -global_routing
puts "global route, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repairs on the routes
global_route -start_incremental
if {[info exists design_repair_options]} {
    repair_design {*}$design_repair_options
} else {
    repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Port buffers kept
if {[info exists port_buffer_cell]} {
    keep_port_buffers $port_buffer_cell
}

detailed_placement
global_route -end_incremental

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
check_antennas

# Supplies of the new cells
connect_supplies
check_supplies

# Timing on the routes
estimate_parasitics -global_routing
report_stage_timing groute

write_db $::env(RESULTS_DIR)/groute.odb
