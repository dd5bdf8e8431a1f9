# ppc_top floorplan: partition array, top band and FIFO macros

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/ppc_top/settings.tcl
source $::env(FLOW_DIR)/common/scan.tcl

set db [ord::get_db]

proc um {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}

# Partition and macro sizes
set part_master [$db findMaster ppc_part]
set fifo_master [$db findMaster $top_fifo_master]
set part_width [um [$part_master getWidth]]
set part_height [um [$part_master getHeight]]
set fifo_width [um [$fifo_master getWidth]]
set fifo_height [um [$fifo_master getHeight]]

# Standard-cell area of the top
# Every flop is counted as its scan twin, because the swap comes after the floorplan.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [$db findMaster [scan_twin_name [$master getName]]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Outline
# The partitions fix the array, and the top's cells fix the band: its rows must hold them at the band
# utilization beside the FIFO macros and their halos. The 1.5:1 outline then sets the width, and any width
# beyond the array goes into equal margins west and east of it.
set core_left [snap_up $top_core_margin $top_site_width]
set core_bottom [snap_up $top_core_margin $top_row_height]
set array_width [expr {2 * $part_width + $top_channel}]
set array_height [expr {2 * $part_height + $top_channel}]
set fifo_area [expr {2 * ($fifo_width + $top_fifo_halo) * ($fifo_height + $top_fifo_halo)}]
set band_area [expr {$cell_area / $top_band_utilization + $fifo_area}]
set width_base [expr {$top_aspect * (2 * $core_bottom + $array_height) - 2 * $core_left}]
set band_height [expr {(sqrt($width_base ** 2 + 4 * $top_aspect * $band_area) - $width_base) / (2 * $top_aspect)}]
set band_height [expr {max($band_height, ($array_width + 2 * $core_left) / $top_aspect - 2 * $core_bottom - $array_height)}]
# A grade that keeps an earlier outline names its die height, and the band takes what the array leaves.
if {[info exists top_die_height]} {
    set band_height [expr {$top_die_height - 2 * $core_bottom - $array_height}]
}
set core_height [snap_up [expr {$array_height + $band_height}] $top_row_height]
set band_height [expr {$core_height - $array_height}]
set die_height [expr {2 * $core_bottom + $core_height}]
set die_width [snap_up [expr {$top_aspect * $die_height}] [expr {2 * $top_site_width}]]
set side_margin [snap [expr {($die_width - 2 * $core_left - $array_width) / 2}] $top_site_width]
puts [format "floorplan: top cells %.0f um2, die %.2f x %.2f um, band %.2f um, side margins %.2f um" \
    $cell_area $die_width $die_height $band_height $side_margin]

set core_right [expr {$die_width - $core_left}]
set core_top [expr {$die_height - $core_bottom}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top] -site $top_site
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/make_tracks.tcl

# Partitions, 2x2 below the band, on the site grid
# The channels are rounded down to the grid, so they never exceed their width.
set west_column [expr {$core_left + $side_margin}]
set east_column [expr {$west_column + [snap_down [expr {$part_width + $top_channel}] $top_site_width]}]
set north_row [expr {$core_bottom + [snap_down [expr {$part_height + $top_channel}] $top_row_height]}]
set part_places [dict create \
    u_part0 [list $west_column $north_row] \
    u_part1 [list $east_column $north_row] \
    u_part2 [list $west_column $core_bottom] \
    u_part3 [list $east_column $core_bottom]]
set parts [instances_of ppc_part]
if {$parts ne [dict keys $part_places]} {
    puts stderr "floorplan: expected the partitions [dict keys $part_places], found $parts"
    exit 1
}
foreach name $parts {
    place_macro -macro_name $name -location [dict get $part_places $name] -orientation R0 -exact
}
set band_bottom [expr {$north_row + $part_height}]

# Routing fences over the partitions
# The abstract shows the partition's own wires with gaps between them, which the router would otherwise fill.
set tech [$db getTech]
foreach name $parts {
    set box [[$block findInst $name] getBBox]
    foreach layer_name $top_part_blocked_layers {
        set top_edge [$box yMax]
        if {$layer_name eq $top_part_pin_layer} {
            set top_edge [expr {$top_edge - round($top_part_pin_strip * $dbu)}]
        }
        odb::dbObstruction_create $block [$tech findLayer $layer_name] [$box xMin] [$box yMin] [$box xMax] $top_edge
    }
}

# FIFO macros, side by side against the north edge up to the east end, pins facing south
set fifos [instances_of $top_fifo_master]
if {[llength $fifos] != 2} {
    puts stderr "floorplan: expected two $top_fifo_master, found [llength $fifos]"
    exit 1
}
set fifo_bottom [expr {$core_top - $fifo_height}]
set fifo_pitch [snap_up [expr {$fifo_width + $top_fifo_gap}] $top_site_width]
set fifo_left [expr {$core_right - [snap_up $fifo_width $top_site_width] - $fifo_pitch}]
foreach name $fifos {
    place_macro -macro_name $name -location [list $fifo_left $fifo_bottom] -orientation R0 -exact
    set fifo_left [expr {$fifo_left + $fifo_pitch}]
}

# Rows
# Cells go in the band only. Rows in the channels and margins are removed, so those stay plain routing space.
foreach row [$block getRows] {
    if {[um [[$row getBBox] yMin]] < $band_bottom} {
        odb::dbRow_destroy $row
    }
}
cut_rows -halo_width_x $top_fifo_halo -halo_width_y $top_fifo_halo
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box getDX]] * [um [$box getDY]]}]
}
puts [format "floorplan: %d rows from y = %.2f um, %.0f um2, %.1f%% of them for the top cells after scan" \
    [llength [$block getRows]] $band_bottom $row_area [expr {100.0 * $cell_area / $row_area}]]

write_db $::env(RESULTS_DIR)/floorplan.odb
