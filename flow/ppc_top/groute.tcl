# ppc_top antenna diodes at the partition boundary, global route, repair on the routes

set ::clock_tree_built 1
set flow_corners {slow fast}
source $::env(FLOW_DIR)/ppc_top/setup.tcl
source $::env(FLOW_DIR)/ppc_top/settings.tcl
source $::env(FLOW_DIR)/common/supply.tcl

proc add_diode {net x y} {
    set name [regsub -all {[^A-Za-z0-9_]+} "boundary_diode_[incr ::diode_count]_[$net getName]" _]
    set diode [odb::dbInst_create $::block $::diode_master [string trimright $name _]]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

# Diodes at the partition boundary
# The partition's abstract tells the antenna checker only what lies inside the partition, while the top's
# wires reach its pins from the band on up to TopMetal1. Each top cell that drives a partition input, and each
# top gate that a partition output drives, gets a diode beside it. A net that runs from one partition straight
# into another (the scan chains) gets its diode on the band row above the receiving pin, because the channels
# have no rows.
set diode_master [[ord::get_db] findMaster $top_antenna_cell]
set diode_count 0
set band_bottom 1e12
foreach row [$block getRows] {
    set band_bottom [expr {min($band_bottom, [[$row getBBox] yMin])}]
}
set done {}
foreach part [$block getInsts] {
    if {[[$part getMaster] getName] ne "ppc_part"} continue
    foreach pin [$part getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $done $net] >= 0} continue
        lappend done $net
        set top_cells 0
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[$pin isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
                lassign [$inst getLocation] x y
                add_diode $net $x $y
                incr top_cells
            }
        }
        if {$top_cells == 0 && [llength [$net getBTerms]] == 0} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    lassign [$other getAvgXY] found x y
                    add_diode $net $x $band_bottom
                }
            }
        }
    }
}
puts "antenna: $diode_count diodes at the partition boundary"
detailed_placement
connect_supplies
check_supplies

# Global route
set_routing_layers -signal $top_signal_layers -clock $top_signal_layers
foreach {layer adjustment} $top_route_adjustments {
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
repair_timing -hold -hold_margin $top_hold_margin
detailed_placement
global_route -end_incremental

# Antennas
repair_antennas $top_antenna_cell -ratio_margin $top_antenna_margin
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
