# ppc_top scan stitching by location, legalization and the checks that end placement

source $::env(FLOW_DIR)/ppc_top/setup.tcl
source $::env(FLOW_DIR)/ppc_top/settings.tcl
source $::env(FLOW_DIR)/common/supply.tcl

proc um {value} { expr {double($value) / $::dbu} }

proc port_net {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} {
        puts stderr "stitch: no port $name"
        exit 1
    }
    if {[$term getNet] eq "NULL"} {
        $term connect [odb::dbNet_create $::block $name]
    }
    return [$term getNet]
}

# The port behind a net, through buffers and clock gates
proc source_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set terms [$net getBTerms]
        if {[llength $terms]} {
            return [[lindex $terms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set driver_master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $driver_master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $driver_master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Drops a tie cell or buffer whose output nothing reads any more
proc remove_unread {net} {
    if {[$net getBTermCount] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

# Scan flops by clock domain, with their places
set domains [dict create]
foreach {chain clock} $top_scan_chains {
    dict set domains $clock {}
}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $clock]} {
        puts stderr "stitch: [$inst getName] is clocked by '$clock', which has no chain"
        exit 1
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst $x $y]
}

# Chains
# Each clock domain has one chain. It runs west to east in strips, snaking up and down the band, so each
# link stays short.
set strip [expr {round($top_scan_strip * $dbu)}]
foreach {chain clock} $top_scan_chains {
    set flops {}
    foreach flop [dict get $domains $clock] {
        lassign $flop inst x y
        set column [expr {$x / $strip}]
        lappend flops [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
    if {![llength $flops]} {
        puts stderr "stitch: no scan flops on $clock"
        exit 1
    }
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $flops]] {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_Q"]
        }
        set previous [$output getNet]
    }
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set old [$out_term getNet]
    $out_term disconnect
    if {$old ne "NULL"} {
        remove_unread $old
    }
    $out_term connect $previous
    puts "stitch: chain $chain on $clock, [llength $flops] flops"
}

# Buffers and legal places
repair_design
detailed_placement
check_placement -verbose

# Macros fixed, inside the core, on the site grid, in R0 and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts stderr "macros: $name is not fixed"
        exit 1
    }
    if {[$inst getOrient] ne "R0"} {
        puts stderr "macros: $name is in [$inst getOrient], not R0"
        exit 1
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts stderr "macros: $name lies outside the core"
        exit 1
    }
    if {([$box xMin] - [$core xMin]) % round($top_site_width * $dbu) != 0} {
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

# Timing at the slow corner
estimate_parasitics -placement
with_output_to_variable unconstrained { check_setup -verbose }
puts -nonewline $unconstrained
if {[string trim $unconstrained] ne ""} {
    puts stderr "stitch: the timing setup is not clean"
    exit 1
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
