# Spare cells: groups of tied gates, and flops behind a spare clock gate, placed after global placement

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/settings.tcl
source $::env(FLOW_DIR)/common/supply.tcl

set db [ord::get_db]
set die [$block getDieArea]
set grid [expr {round($spare_grid * $dbu)}]

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        puts stderr "spares: no cell $name"
        exit 1
    }
    return $master
}

proc net_of_port {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        puts stderr "spares: port $name drives no net"
        exit 1
    }
    return [$term getNet]
}

# Grid of the rows' extent
# Each grid point is blocked inside a macro or a partition, free elsewhere, and a row point where a row
# covers it. Distances are counted in grid steps along free points, so a wire's way round a macro counts.
set row_x0 [$die xMax]
set row_y0 [$die yMax]
set row_x1 [$die xMin]
set row_y1 [$die yMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x0 [expr {min($row_x0, [$box xMin])}]
    set row_y0 [expr {min($row_y0, [$box yMin])}]
    set row_x1 [expr {max($row_x1, [$box xMax])}]
    set row_y1 [expr {max($row_y1, [$box yMax])}]
}
set x0 [expr {$row_x0 - $row_x0 % $grid}]
set y0 [expr {$row_y0 - $row_y0 % $grid}]
set columns [expr {($row_x1 - $x0) / $grid + 1}]
set lines [expr {($row_y1 - $y0) / $grid + 1}]
set points [expr {$columns * $lines}]

# 0 blocked, 1 free, 2 row point
set kind [lrepeat $points 1]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
proc index_range {low high origin count} {
    set first [expr {max(0, int(ceil(double($low - $origin) / $::grid)))}]
    set last [expr {min($count - 1, int(floor(double($high - $origin) / $::grid)))}]
    return [list $first $last]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [index_range [$box xMin] [expr {[$box xMax] - 1}] $x0 $columns] c0 c1
    lassign [index_range [$box yMin] [expr {[$box yMax] - 1}] $y0 $lines] l0 l1
    for {set line $l0} {$line <= $l1} {incr line} {
        set base [expr {$line * $columns}]
        for {set column $c0} {$column <= $c1} {incr column} {
            lset kind [expr {$base + $column}] 2
        }
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [index_range [$box xMin] [$box xMax] $x0 $columns] c0 c1
    lassign [index_range [$box yMin] [$box yMax] $y0 $lines] l0 l1
    for {set line $l0} {$line <= $l1} {incr line} {
        set base [expr {$line * $columns}]
        for {set column $c0} {$column <= $c1} {incr column} {
            lset kind [expr {$base + $column}] 0
        }
    }
}

# Keep-outs
# No spare goes on a macro's pin-access strip or a partition's pin band. The pin edge of a macro is the edge
# nearest to the middle of its signal pins, and the level's own pins lie on its die edge.
set keepouts {}
proc pin_edge_strip {box pin_x pin_y width} {
    set distances [list \
        west [expr {abs($pin_x - [$box xMin])}] east [expr {abs([$box xMax] - $pin_x)}] \
        south [expr {abs($pin_y - [$box yMin])}] north [expr {abs([$box yMax] - $pin_y)}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    switch $edge {
        west { return [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]] }
        east { return [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]] }
        south { return [list [$box xMin] [expr {[$box yMin] - $width}] [$box xMax] [$box yMin]] }
        north { return [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $width}]] }
    }
}
foreach inst $macros {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set pin_box [$iterm getBBox]
        incr sum_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        incr sum_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        incr count
    }
    if {!$count} continue
    set strip $spare_macro_strip
    if {[[$inst getMaster] getName] eq "ppc_part"} {
        set strip $spare_pin_strip
    }
    lappend keepouts [pin_edge_strip [$inst getBBox] [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
        [expr {round($strip * $dbu)}]]
}
if {[llength $spare_level_pin_edge]} {
    set strip [expr {round($spare_pin_strip * $dbu)}]
    switch $spare_level_pin_edge {
        north { lappend keepouts [list [$die xMin] [expr {[$die yMax] - $strip}] [$die xMax] [$die yMax]] }
        default {
            puts stderr "spares: no pin band for the $spare_level_pin_edge edge"
            exit 1
        }
    }
}

