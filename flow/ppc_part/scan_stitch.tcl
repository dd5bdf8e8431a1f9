# ppc_part scan stitching by location, legalization and the checks that end placement

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/ppc_part/settings.tcl
source $::env(FLOW_DIR)/common/supply.tcl

set block [ord::get_db_block]

proc port_net {block name} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        puts stderr "stitch: no port $name"
        exit 1
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Drops a net that nothing reads any more, with the tie cells and buffers that only drove it
proc remove_unread {net} {
    if {[$net getBTermCount] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set busy 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            if {[$iterm isOutputSignal]} {
                set busy 1
            } elseif {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        if {$busy} continue
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unread $input
        }
    }
}

# Whether a net carries the port's value, through the buffers and inverter pairs that placement added
proc carries_port {net port} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getName] eq $port} {
                return [expr {!$inverted}]
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_inv_* [$master getName]]} {
                set inverted [expr {!$inverted}]
            } elseif {![string match sg13g2_buf_* [$master getName]]} {
                return 0
            }
            set next [[[$iterm getInst] findITerm A] getNet]
        }
        if {$next eq "" || $next eq "NULL"} {
            return 0
        }
        set net $next
    }
    return 0
}

# Scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count < $part_scan_chains} {
    puts stderr "stitch: only $count scan flops"
    exit 1
}

# Chains
# The flops are cut into vertical strips of equal count, one chain a strip. Inside a strip the chain
# snakes from the north edge down in bands of four rows, so each link stays short.
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $part_scan_chains} {incr chain} {
    set first [expr {$chain * $count / $part_scan_chains}]
    set last [expr {($chain + 1) * $count / $part_scan_chains - 1}]
    set strip {}
    foreach flop [lrange $by_x $first $last] {
        lassign $flop inst x y
        set row [expr {-($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend strip [list $inst $row $key]
    }
    lappend chains [lsort -integer -index 1 [lsort -integer -index 2 $strip]]
}

# Links
set lengths {}
for {set chain 0} {$chain < $part_scan_chains} {incr chain} {
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach link [lindex $chains $chain] {
        set inst [lindex $link 0]
        [$inst findITerm SCD] connect $previous
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL" || ![carries_port $enable scan_en]} {
            puts stderr "stitch: [$inst getName] is not enabled by scan_en"
            exit 1
        }
        set previous [output_net $inst Q]
    }
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set old [$out_term getNet]
    $out_term disconnect
    if {$old ne "NULL"} {
        remove_unread $old
    }
    $out_term connect $previous
    lappend lengths [llength [lindex $chains $chain]]
}
puts "stitch: $part_scan_chains chains of [join $lengths {, }] flops"

# Buffers and legal places
repair_design
detailed_placement
check_placement -verbose

# Supplies of the new cells
connect_supplies
check_supplies
check_grid

# Timing at the slow corner
estimate_parasitics -placement
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
puts -nonewline $unconstrained
if {[regexp {unconstrained} $unconstrained]} {
    puts stderr "stitch: unconstrained endpoints"
    exit 1
}
set timing_report $::env(RESULTS_DIR)/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $timing_report
report_checks -path_delay min -group_path_count 3 >> $timing_report
report_tns >> $timing_report
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
write_verilog $::env(RESULTS_DIR)/place.v
