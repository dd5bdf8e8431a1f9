# A level's abstract and one corner's timing view, read and timed around one instance of the block

set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set work $::env(VIEW_WORK)
set periods {clk 8.62 pclk 20.0}

proc fail {text} {
    puts "views_use: FAIL: $text"
    exit 1
}

set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef $stdcell/lef/sg13g2_tech.lef
read_lef $views/$design.lef
read_liberty $views/$design.$corner.lib

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "$views/$design.lef has no macro $design"
}
if {[llength [get_lib_cells -quiet */$design]] != 1} {
    fail "$views/$design.$corner.lib has no cell $design"
}

# Wrapper with the block's pins as its ports
set directions [dict create]
set bits [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set base [$mterm getName]
    if {[regexp {^(.+)\[(\d+)\]$} [$mterm getName] -> base bit]} {
        dict lappend bits $base $bit
    }
    dict set directions $base [string tolower [$mterm getIoType]]
}
set declarations {}
set connections {}
dict for {base direction} $directions {
    set range ""
    if {[dict exists $bits $base]} {
        set indices [dict get $bits $base]
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "  $direction $range$base;"
    lappend connections ".$base\($base\)"
}
file mkdir $work
set wrapper $work/${design}_use.v
set file [open $wrapper w]
puts $file "module ${design}_use ([join [dict keys $directions] {, }]);"
puts $file [join $declarations \n]
puts $file "  $design u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design ${design}_use

# Ports at the block's own pins, so each path is the model's arc alone
# Each port is timed against every clock that its arcs in the view name. The clocks are taken as asynchronous
# here, because the block bounds its crossings itself and this session times the view's arcs only.
set clocks {}
foreach {clock period} $periods {
    if {[llength [get_ports -quiet $clock]]} {
        create_clock -name $clock -period $period [get_ports $clock]
        lappend clocks $clock
    }
}
if {[llength $clocks] > 1} {
    set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group $clock}]]
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clocks} continue
    foreach clock $clocks {
        set clock_pin [get_pins u_block/$clock]
        set pin [get_pins u_block/$name]
        if {[catch {get_timing_edges -from $clock_pin -to $pin} edges] || [llength $edges] == 0} continue
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0.0 -clock $clock -add_delay $port
        } else {
            set_output_delay 0.0 -clock $clock -add_delay $port
        }
    }
}

set arcs 0
foreach arc [get_timing_edges -of_objects [get_cells u_block]] {
    incr arcs
}
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach value [list $setup $hold] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "slack $value is not a finite number, so the view times no path"
    }
}
report_checks -path_delay max -digits 3
puts [format "views_use: %s %s corner, %d pins, %d timing arcs, setup %.3f ns and hold %.3f ns at the pins" \
    $design $corner [llength [$master getMTerms]] $arcs $setup $hold]