# Points where a group may stand: row points off the keep-outs, with the group's footprint on rows
proc set_footprint {size} {
    lassign $size width height
    set ::footprint_x [expr {round($width * $::dbu / 2)}]
    set ::footprint_y [expr {round($height * $::dbu / 2)}]
}
proc allowed {column line} {
    set x [expr {$::x0 + $column * $::grid}]
    set y [expr {$::y0 + $line * $::grid}]
    foreach dx [list -$::footprint_x 0 $::footprint_x] {
        foreach dy [list -$::footprint_y 0 $::footprint_y] {
            set c [expr {($x + $dx - $::x0) / $::grid}]
            set l [expr {($y + $dy - $::y0) / $::grid}]
            if {$c < 0 || $l < 0 || $c >= $::columns || $l >= $::lines} {
                return 0
            }
            if {[lindex $::kind [expr {$l * $::columns + $c}]] != 2} {
                return 0
            }
        }
    }
    set clearance [expr {round($::spare_keepout_clearance * $::dbu)}]
    foreach box $::keepouts {
        lassign $box kx0 ky0 kx1 ky1
        if {$x + $::footprint_x + $clearance > $kx0 && $x - $::footprint_x - $clearance < $kx1 &&
            $y + $::footprint_y + $clearance > $ky0 && $y - $::footprint_y - $clearance < $ky1} {
            return 0
        }
    }
    return 1
}

# Distance in grid steps from a set of points, through free points
proc distances {sources} {
    set far 1000000000
    set distance [lrepeat $::points $far]
    set queue {}
    foreach index $sources {
        lset distance $index 0
        lappend queue $index
    }
    set head 0
    while {$head < [llength $queue]} {
        set index [lindex $queue $head]
        incr head
        set next [expr {[lindex $distance $index] + 1}]
        set column [expr {$index % $::columns}]
        set neighbours {}
        if {$column > 0} { lappend neighbours [expr {$index - 1}] }
        if {$column < $::columns - 1} { lappend neighbours [expr {$index + 1}] }
        if {$index >= $::columns} { lappend neighbours [expr {$index - $::columns}] }
        if {$index + $::columns < $::points} { lappend neighbours [expr {$index + $::columns}] }
        foreach neighbour $neighbours {
            if {[lindex $::kind $neighbour] == 0 || [lindex $distance $neighbour] <= $next} continue
            lset distance $neighbour $next
            lappend queue $neighbour
        }
    }
    return $distance
}

# Nearest allowed point to a point, by distance along free points
proc nearest_allowed {index} {
    set seen [dict create $index 1]
    set queue [list $index]
    set head 0
    while {$head < [llength $queue]} {
        set index [lindex $queue $head]
        incr head
        set column [expr {$index % $::columns}]
        if {[lindex $::kind $index] == 2 && [allowed $column [expr {$index / $::columns}]]} {
            return $index
        }
        set neighbours {}
        if {$column > 0} { lappend neighbours [expr {$index - 1}] }
        if {$column < $::columns - 1} { lappend neighbours [expr {$index + 1}] }
        if {$index >= $::columns} { lappend neighbours [expr {$index - $::columns}] }
        if {$index + $::columns < $::points} { lappend neighbours [expr {$index + $::columns}] }
        foreach neighbour $neighbours {
            if {[lindex $::kind $neighbour] == 0 || [dict exists $seen $neighbour]} continue
            dict set seen $neighbour 1
            lappend queue $neighbour
        }
    }
    return -1
}

