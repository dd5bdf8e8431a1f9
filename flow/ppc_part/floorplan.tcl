# ppc_part floorplan: outline from the cell area, macro stack, halos and tracks

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/ppc_part/settings.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set db [ord::get_db]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Macros by master
set banks {}
set checkpoints {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $part_bank_master} {
        lappend banks $inst
    } elseif {$master eq $part_checkpoint_master} {
        lappend checkpoints $inst
    }
}
if {[llength $banks] != 2 || [llength $checkpoints] != 1} {
    puts stderr "floorplan: expected two $part_bank_master and one $part_checkpoint_master,\
        found [llength $banks] and [llength $checkpoints]"
    exit 1
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
lassign $banks bank0 bank1
set checkpoint [lindex $checkpoints 0]

set bank_cell [$bank0 getMaster]
set checkpoint_cell [$checkpoint getMaster]
set macro_width [um [$bank_cell getWidth]]
set bank_height [um [$bank_cell getHeight]]
set checkpoint_height [um [$checkpoint_cell getHeight]]

# Standard-cell area as placed
# Every flop is counted as its scan twin, because the swap comes after the floorplan.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regsub {^sg13g2_df} $name {sg13g2_sdf} twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Outline
# Rows must cover cell_area / utilization next to the macro stack and its halos. The stack is
# bank 0, the channel, bank 1 and the checkpoint store, with the channel halos taken off the channel.
foreach lib [$db getLibs] {
    set site [$lib findSite $part_site]
    if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set halo $part_halo
set channel_halo $part_channel_halo
set stack_height [expr {2 * $bank_height + $part_bank_channel + $part_back_to_back_gap + $checkpoint_height}]
set blocked_area [expr {($macro_width + 2 * $halo) * (2 * $bank_height + $checkpoint_height + 2 * $halo + 2 * $channel_halo)}]
set macro_area [expr {$macro_width * (2 * $bank_height + $checkpoint_height)}]
set core_area [expr {$cell_area / $part_utilization + $blocked_area}]
set aspect [expr {$part_start_width / $part_start_height}]
set core_width [snap_up [expr {sqrt($core_area * $aspect)}] $site_width]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
# A grade that keeps an earlier outline names its core size.
if {[info exists part_core_size]} {
    lassign $part_core_size core_width core_height
}
set least_width [expr {$macro_width + 2 * $halo + 100.0}]
set least_height [expr {$stack_height + 2 * $halo + 100.0}]
if {$core_width < $least_width || $core_height < $least_height} {
    puts stderr "floorplan: $core_width x $core_height um core does not fit the macro stack"
    exit 1
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, halos %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area [expr {$blocked_area - $macro_area}] $core_width $core_height]

set margin_x [expr {5 * $site_width}]
set margin_y $row_height
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site $part_site \
    -die_area [list 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macro stack at the south-east corner
# Bank 0 is mirrored so its pins face up into the channel, bank 1 faces down, and the checkpoint store
# is mirrored again so its pins face the array above, back to back with bank 1.
set stack_x [expr {$core_llx + floor(($core_width - $halo - $macro_width) / $site_width) * $site_width}]
set bank0_y [expr {$core_lly + [snap_up $halo $row_height]}]
set bank1_y [expr {$bank0_y + [snap_up [expr {$bank_height + $part_bank_channel}] $row_height]}]
# The back-to-back edges keep a small gap, because both macros draw Metal2 within 0.025 um of these edges and
# abutting them broke the Metal2 spacing rule (M2.b), and their NWells must stay 1.8 um apart (NW.b1). The gap
# is a whole number of 0.42 um tracks, since the router left spacing faults at the checkpoint store's pins
# when they sat off the horizontal tracks.
set checkpoint_y [expr {$bank1_y + $bank_height + $part_back_to_back_gap}]
place_macro -macro_name [$bank0 getName] -location [list $stack_x $bank0_y] -orientation MX -exact
place_macro -macro_name [$bank1 getName] -location [list $stack_x $bank1_y] -orientation R0 -exact
place_macro -macro_name [$checkpoint getName] -location [list $stack_x $checkpoint_y] -orientation MX -exact
foreach inst [list $bank0 $bank1 $checkpoint] {
    $inst setPlacementStatus FIRM
}

# Halos per edge
# Each macro gets a ring of hard placement blockages: none on the back-to-back edges, the narrow channel
# halo on the two edges facing the channel, the full halo elsewhere. The channel itself stays open to the west.
set halos [list \
    $bank0 [list $halo $halo $channel_halo $halo] \
    $bank1 [list $halo $channel_halo 0.0 $halo] \
    $checkpoint [list $halo 0.0 $halo $halo]]
foreach {inst edges} $halos {
    lassign $edges west south north east
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    set rings [list \
        [list [expr {$x0 - $west}] [expr {$y0 - $south}] $x0 [expr {$y1 + $north}]] \
        [list $x1 [expr {$y0 - $south}] [expr {$x1 + $east}] [expr {$y1 + $north}]] \
        [list $x0 [expr {$y0 - $south}] $x1 $y0] \
        [list $x0 $y1 $x1 [expr {$y1 + $north}]]]
    foreach ring $rings {
        lassign $ring llx lly urx ury
        if {$urx - $llx <= 0.0 || $ury - $lly <= 0.0} continue
        odb::dbBlockage_create $block [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
            [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
    }
}
# Rows beside a macro stop a full halo away from it. A rail that ran on under a TopMetal1 strap lying across
# the macro's edge got a via stack where the macro grid's Metal5 straps land too, and the two stacks broke
# the TopVia1 cut rules.
cut_rows -halo_width_x $halo -halo_width_y 1.0

# Legal macro placement
set macros [list $bank0 $bank1 $checkpoint]
set core_box [$block getCoreArea]
set grid [$tech getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        puts stderr "floorplan: [$inst getName] lies outside the core"
        exit 1
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts stderr "floorplan: [$inst getName] is off the manufacturing grid"
        exit 1
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts stderr "floorplan: [$inst getName] overlaps [$other getName]"
            exit 1
        }
    }
}

write_db $::env(RESULTS_DIR)/floorplan.odb
