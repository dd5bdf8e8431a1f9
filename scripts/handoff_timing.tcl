# Timing of one level, mode and corner from the hand-off folder alone, in a session of its own

set dir $::env(HANDOFF_DIR)
set level $::env(TIMING_LEVEL)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set parts $::env(TIMING_PARTS)
set sdc $dir/$level.$mode.$corner.sdc
if {[info exists ::env(TIMING_SDC)]} {
    set sdc $::env(TIMING_SDC)
}
set part ppc_part

proc fail {text} {
    puts "handoff_timing: FAIL: $text"
    exit 1
}

# Drivers without parasitics, in whole or in part
proc unannotated {} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partly]} {
        fail "report_parasitic_annotation gave no counts: $text"
    }
    expr {$missing + $partly}
}

# Drivers without parasitics that drive nothing, such as the open outputs of spare cells, for which an
# extractor writes no net
proc open_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set open 0
    foreach line [split $text "\n"] {
        set name [lindex [string trim $line] 0]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
            incr open
        }
    }
    return $open
}

# Inputs
set pvt [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
source $::env(KIT_TCL)
set liberty [concat $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$pvt.lib \
    [set sram_${corner}_lib]]

# Cell and SRAM Liberty from another copy of the kit's views, such as the flow platform's, which the
# sign-off timing reads. The SRAMs' fast views there are named for -55 C.
if {[info exists ::env(TIMING_LIB_DIR)]} {
    set libdir $::env(TIMING_LIB_DIR)
    set liberty [list $libdir/sg13g2_stdcell_$pvt.lib]
    foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
        set found [glob -nocomplain $libdir/${macro}_${corner}_*.lib]
        if {[llength $found] != 1} {
            fail "no single $corner view of $macro in $libdir"
        }
        lappend liberty [lindex $found 0]
    }
}
set netlists [list $dir/$level.v]
set spefs [dict create {} $dir/$level.$pvt.spef]
if {$level ne $part && $parts eq "netlist"} {
    lappend netlists $dir/$part.v
} elseif {$level ne $part} {
    lappend liberty $dir/$part.$corner.lib
}
foreach file [concat $liberty $netlists [dict values $spefs] $sdc] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "missing input $file"
    }
}
puts "handoff_timing: $level, $mode mode, $corner corner, partitions as $parts, constraints $sdc"

foreach file $liberty {
    read_liberty $file
}
foreach file $netlists {
    read_verilog $file
}
if {[catch {link_design $level} message]} {
    fail "the netlists do not link: $message"
}

# Parasitics, with each partition's own at its instance path
# More than 1% of the drivers without parasitics means that a SPEF belongs to another layout.
set drivers [unannotated]
if {$level ne $part && $parts eq "netlist"} {
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq $part} {
            dict set spefs [get_full_name $cell] $dir/$part.$pvt.spef
        }
    }
    if {[dict size $spefs] < 2} {
        fail "no $part instance in $level"
    }
}
dict for {path file} $spefs {
    read_spef {*}[expr {$path eq "" ? {} : [list -path $path]}] $file
}
set left [unannotated]
set open [open_drivers]
puts "handoff_timing: parasitics on [expr {$drivers - $left}] of $drivers drivers, $open of the others drive nothing"
if {$left - $open > 0.01 * $drivers} {
    fail "[expr {$left - $open}] of $drivers drivers that drive a load lack parasitics"
}

# The first delay calculation reports on the parasitics. Its messages come ahead of the constraints, which
# must read without any warning.
report_worst_slack -max

# Constraints
# The committed constraints measure the mean clock arrival and need the tree marked as built. The written
# ones ignore the flag.
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
    fail "read_sdc $sdc: $message"
}
if {[regexp -line {^(Warning|Error).*$} $messages problem]} {
    fail "$sdc did not read cleanly: $problem"
}
set_propagated_clock [all_clocks]

# Slack
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach value [list $setup $hold] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "slack $value is not a finite number, so nothing was timed"
    }
}
report_checks -path_delay max -digits 4
report_checks -path_delay min -digits 4
puts [format "handoff_timing: %s %s %s setup %.4f ns, hold %.4f ns, setup tns %.4f ns, hold tns %.4f ns" \
    $level $mode $corner $setup $hold [total_negative_slack -max] [total_negative_slack -min]]

# Worst functional path of the logic itself
# In functional mode the scan ports are static, and a scan flop's scan data and enable pins carry no function,
# so the worst setup path that touches none of them shows the margin of the design's own logic.
if {$mode eq "func"} {
    set scan_pins {^(scan_(in|out)\[\d+\]|scan_en|.*/(SCD|SCE)|u_part\d/scan_(in\[\d+\]|en))$}
    set logic_path ""
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        if {[regexp $scan_pins $start] || [regexp $scan_pins $end]} continue
        set logic_path $path
        break
    }
    if {$logic_path eq ""} {
        fail "no functional path among the worst 5000 endpoints"
    }
    set logic_slack [get_property $logic_path slack]
    set logic_end [get_property $logic_path endpoint]
    report_checks -path_delay max -to $logic_end -digits 4
    puts [format "handoff_timing: %s %s %s logic setup %.4f ns from %s to %s" $level $mode $corner \
        $logic_slack $start $end]
}