# Group places for one reach
# Seeds stand on a staggered lattice whose diamonds of the reach tile the rows. Each moves to the nearest
# allowed point, and while a row point is left beyond the reach, a group goes to the allowed point nearest
# to the farthest one.
proc group_places {reach_um} {
    set reach [expr {int(floor($reach_um * $::dbu / $::grid))}]
    set places {}
    set row_line 0
    for {set line [expr {$reach / 2}]} {$line < $::lines + $reach} {incr line $reach} {
        set offset [expr {$row_line % 2 ? $reach : 0}]
        for {set column $offset} {$column < $::columns + $reach} {incr column [expr {2 * $reach}]} {
            set c [expr {min($column, $::columns - 1)}]
            set l [expr {min($line, $::lines - 1)}]
            set index [expr {$l * $::columns + $c}]
            if {[lindex $::kind $index] == 0} continue
            set place [nearest_allowed $index]
            if {$place >= 0 && $place ni $places} {
                lappend places $place
            }
        }
        incr row_line
    }
    while 1 {
        set distance [distances $places]
        set worst -1
        set worst_distance $reach
        for {set i 0} {$i < $::points} {incr i} {
            if {[lindex $::kind $i] != 2} continue
            if {[lindex $distance $i] > $worst_distance} {
                set worst $i
                set worst_distance [lindex $distance $i]
            }
        }
        if {$worst < 0} break
        set place [nearest_allowed $worst]
        if {$place < 0 || $place in $places} {
            puts stderr "spares: no allowed place reaches the row point at\
                [expr {($::x0 + ($worst % $::columns) * $::grid) / double($::dbu)}]\
                [expr {($::y0 + ($worst / $::columns) * $::grid) / double($::dbu)}]"
            exit 1
        }
        lappend places $place
    }
    return [lsort -integer $places]
}

# Cells of a group, side by side in two rows around its place
proc place_group {cells index} {
    set site_height [[[lindex [$::block getRows] 0] getSite] getHeight]
    set x [expr {$::x0 + ($index % $::columns) * $::grid}]
    set y [expr {$::y0 + ($index / $::columns) * $::grid}]
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set left [expr {$x - $width / 4}]
    set offset 0
    set lower 1
    foreach inst $cells {
        set cell_y [expr {$lower ? $y - $site_height : $y}]
        $inst setLocation [expr {$left + $offset}] $cell_y
        $inst setPlacementStatus PLACED
        if {!$lower} {
            incr offset [[$inst getMaster] getWidth]
        }
        set lower [expr {!$lower}]
    }
}

# Tie cells for a list of input pins, at most spare_tie_fanout pins on each
proc tie_inputs {group iterms} {
    set ties {}
    set count 0
    foreach iterm $iterms {
        if {$count % $::spare_tie_fanout == 0} {
            set index [llength $ties]
            set tie [odb::dbInst_create $::block [master_of $::spare_tie] "${group}_tie_$index"]
            set net [odb::dbNet_create $::block "${group}_low_$index"]
            [$tie findITerm $::spare_tie_pin] connect $net
            lappend ties $tie
        }
        $iterm connect $net
        incr count
    }
    return $ties
}

proc input_iterms {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Reset net of a spare flop: the reset pin's net of the nearest register on the named reset synchronizer
proc driven_by_sync {net sync} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[string first "$sync/" [$inst getName]] == 0} {
            return 1
        }
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc nearest_reset {x y sync} {
    set best ""
    set best_distance 0
    set checked [dict create]
    foreach inst [$::block getInsts] {
        set reset [$inst findITerm RESET_B]
        if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
        set net [$reset getNet]
        set name [$net getName]
        if {![dict exists $checked $name]} {
            dict set checked $name [driven_by_sync $net $sync]
        }
        if {![dict get $checked $name]} continue
        lassign [$inst getLocation] rx ry
        set d [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        puts stderr "spares: no register is reset by $sync"
        exit 1
    }
    return $best
}

set scan_enable [net_of_port scan_en]

# Gate groups
set_footprint $spare_gate_footprint
set gate_places [group_places [expr {$spare_gate_distance - $spare_gate_margin}]]
set group 0
set gate_cells 0
foreach place $gate_places {
    set name [format "spare_g%02d" $group]
    set cells {}
    set inputs {}
    foreach {master count} $spare_gate_mix {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [master_of $master] "${name}_[regsub {^sg13g2_} $master {}]_$k"]
            lappend cells $inst
            lappend inputs {*}[input_iterms $inst]
        }
    }
    lappend cells {*}[tie_inputs $name $inputs]
    place_group $cells $place
    incr gate_cells [llength $cells]
    incr group
}
set gate_groups $group

