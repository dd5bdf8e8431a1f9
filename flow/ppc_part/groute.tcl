# ppc_part global route, timing repair on the routes and antenna repair

# Port budgets count from the built tree's mean arrival, so the constraints must know of it as they are read.
set ::clock_tree_built 1
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/ppc_part/settings.tcl
source $::env(FLOW_DIR)/common/supply.tcl

set block [ord::get_db_block]

# Diodes at the input pins
# The top reaches these pins over long TopMetal1 wires that the partition's own antenna check never sees,
# so every input gets a diode next to its pin.
set diode_master [[ord::get_db] findMaster $part_antenna_cell]
set row_top [[$block getCoreArea] yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diodes 0
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} continue
    lassign [$term getFirstPinLocation] found x y
    set name [regsub -all {[\[\]]} "port_diode_[$term getName]" _]
    set diode [odb::dbInst_create $block $diode_master [string trimright $name _]]
    [$diode findITerm A] connect [$term getNet]
    $diode setLocation $x [expr {$row_top - $row_height}]
    $diode setPlacementStatus PLACED
    incr diodes
}
puts "antenna: $diodes diodes at input pins"
detailed_placement

# Global route
set_routing_layers -signal $part_signal_layers -clock $part_signal_layers
foreach {layer adjustment} $part_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "global route, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repairs on the routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $part_hold_margin
detailed_placement
global_route -end_incremental

# Antennas
repair_antennas $part_antenna_cell -ratio_margin $part_antenna_margin
check_placement -verbose
check_antennas

# Supplies of the new cells
connect_supplies
check_supplies

# Timing on the routes
estimate_parasitics -global_routing
set timing_report $::env(RESULTS_DIR)/groute_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_clock_skew >> $timing_report
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/groute.odb
