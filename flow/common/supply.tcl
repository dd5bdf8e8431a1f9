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

# Setup repair can take a port's own buffer out and drive logic from the pin (scan_en into the reset
# synchronizer's gate), which the sign-off's check of port buffers fails. Each such input gets a buffer back
# ahead of its loads. Hold delay cells and antenna diodes on the pin are no logic.
proc keep_port_buffers {buffer_cell} {
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        set bare 0
        foreach iterm [$net getITerms] {
            if {![regexp {^sg13g2_(buf_|dlygate|antennanp)} [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {!$bare} continue
        set name [$net getName]
        puts "port buffers: $name drives logic, buffered again"
        insert_buffer -net $name -buffer_cell $buffer_cell -buffer_name ${name}_port_buffer -net_name ${name}_port
    }
}
