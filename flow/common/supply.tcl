# Supply nets, the check that every supply pin is on one, and the fill and checks that end a route

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        puts stderr "supply: [llength $open] supply pins on no supply net, first [lrange $open 0 9]"
        exit 1
    }
}

proc check_grid {} {
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# Fill, then the router's checker, the antenna check and the grid. The reports take the stage's prefix.
proc fill_and_check {stage prefix fill_cells} {
    filler_placement $fill_cells
    connect_supplies
    check_supplies
    check_placement -verbose

    set drc_report $::env(RESULTS_DIR)/${prefix}final_drc.rpt
    detailed_route -check_only -output_drc $drc_report
    if {![file exists $drc_report] || [file size $drc_report] > 0} {
        puts stderr "$stage: the router's checker left markers, listed in $drc_report"
        exit 1
    }
    if {[check_antennas -report_file $::env(RESULTS_DIR)/${prefix}antenna.rpt] > 0} {
        puts stderr "$stage: antenna violations after routing"
        exit 1
    }
    check_grid
}
