# Functional ECO on the top's routed database
# The changed cones listed in ECO_CONES are built from new cells, the gates that they leave without a load are
# removed, and only the new cells are placed, with every other cell locked. An incremental global route and a
# detailed route then wire the nets that changed.

set ::clock_tree_built 1
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/settings.tcl
source $::env(FLOW_DIR)/common/supply.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(ECO_CONES)

if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
}
set start_time [clock seconds]

proc stop {message} {
    puts stderr "eco: $message"
    exit 1
}

# Places of the start cells
set places_before {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Nets of the cone's sources
proc source_net {kind args} {
    set block [ord::get_db_block]
    switch -- $kind {
        pin {
            lassign $args inst_name pin
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                stop "no cell $inst_name in the database"
            }
            set net [[$inst findITerm $pin] getNet]
        }
        net {
            set net [$block findNet [lindex $args 0]]
        }
        port {
            # An input port drives logic only through its port buffer. A new load joins that buffer's output, or
            # where hold repair made the buffer a delay cell, a buffer of its own on the port, which keeps the
            # delay cell off the new paths.
            set port [lindex $args 0]
            set net [[$block findBTerm $port] getNet]
            set port_cell NULL
            foreach iterm [$net getITerms] {
                if {[regexp {^sg13g2_(buf_|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
                    set port_cell [$iterm getInst]
                    break
                }
            }
            if {$port_cell ne "NULL" && [string match sg13g2_buf_* [[$port_cell getMaster] getName]]} {
                set net [[$port_cell findITerm X] getNet]
            } elseif {$port_cell ne "NULL"} {
                set buffer_name "eco_port_[regsub -all {[^A-Za-z0-9]} $port _]"
                set buffer [$block findInst $buffer_name]
                if {$buffer eq "NULL"} {
                    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_port_buffer] $buffer_name]
                    [$buffer findITerm A] connect $net
                    set output [odb::dbNet_create $block ${buffer_name}_net]
                    [$buffer findITerm X] connect $output
                    lappend ::added $buffer_name
                    lappend ::touched_nets $net $output
                }
                set net [[$buffer findITerm X] getNet]
            }
        }
        new {
            set net [$block findNet [lindex $args 0]]
        }
        default {
            stop "no source of kind $kind"
        }
    }
    if {$net eq "NULL"} {
        stop "no net for the source $kind $args"
    }
    return $net
}

# New cells and nets
set eco_port_buffer sg13g2_buf_2
set added {}
set touched_nets {}
foreach gate $eco_gates {
    lassign $gate name master_name output net_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        stop "no master $master_name"
    }
    odb::dbInst_create $block $master $name
    odb::dbNet_create $block $net_name
    lappend added $name
}
foreach gate $eco_gates {
    lassign $gate name master_name output net_name pins
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    [$inst findITerm $output] connect $net
    lappend touched_nets $net
    foreach connection $pins {
        set input_net [source_net {*}[lrange $connection 1 end]]
        [$inst findITerm [lindex $connection 0]] connect $input_net
        lappend touched_nets $input_net
    }
}

# Endpoints onto the new cones
set released {}
foreach endpoint $eco_endpoints {
    lassign $endpoint kind inst_name pin root
    if {$kind ne "pin"} {
        stop "an output port's cone is not handled: $endpoint"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        stop "no endpoint $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    set new_net [source_net {*}$root]
    $iterm connect $new_net
    lappend touched_nets $new_net
    lappend released $old_net
    puts "eco: $inst_name/$pin from [$old_net getName] to [$new_net getName]"
}

# Gates left dead
# A net that lost its last load is removed with its driver, as long as the driver is combinational, and the
# driver's inputs are looked at in turn.
proc is_load {iterm} {
    return [expr {[$iterm getIoType] ne "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

# A net can be released more than once, so a destroyed one is passed over.
set removed {}
set removed_masters {}
set destroyed {}
while {[llength $released]} {
    set released [lassign $released net]
    if {[dict exists $destroyed $net]} continue
    if {[llength [$net getBTerms]]} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[is_load $iterm]} {
            incr loads
        } else {
            set driver [$iterm getInst]
        }
    }
    if {$loads > 0} continue
    if {$driver ne "NULL"} {
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {_(s?df|dl[lh]|s?lgcp)} [$master getName]]} continue
        foreach iterm [$driver getITerms] {
            if {[is_load $iterm] && [$iterm getNet] ne "NULL"} {
                lappend released [$iterm getNet]
            }
        }
        lappend removed [$driver getName]
        lappend removed_masters [$master getName]
        odb::dbInst_destroy $driver
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set touched_nets [lsearch -all -inline -not -exact $touched_nets $net]
    dict set destroyed $net 1
    odb::dbNet_destroy $net
}
foreach net [lsort -unique $released] {
    lappend touched_nets $net
}

# Fan-out of the nets that the new cones join
# The kit's Liberty allows 8 loads a pin. A net that the new gates take past that keeps its own loads, and the
# new gates move behind a buffer of their own on it. Where the net's own loads leave no room for that buffer,
# they move behind a copy of the net's driver, which takes its inputs from the driver's nets.
set eco_max_fanout 8
set fanout_cells 0
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}
foreach net [lsort -unique $touched_nets] {
    set new_loads {}
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $iterm
        } elseif {[[$iterm getInst] getName] in $added} {
            lappend new_loads $iterm
        }
    }
    set count [load_count $net]
    if {$count <= $eco_max_fanout || ![llength $new_loads]} continue
    set cell_name eco_fanout_$fanout_cells
    incr fanout_cells
    set output [odb::dbNet_create $block ${cell_name}_net]
    if {$count - [llength $new_loads] + 1 <= $eco_max_fanout} {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $eco_port_buffer] $cell_name]
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $output
        set how "behind $cell_name"
    } elseif {$driver ne "NULL" && ![regexp {_(s?df|dl[lh]|s?lgcp)} [[[$driver getInst] getMaster] getName]]} {
        set original [$driver getInst]
        set cell [odb::dbInst_create $block [$original getMaster] $cell_name]
        foreach iterm [$original getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm getIoType] eq "OUTPUT"} continue
            set input_net [$iterm getNet]
            [$cell findITerm [[$iterm getMTerm] getName]] connect $input_net
            if {[load_count $input_net] > $eco_max_fanout} {
                stop "[$input_net getName] passes $eco_max_fanout loads with the copy of [$original getName]"
            }
            lappend touched_nets $input_net
        }
        [$cell findITerm [[$driver getMTerm] getName]] connect $output
        set how "on $cell_name, a copy of [$original getName]"
    } else {
        stop "[$net getName] has [expr {$count - [llength $new_loads]}] loads of its own and a register driver"
    }
    foreach iterm $new_loads {
        $iterm disconnect
        $iterm connect $output
    }
    lappend added $cell_name
    lappend touched_nets $output
    puts "eco: [$net getName] had $count loads, [llength $new_loads] new ones $how"
}

