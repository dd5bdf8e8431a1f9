# ppc_part pins: every port on the north edge, chunk side west and record side east, in the written order

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/ppc_part/settings.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set north [expr {double([$die yMax]) / $dbu}]

# Order file
set parts [dict create west {} east {}]
set part ""
set order_file [open $::env(FLOW_DIR)/ppc_part/pins.order]
foreach line [split [read $order_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^\[(west|east)\]$} $line -> part]} continue
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
        for {set bit $first} {$bit <= $last} {incr bit} {
            dict lappend parts $part "$bus\[$bit\]"
        }
    } else {
        dict lappend parts $part $line
    }
}
close $order_file

# Every port exactly once
set ordered [concat [dict get $parts west] [dict get $parts east]]
set ports [lmap term [$block getBTerms] {$term getName}]
foreach port $ports {
    if {[llength [lsearch -exact -all $ordered $port]] != 1} {
        puts stderr "pins: port $port is not listed exactly once in the order"
        exit 1
    }
}
foreach name $ordered {
    if {$name ni $ports} {
        puts stderr "pins: $name in the order is no port"
        exit 1
    }
}

# Positions on the layer's tracks
# The west part starts at the west corner and runs east, the east part ends at the east corner.
set track [expr {0.48}]
set west_count [llength [dict get $parts west]]
set east_count [llength [dict get $parts east]]
set east_start [expr {$die_width - $part_east_pins_end - ($east_count - 1) * $part_pin_pitch}]
set west_end [expr {$part_west_pins_start + ($west_count - 1) * $part_pin_pitch}]
if {$west_end + $part_pin_pitch > $east_start} {
    puts stderr "pins: the two parts overlap on a $die_width um edge"
    exit 1
}
set index 0
foreach name [dict get $parts west] {
    set x [expr {round(($part_west_pins_start + $index * $part_pin_pitch) / $track) * $track}]
    place_pin -pin_name $name -layer $part_pin_layer -location [list $x $north] -force_to_die_boundary
    incr index
}
set index 0
foreach name [dict get $parts east] {
    set x [expr {round(($east_start + $index * $part_pin_pitch) / $track) * $track}]
    place_pin -pin_name $name -layer $part_pin_layer -location [list $x $north] -force_to_die_boundary
    incr index
}

write_db $::env(RESULTS_DIR)/pins.odb
