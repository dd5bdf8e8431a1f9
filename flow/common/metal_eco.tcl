# Metal-only change on a level's routed database, from the change script named in METAL_ECO_CHANGE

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

proc stop {message} {
    puts stderr "metal_eco: $message"
    exit 1
}

# Cells, fill and wires of the base
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc fill_shapes {} {
    set shapes {}
    foreach fill [[ord::get_db_block] getFills] {
        set box [$fill getRect]
        lappend shapes [list [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
}

# A wire's entry count, shape count and length stand for its shapes, which is enough to see which nets the
# router touched.
proc wire_states {} {
    set states {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        dict set states [$net getName] [list [$wire length] [$wire count] [$wire getLength]]
    }
    return $states
}

set base_cells [cell_places]
set base_fill [fill_shapes]
set base_wires [wire_states]

proc check_cells {step} {
    set now [cell_places]
    set added {}
    set changed {}
    dict for {name state} $now {
        if {![dict exists $::base_cells $name]} {
            lappend added $name
        } elseif {[dict get $::base_cells $name] ne $state} {
            lappend changed "$name ([dict get $::base_cells $name] -> $state)"
        }
    }
    set removed [lmap name [dict keys $::base_cells] {
        if {[dict exists $now $name]} continue
        set name
    }]
    if {[llength $added] || [llength $removed] || [llength $changed]} {
        stop "$step: cells added ([lrange $added 0 9]), removed ([lrange $removed 0 9]),\
            moved or resized ([lrange $changed 0 9])"
    }
    if {[fill_shapes] ne $::base_fill} {
        stop "$step: the fill changed"
    }
}

# Timing of the base
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
puts "metal_eco: timing before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Helpers for the change script
# Pins are named INSTANCE/PIN. The spares and their tie nets are dont_touch, which refuses any edit of their
# connections, so each edit lifts the flag from its cell and nets and sets it again afterwards.
set touched_nets {}
set slack_before {}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        stop "no net $name"
    }
    return $net
}

proc find_iterm {pin} {
    set cut [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$cut < 1 || $inst eq "NULL"} {
        stop "no cell for the pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} {
        stop "no pin $pin"
    }
    return $iterm
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_iterms {net} {
    return [lmap iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set iterm
    }]
}

proc net_driver {name} {
    foreach iterm [signal_iterms [find_net $name]] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [pin_name $iterm]
        }
    }
    return ""
}

proc net_loads {name} {
    return [lmap iterm [signal_iterms [find_net $name]] {
        if {[$iterm getIoType] eq "OUTPUT"} continue
        pin_name $iterm
    }]
}

# Worst setup slack of the paths through a pin, in ns, or "none". It is the slow corner's.
proc setup_slack {pin} {
    set worst ""
    foreach path [find_timing_paths -through [get_pins $pin] -path_delay max] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    return [format %.3f $worst]
}

proc driver_slack {name} {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
        return none
    }
    set driver [net_driver $name]
    if {$driver eq ""} {
        return none
    }
    return [setup_slack $driver]
}

# A net's slack is taken when the change first touches it, before the edit, on the base's extracted wires. A
# change that edits the database itself names each net with touch_net ahead of the edit.
proc touch_net {name} {
    if {$name in $::touched_nets} return
    lappend ::touched_nets $name
    dict set ::slack_before $name [driver_slack $name]
}

proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch_net [$old getName]
    }
    if {$net ne "NULL"} {
        touch_net [$net getName]
    }
    set held {}
    foreach object [list [$iterm getInst] $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
}

proc net_or_new {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        puts "metal_eco: new net $name"
    }
    return $net
}

# Takes a spare's input off its tie net and returns that net's name
proc free_input {pin} {
    set iterm [find_iterm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        stop "$pin is on no net"
    }
    set driver [net_driver [$net getName]]
    if {$driver eq "" || ![string match *tie* [[[[find_iterm $driver] getInst] getMaster] getName]]} {
        stop "$pin is not on a tie net ([$net getName])"
    }
    rewire $iterm NULL
    puts "metal_eco: $pin off [$net getName]"
    return [$net getName]
}

# Connects a free pin to a net, which is made if it is new
proc connect_pin {pin name} {
    set iterm [find_iterm $pin]
    if {[$iterm getNet] ne "NULL"} {
        stop "$pin is still on [[$iterm getNet] getName]"
    }
    rewire $iterm [net_or_new $name]
    puts "metal_eco: $pin onto $name"
}