# Places of the new cells
# Each new cell starts at the middle of the cells it connects to, a new neighbour counting once it has a place.
# Fill is cleared around that spot, so that legalization finds sites there.
proc connected_places {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
            lappend points [$neighbour getLocation]
        }
    }
    return $points
}

set eco_fill_window 8.0
set cleared {}
for {set round 0} {$round < 2} {incr round} {
    foreach name $added {
        set inst [$block findInst $name]
        set points [connected_places $inst]
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
}
foreach name $added {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "NONE"} {
        stop "$name connects to no placed cell"
    }
    lassign [$inst getLocation] x y
    set window [expr {round($eco_fill_window * $dbu)}]
    foreach other [$block getInsts] {
        if {[[$other getMaster] getName] ni $fill_cells} continue
        set box [$other getBBox]
        if {[$box xMax] < $x - $window || [$box xMin] > $x + $window} continue
        if {[$box yMax] < $y - $window || [$box yMin] > $y + $window} continue
        lappend cleared [$other getName]
        odb::dbInst_destroy $other
    }
}

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $added} continue
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $locked {
    $inst setPlacementStatus $status
}
filler_placement -prefix ECO_FILL_ $fill_cells
connect_supplies
check_supplies
check_placement -verbose

# Changes against the start
set moved {}
set resized {}
set filled {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name]} {
        if {$name ni $added} {
            lappend filled $name
        }
        continue
    }
    set before [dict get $places_before $name]
    if {[lindex $before 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
    } elseif {[lrange $before 1 2] ne [$inst getLocation]} {
        lappend moved $name
    }
}
if {[llength $moved] || [llength $resized]} {
    stop "start cells moved ($moved) or resized ($resized)"
}

# Wires of the changed nets
# Each net with a new or removed pin loses its wire, so that the incremental route gives it new guides.
set rerouted {}
foreach net [lsort -unique $touched_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
}
global_route -end_incremental

set drc_report $::env(RESULTS_DIR)/eco_drc.rpt
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $route_top_layer -verbose 1

# Antennas
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $route_top_layer -verbose 1
    incr antenna_rounds
}

# Final checks
detailed_route -check_only -output_drc $::env(RESULTS_DIR)/eco_final_drc.rpt
if {[file size $::env(RESULTS_DIR)/eco_final_drc.rpt] > 0} {
    stop "the router's checker left markers, listed in $::env(RESULTS_DIR)/eco_final_drc.rpt"
}
if {[check_antennas -report_file $::env(RESULTS_DIR)/eco_antenna.rpt] > 0} {
    stop "antenna violations after routing"
}
check_grid

# Outputs
# The DEF goes out ahead of the extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/eco.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $fill_cells $::env(RESULTS_DIR)/final.v

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
report_stage_timing eco

puts "eco: cells added [llength $added] ($added)"
puts "eco: cells removed [llength $removed] ($removed, masters $removed_masters)"
puts "eco: fill cleared [llength $cleared], fill placed [llength $filled]"
puts "eco: nets rewired [llength $rerouted] ($rerouted)"
puts "eco: antenna rounds $antenna_rounds"
puts "eco: runtime [expr {[clock seconds] - $start_time}] s"
