# Flat timing of ppc_top with its partitions' routed netlists and parasitics, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set summary_file $::env(FLAT_SUMMARY)
set title "$mode mode, $corner corner"
set summary {}
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "flat_timing: FAIL: $text"
}

proc note {text} {
    lappend ::summary $text
    puts "flat_timing: $text"
}

# Every way out writes the summary, also the reasons of a session that stopped early.
proc finish {} {
    set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
    set out [open $::summary_file w]
    puts $out $::title
    foreach line $::summary {
        puts $out "  $line"
    }
    foreach failure $::failures {
        puts $out "  FAIL: $failure"
    }
    puts $out "  result: $verdict"
    close $out
    puts "flat_timing: $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Counts of driver pins without parasitics, as {unannotated partly}
proc annotation {} {
    utl::redirectStringBegin
    report_parasitic_annotation
    set text [utl::redirectStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partly]} {
        error "report_parasitic_annotation gave no counts: $text"
    }
    list $missing $partly
}

# Drivers without parasitics that drive nothing, such as the open outputs of spare cells: an extractor
# writes no net for them
proc open_drivers {} {
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set text [utl::redirectStringEnd]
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

proc slack_value {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "$what is not a finite number ($value), so nothing was timed"
    }
    return $value
}

# The worst paths over several path groups
proc worst_paths {paths count} {
    set ranked [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
    lmap item [lrange $ranked 0 [expr {$count - 1}]] {lindex $item 1}
}

proc path_line {path} {
    format "  %7.3f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Inputs
set pvt [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
source $::env(KIT_TCL)
set liberty [concat $stdcell/lib/sg13g2_stdcell_$pvt.lib [set sram_${corner}_lib]]
set top_netlist $::env(FLAT_TOP_DIR)/layout/final.v
set part_netlist $::env(FLAT_PART_DIR)/layout/final.v
set top_spef $::env(FLAT_TOP_DIR)/parasitics/$pvt.spef
set part_spef $::env(FLAT_PART_DIR)/parasitics/$pvt.spef
set sdc $::env(FLAT_SDC)
foreach file [concat $liberty $top_netlist $part_netlist $top_spef $part_spef $sdc] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "missing input $file"
    }
}
note "inputs: $::env(FLAT_TOP_DIR), $::env(FLAT_PART_DIR), $sdc, [file tail [lindex $liberty 0]]"
if {[llength $failures]} {
    finish
}

if {[catch {
    foreach file $liberty {
        read_liberty $file
    }

    # Design
    # Without LEF the design links from Liberty alone, with the partitions timed cell by cell rather than by
    # their views. -hier keeps them as instances for read_spef -path.
    read_verilog $top_netlist
    read_verilog $part_netlist
    if {![link_design -hier -no_black_boxes ppc_top]} {
        fail "unlinked instances: a cell of the netlists is in no Liberty file"
        finish
    }
    set partitions {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq "ppc_part"} {
            if {![get_property $cell is_hierarchical]} {
                fail "[get_full_name $cell] is linked as a leaf cell, not from the partition netlist"
            }
            lappend partitions [get_full_name $cell]
        }
    }
    if {[llength $partitions] == 0} {
        fail "the top netlist has no ppc_part instance"
        finish
    }
    set partitions [lsort -dictionary $partitions]

    # Parasitics
    # A SPEF from another layout of the same netlist still matches most nets by name. Any warning of the read
    # fails the session, as does a share of drivers without parasitics above 1%.
    set spefs [dict create top $top_spef]
    foreach part $partitions {
        dict set spefs $part $part_spef
    }
    lassign [annotation] drivers
    set left $drivers
    set annotated {}
    dict for {level file} $spefs {
        set path [expr {$level eq "top" ? {} : [list -path $level]}]
        utl::redirectStringBegin
        set status [catch {read_spef {*}$path $file} message]
        set text [utl::redirectStringEnd]
        puts -nonewline $text
        if {[regexp -line {^\[(WARNING|ERROR) .*$} $text problem]} {
            fail "read_spef for $level: $problem"
            continue
        }
        if {$status} {
            fail "read_spef for $level: $message"
            continue
        }
        lassign [annotation] missing
        if {$missing >= $left} {
            fail "$file annotated no driver of $level"
        }
        lappend annotated "$level [expr {$left - $missing}]"
        set left $missing
    }
    lassign [annotation] missing partly
    set open [open_drivers]
    note [format "parasitics: %d of %d drivers annotated, %d without and %d in part (%s), %d of those without\
        on no net or a net with no load" [expr {$drivers - $missing - $partly}] $drivers $missing $partly \
        [join $annotated ", "] $open]
    if {$missing - $open + $partly > 0.01 * $drivers} {
        fail "[expr {$missing - $open + $partly}] of $drivers drivers that drive a load lack parasitics"
    }

    # The first delay calculation reports on the parasitics, such as resistor loops that it solves. Its
    # warnings are listed and not failed, because the counts above already judge the files.
    utl::redirectStringBegin
    worst_slack -max
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    set warnings [regexp -all -inline -line {^\[WARNING .*$} $text]
    if {[llength $warnings]} {
        note "parasitics: [llength $warnings] warnings of the delay calculation, first [lindex $warnings 0]"
    }

    # Constraints
    # The SDC measures the mean register clock arrival for its port budgets and must follow the parasitics,
    # with the tree marked as built. Any warning of the read fails the session.
    set ::clock_tree_built 1
    utl::redirectStringBegin
    set status [catch {read_sdc $sdc} message]
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    if {$status} {
        fail "read_sdc $sdc: $message"
        finish
    }
    if {[regexp -line {^\[(WARNING|ERROR) .*$} $text problem]} {
        fail "while reading $sdc: $problem"
    }
    set_propagated_clock [all_clocks]
    if {[llength [get_clocks -quiet clk]] == 0} {
        fail "the constraints define no clock clk"
        finish
    }

    # Setup and hold
    foreach side {max min} check {setup hold} {
        set worst [slack_value [worst_slack -$side] "worst $check slack"]
        set total [slack_value [total_negative_slack -$side] "$check total negative slack"]
        note [format "%s: worst %.3f ns, total negative %.3f ns" $check $worst $total]
        if {$worst < 0} {
            fail [format "%s slack %.3f ns" $check $worst]
        }

        foreach path [worst_paths [find_timing_paths -path_delay $side -group_path_count 3 -sort_by_slack] 3] {
            note [path_line $path]
        }

        # Paths across a partition edge are the ones that neither level's own sign-off times with wires.
        set edge_pins [get_pins [lmap part $partitions {string cat $part /*}]]
        set crossing [find_timing_paths -path_delay $side -through $edge_pins -group_path_count 1 -sort_by_slack]
        foreach path [worst_paths $crossing 1] {
            note "[path_line $path] (worst across a partition edge)"
        }
        report_checks -path_delay $side -group_path_count 3 -fields {slew cap input_pins} -digits 3
    }

    # Insertion delay of clk
    # A pin's delay is the midpoint of its early and late arrival, where the 5% derates cancel. The SRAMs get
    # a row of their own, since the tree does not balance them against the registers.
    set macros [lmap lef $sram_lef {file rootname [file tail $lef]}]
    set groups [dict create top {} {*}[concat {*}[lmap part $partitions {list $part {}}]] registers {} macros {}]
    set no_arrival {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock clk -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            set early [get_property $pin arrival_min_$edge]
            set late [get_property $pin arrival_max_$edge]
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                lappend no_arrival [get_full_name $pin]
                continue
            }
            set delay [expr {($early + $late) / 2.0}]
            if {[get_property $cell ref_name] in $macros} {
                dict lappend groups macros $delay
                continue
            }
            set level top
            if {[regexp {^([^/]+)/} [get_full_name $cell] -> prefix] && $prefix in $partitions} {
                set level $prefix
            }
            dict lappend groups $level $delay
            dict lappend groups registers $delay
        }
    }
    if {[llength $no_arrival]} {
        fail "[llength $no_arrival] clock pins of clk have no arrival, among them [lindex $no_arrival 0]"
    }
    note "clk insertion delay, ns:"
    note [format "  %-10s %6s %7s %7s %7s %7s" sinks pins min mean max spread]
    set means {}
    dict for {group delays} $groups {
        if {[llength $delays] == 0} {
            fail "$group has no clock pin of clk"
            continue
        }
        set least [tcl::mathfunc::min {*}$delays]
        set most [tcl::mathfunc::max {*}$delays]
        set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
        dict set means $group $mean
        note [format "  %-10s %6d %7.3f %7.3f %7.3f %7.3f" $group [llength $delays] $least $mean $most [expr {$most - $least}]]
    }
    if {[dict exists $means top]} {
        set offsets [lmap part $partitions {
            if {![dict exists $means $part]} continue
            format "%s %+.3f" $part [expr {[dict get $means $part] - [dict get $means top]}]
        }]
        note "partition mean against top mean, ns: [join $offsets {, }]"
    }
    report_clock_latency -clock clk -digits 3
    report_clock_skew -clock clk -digits 3
    report_clock_skew -hold -clock clk -digits 3
} message]} {
    fail "the session stopped: $message"
}
finish
