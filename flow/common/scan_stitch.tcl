# Scan stitching by location, legalization and the checks that end placement

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/settings.tcl
source $::env(FLOW_DIR)/common/supply.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/scan.tcl

# Chain order
# The level's own script sets chains, a list of chain numbers each followed by its flops in order.
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/scan_chains.tcl

# Links
foreach {chain flops} $chains {
    set previous [scan_port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL" || ![scan_carries_port $enable scan_en]} {
            puts stderr "stitch: [$inst getName] is not enabled by scan_en"
            exit 1
        }
        set previous [scan_output_net $inst Q]
    }
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set old [$out_term getNet]
    $out_term disconnect
    if {$old ne "NULL"} {
        scan_remove_unread $old $scan_unread_drivers
    }
    $out_term connect $previous
    puts "stitch: chain $chain of [llength $flops] flops"
}

# Buffers and legal places
repair_design
detailed_placement
check_placement -verbose

# Macros fixed, inside the core, on the site grid and apart
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts stderr "macros: $name is not fixed"
        exit 1
    }
    if {[$inst getOrient] ni $macro_orientations} {
        puts stderr "macros: $name is in [$inst getOrient], not in [join $macro_orientations {, }]"
        exit 1
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts stderr "macros: $name lies outside the core"
        exit 1
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
        puts stderr "macros: $name is off the site grid"
        exit 1
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts stderr "macros: $name overlaps $other_name"
            exit 1
        }
    }
    lappend macros [list $name $box]
}
puts "macros: [llength $macros] fixed and legal"

# Supplies of the new cells
connect_supplies
check_supplies
check_grid

# Timing at the slow corner
estimate_parasitics -placement
with_output_to_variable timing_setup { check_setup -verbose }
puts -nonewline $timing_setup
if {[string trim $timing_setup] ne ""} {
    puts stderr "stitch: the timing setup is not clean"
    exit 1
}
report_stage_timing place

write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
write_verilog $::env(RESULTS_DIR)/place.v
