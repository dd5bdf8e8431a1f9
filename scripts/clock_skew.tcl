# Clock insertion delay and skew at the register clock pins of one level, one corner a session

set corner $::env(SKEW_CORNER)
set flow_corners [list $corner]
source $::env(FLOW_DIR)/common/setup.tcl

# Parasitics
# A routed database is extracted here unless a SPEF is given. Placement estimates are accepted only when
# asked for, so that a run on an unrouted database never reads as a routed result.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
    set parasitics "SPEF $::env(SPEF_FILE)"
} elseif {$routed} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
    set parasitics extracted
} elseif {[info exists ::env(SKEW_PARASITICS)] && $::env(SKEW_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    puts stderr "clock_skew: the database has no routing and no SPEF was given"
    exit 1
}
set_propagated_clock [all_clocks]

# Arrival spread a clock and a kind of sink
set failures {}
puts [format "clock_skew: %s corner, %s parasitics" $corner $parasitics]
puts [format "clock_skew: %-8s %-10s %6s %8s %8s %8s %9s" clock sinks count min_ns mean_ns max_ns spread_ns]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] == 0} {
        continue
    }
    set pins [all_registers -clock $name -clock_pins]
    if {[llength $pins] == 0} {
        lappend failures "$name reaches no register"
        continue
    }

    # A tree leaves no register on the source net, and none on a net with more than 32 sinks.
    set source_nets {}
    foreach source $sources {
        foreach net [get_nets -quiet [get_full_name $source]] {
            lappend source_nets [get_full_name $net]
        }
    }
    set sinks_of {}
    foreach pin $pins {
        set net [get_full_name [get_nets -of_objects $pin]]
        dict incr sinks_of $net
    }
    dict for {net count} $sinks_of {
        if {$net in $source_nets} {
            lappend failures "$name has no clock tree: $count register clock pins on its source net $net"
        } elseif {$count > 32} {
            lappend failures "$name has no clock tree below $net, which drives $count register clock pins"
        }
    }

    set kinds [dict create registers {} macros {} all $pins]
    foreach pin $pins {
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        set kind [expr {[$master isBlock] ? "macros" : "registers"}]
        dict lappend kinds $kind $pin
    }
    dict for {kind members} $kinds {
        if {[llength $members] == 0} {
            continue
        }
        set early 1e9
        set late -1e9
        set sum 0.0
        foreach pin $members {
            set min_arrival [get_property $pin arrival_min_rise]
            set max_arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $min_arrival] || ![string is double -strict $max_arrival]} {
                lappend failures "$name has no arrival at [get_full_name $pin]"
                break
            }
            set early [expr {min($early, $min_arrival)}]
            set late [expr {max($late, $max_arrival)}]
            set sum [expr {$sum + $max_arrival}]
        }
        set mean [expr {$sum / [llength $members]}]
        set row [list $name $kind [llength $members] $early $mean $late [expr {$late - $early}]]
        puts [format "clock_skew: %-8s %-10s %6d %8.3f %8.3f %8.3f %9.3f" {*}$row]
    }
}

# Verdict
foreach failure $failures {
    puts "clock_skew: FAIL: $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "clock_skew: PASS"