# Flop groups
# A spare clock gate, clocked from the tree with its test enable on scan_en, holds its flops' clock still in
# functional mode. Its enable is the group's first flop, whose D input is tied low and which reset clears, so
# the gate stays shut from reset on. A tie on the enable would serve as well in silicon, but the sign-off
# timer then takes the gate's output as constant even with scan_en high, and leaves the flops unclocked in
# the shift mode too. The flops shift with the chains. The groups that meet the
# distance are on the level's main clock. Each further clock domain that the settings name gets one group
# beside the centre of its registers, on its own clock and reset.
set_footprint $spare_flop_footprint
set flop_places {}
foreach place [group_places [expr {$spare_flop_distance - $spare_flop_margin}]] {
    lappend flop_places [list $place $spare_clock $spare_reset_sync]
}

proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}
foreach {domain_clock domain_reset} $spare_domains {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        if {[clock_port [$clock getNet]] ne $domain_clock} continue
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count} {
        puts stderr "spares: no register is clocked by $domain_clock"
        exit 1
    }
    set column [expr {($sum_x / $count - $x0) / $grid}]
    set line [expr {($sum_y / $count - $y0) / $grid}]
    set place [nearest_allowed [expr {$line * $columns + $column}]]
    if {$place < 0} {
        puts stderr "spares: no place for the $domain_clock flop group"
        exit 1
    }
    lappend flop_places [list $place $domain_clock $domain_reset]
}

set group 0
set flop_cells 0
foreach entry $flop_places {
    lassign $entry place group_clock group_reset
    set name [format "spare_f%02d" $group]
    set gate [odb::dbInst_create $block [master_of $spare_clock_gate] "${name}_gate"]
    set gated [odb::dbNet_create $block "${name}_clock"]
    [$gate findITerm CLK] connect [net_of_port $group_clock]
    [$gate findITerm SCE] connect $scan_enable
    [$gate findITerm GCLK] connect $gated
    set cells [list $gate]
    set inputs {}
    set x [expr {$x0 + ($place % $columns) * $grid}]
    set y [expr {$y0 + ($place / $columns) * $grid}]
    set reset [nearest_reset $x $y $group_reset]
    for {set k 0} {$k < $spare_flop_count} {incr k} {
        set flop [odb::dbInst_create $block [master_of $spare_flop] "${name}_flop_$k"]
        [$flop findITerm CLK] connect $gated
        [$flop findITerm SCE] connect $scan_enable
        [$flop findITerm RESET_B] connect $reset
        lappend inputs [$flop findITerm D]
        lappend cells $flop
    }
    set enable [odb::dbNet_create $block "${name}_enable"]
    [[$block findInst "${name}_flop_0"] findITerm Q] connect $enable
    [$gate findITerm GATE] connect $enable
    lappend cells {*}[tie_inputs $name $inputs]
    place_group $cells $place
    incr flop_cells [llength $cells]
    incr group
}
set flop_groups $group

# Legal places, then the gates and ties held
# Gates and ties stay where they are and are never sized, buffered or removed. The flops and the spare
# clock gates stay free until the clock tree is built, because the tree builder stops on a held register.
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {[regexp {^spare_f\d+_(gate|flop_\d+)$} $name]} continue
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[regexp {^spare_[gf]\d+_low_\d+$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

connect_supplies
check_supplies

puts "spares: $gate_groups gate groups of [expr {$gate_cells / max(1, $gate_groups)}] cells,\
    $flop_groups flop groups of [expr {$flop_cells / max(1, $flop_groups)}] cells"
write_db $::env(RESULTS_DIR)/spares.odb
