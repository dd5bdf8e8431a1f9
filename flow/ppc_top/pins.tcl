# ppc_top pins: chunk side west, pulse side east, APB, clocks, resets and scan north

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/ppc_top/settings.tcl

proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}
proc um {value} { expr {double($value) / $::dbu} }

# Band extent from the placed macros and rows
set fifo_west 1e9
set fifo_bottom 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $top_fifo_master} {
        set box [$inst getBBox]
        set fifo_west [expr {min($fifo_west, [um [$box xMin]])}]
        set fifo_bottom [expr {min($fifo_bottom, [um [$box yMin]])}]
    }
}
set band_bottom 1e9
foreach row [$block getRows] {
    set band_bottom [expr {min($band_bottom, [um [[$row getBBox] yMin]])}]
}
set core_top [um [[$block getCoreArea] yMax]]

# West edge, north to south: chunk stream, then chunk requests
# The pin placer orders a group from south to north on a side edge, so the side lists go in reversed.
set west_pins [concat chunk_tvalid chunk_tready chunk_tlast [bits chunk_tdest 2] [bits chunk_tdata 64] \
    creq_valid creq_ready [bits creq_dest 2]]
set west_region "left:[format %.2f $band_bottom]-[format %.2f $core_top]"
set_io_pin_constraint -pin_names [lreverse $west_pins] -region $west_region -group -order

# East edge, north to south: pulse stream, beside the merge rows under the FIFO macros
set east_pins [concat pulse_tvalid pulse_tready pulse_tlast [bits pulse_tid 2] [bits pulse_tdata 64]]
set east_region "right:[format %.2f $band_bottom]-[format %.2f $fifo_bottom]"
set_io_pin_constraint -pin_names [lreverse $east_pins] -region $east_region -group -order

# North edge, west to east, ending short of the FIFO macros
set north_pins [concat clk rst_n scan_en [bits scan_in 6] [bits scan_out 6] pclk presetn \
    apb_psel apb_penable apb_pwrite apb_pready apb_pslverr [bits apb_paddr 12] [bits apb_pwdata 32] \
    [bits apb_prdata 32]]
set north_east [expr {$fifo_west - $top_north_pins_clearance}]
set north_west [expr {$north_east - $top_north_pins_span}]
set north_region "top:[format %.2f $north_west]-[format %.2f $north_east]"
set_io_pin_constraint -pin_names $north_pins -region $north_region -group -order

place_pins -hor_layers $top_pin_horizontal_layer -ver_layers $top_pin_vertical_layer \
    -min_distance $top_pin_min_distance

# Every port placed on its edge
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    puts stderr "pins: not placed: $unplaced"
    exit 1
}

write_db $::env(RESULTS_DIR)/pins.odb
