# ECO on a level's routed database: repairs without a new placement, then an incremental route

set ::clock_tree_built 1
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/settings.tcl
source $::env(FLOW_DIR)/common/supply.tcl
source $::env(FLOW_DIR)/common/report.tcl

if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
}
set start_time [clock seconds]

# Placement and connections of every cell and signal net
proc layout_state {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# Parasitics
# The sign-off command extracts each corner into a file named by its library, so the flow's corner names are
# mapped to those files. Without them the wires are estimated from the global route.
set parasitics_dir $::env(PARASITICS_DIR)
set spef_files {}
foreach corner $flow_corners {
    set spef $parasitics_dir/[dict get $corner_libraries $corner].spef
    if {[file exists $spef]} {
        lappend spef_files $corner $spef
    }
}
if {[llength $spef_files] == 2 * [llength $flow_corners]} {
    foreach {corner spef} $spef_files {
        read_spef -corner $corner $spef
    }
    puts "eco: parasitics from $parasitics_dir"
} else {
    estimate_parasitics -global_routing
    puts "eco: parasitics estimated from the global route"
}

puts "eco: timing before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repairs
remove_fillers
lassign [layout_state] cells_before nets_before

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

repair_design
repair_timing -setup

# Hold
# The flow's margin covers the step from estimated to extracted wires. Where the sign-off parasitics are read,
# ECO_HOLD_MARGIN can set a smaller one, so that endpoints that sign-off already passes get no buffers.
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
repair_timing -hold -hold_margin $hold_margin

# Legalize new and resized cells
# Every cell that kept its master and place is locked, so that only the repaired ones move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $locked {
    $inst setPlacementStatus $status
}
check_placement -verbose

# Changes
lassign [layout_state] cells_after nets_after
set added {}
set resized {}
set moved {}
set touched {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added $name
        lappend touched $name
        continue
    }
    set before [dict get $cells_before $name]
    if {[lindex $before 0] ne [lindex $state 0]} {
        lappend resized $name
        lappend touched $name
    } elseif {$before ne $state} {
        lappend moved $name
        lappend touched $name
    }
}
set removed [lmap name [dict keys $cells_before] {
    if {[dict exists $cells_after $name]} continue
    set name
}]

# Wires of changed nets
# A net loses its wire when its pins changed or one of its cells was resized or moved. The incremental route
# then gives it new guides, and the detailed route wires it again.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name]}]
    if {!$changed && [dict get $nets_before $name] ne [dict get $nets_after $name]} {
        set changed 1
    }
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getName] in $touched} {
                set changed 1
                break
            }
        }
    }
    if {!$changed} continue
    incr rerouted
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Detailed route
set drc_report $::env(RESULTS_DIR)/eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $route_top_layer -verbose 1

# Antennas
# Rerouted long nets can break the antenna rules again, so diodes and routes are repeated up to three times.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $route_top_layer -verbose 1
    incr antenna_rounds
}

# Fill and final checks
fill_and_check eco eco_ $fill_cells

# Outputs
# The DEF goes out ahead of the extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/eco.odb
write_def $::env(RESULTS_DIR)/eco.def
write_verilog -remove_cells $fill_cells $::env(RESULTS_DIR)/eco.v

# Timing on the extracted wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
puts "eco: timing after"
report_stage_timing eco

puts "eco: cells added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]"
puts "eco: nets rerouted $rerouted, antenna rounds $antenna_rounds"
puts "eco: hold margin $hold_margin"
if {[llength $resized]} {
    puts "eco: resized [lrange $resized 0 19]"
}
puts "eco: runtime [expr {[clock seconds] - $start_time}] s"