# Moves the given loads, or every load, of one net to another, which is made if it is new
proc move_loads {from to {pins all}} {
    if {$pins eq "all"} {
        set pins [net_loads $from]
    }
    set target [net_or_new $to]
    foreach pin $pins {
        set iterm [find_iterm $pin]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $from} {
            stop "$pin is not a load of $from"
        }
        rewire $iterm $target
    }
    puts "metal_eco: [llength $pins] loads from $from to $to ([join $pins {, }])"
    return $pins
}

# Gives a net a new driver, whose output must be free, and leaves the old driver's output open
proc move_driver {name pin} {
    set net [find_net $name]
    set old [net_driver $name]
    if {$old ne ""} {
        rewire [find_iterm $old] NULL
    }
    connect_pin $pin $name
    puts "metal_eco: $name driven by $pin instead of [expr {$old eq "" ? "nothing" : $old}]"
    return $old
}

# The change
global_route -start_incremental
set change $::env(METAL_ECO_CHANGE)
puts "metal_eco: change $change"
source $change

if {![llength $touched_nets]} {
    stop "the change touched no net"
}
check_cells "the change"

# Every touched net has one driver, or none if it has no load either.
foreach name $touched_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND}} {
        stop "the change touched the supply net $name"
    }
    set drivers [llength [$net getBTerms]]
    set loads 0
    foreach iterm [signal_iterms $net] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
        stop "$name has $drivers drivers and $loads loads"
    }
}

# Wires of the touched nets
foreach name $touched_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Other wires held
# The router moves the wires of other nets to make way, dont_touch or not. While it routes, every other
# net is made special and its wire is detached and drawn again as special wiring, which the router keeps.
proc hold_wires {routed} {
    set held {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getName] in $routed} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set special [odb::dbSWire_create $net FIXED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend held $net $wire
    }
    return $held
}

proc release_wires {held} {
    foreach {net wire} $held {
        $net destroySWires
        $net clearSpecial
        $wire attach $net
    }
}

# Detailed route
# The router may cure an antenna with a diode or a repeater. That would be a new cell in the base layers, and
# the cell check after the route stops the stage. Where a held wire leaves no legal way into a pin, the held
# nets named in the router's markers are freed and the route is repeated. They count as rerouted.
set bottom_layer [lindex [split $signal_layers -] 0]
set route_report $::env(RESULTS_DIR)/metal_eco_drc.rpt
set routed $touched_nets
set freed {}
for {set round 1} {$round <= 3} {incr round} {
    set held [hold_wires $routed]
    detailed_route -output_drc $route_report -bottom_routing_layer $bottom_layer \
        -top_routing_layer $route_top_layer -verbose 1
    release_wires $held

    set report [open $route_report]
    set blocking [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
        if {$name in $routed} continue
        set name
    }]]
    close $report
    if {![llength $blocking]} break
    puts "metal_eco: round $round left markers against held nets, freed for the next: [join $blocking {, }]"
    lappend routed {*}$blocking
    lappend freed {*}$blocking
}

# Final checks
check_supplies
check_placement -verbose
set drc_report $::env(RESULTS_DIR)/final_drc.rpt
drt::check_drc -output_file $drc_report
if {![file exists $drc_report] || [file size $drc_report] > 0} {
    stop "the router's checker left markers, listed in $drc_report"
}
if {[check_antennas -report_file $::env(RESULTS_DIR)/antenna.rpt] > 0} {
    stop "antenna violations after routing"
}
check_grid
check_cells "the route"

# Wires of every other net as they were
set wires [wire_states]
set moved_wires {}
dict for {name state} $base_wires {
    if {$name in $routed} continue
    if {![dict exists $wires $name] || [dict get $wires $name] ne $state} {
        lappend moved_wires $name
    }
}
dict for {name state} $wires {
    if {$name ni $routed && ![dict exists $base_wires $name]} {
        lappend moved_wires $name
    }
}
if {[llength $moved_wires]} {
    stop "wires of nets outside the change moved: [lrange $moved_wires 0 19]"
}

# Outputs
# The DEF goes out ahead of the extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/metal_eco.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $fill_cells $::env(RESULTS_DIR)/final.v

# Timing on the extracted wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
puts "metal_eco: timing after"
report_stage_timing metal_eco

foreach name $touched_nets {
    puts "metal_eco: setup slack at the driver of $name, before [dict get $slack_before $name],\
        after [driver_slack $name]"
}
puts "metal_eco: nets touched [llength $touched_nets] ([join $touched_nets {, }])"
puts "metal_eco: nets rerouted [llength $routed], of them freed for the router [llength $freed]\
    ([join $freed {, }])"
puts "metal_eco: cells added 0, removed 0, moved 0, resized 0, fill unchanged"
puts "metal_eco: runtime [expr {[clock seconds] - $start_time}] s"
