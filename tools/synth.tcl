# Synthesis of one level, run as: gatesyn synth.tcl (settings come from the make include)

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count 4

# Libraries
# The slow standard cells come first because the first Liberty sets the time unit.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(SYNTH_TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdf*}

# Register and hierarchy rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy {ppc_sync* ppc_reset_sync*}

# Clock gating settings of the level, where its grade gates clocks
# Synthesis sees the reset only through the kept reset synchronizer, and without the reset ports named it took
# nearly every enable to be unknown and gated only the registers behind the configuration gate.
set clock_gating [expr {[info exists env(SYNTH_CLOCK_GATING)] && $env(SYNTH_CLOCK_GATING) ne ""}]
if {$clock_gating} {
    source $env(SYNTH_CLOCK_GATING)
    set_reset_inputs $clock_gate_reset_inputs
}

# Design
read_rtl -top $top {*}$env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Clock gates from register enables
# Registers with an asynchronous reset keep their multiplexer. From a random start the synchronized reset can
# already be low, and such a register then clears only at a clock edge in simulation, which a closed gate would
# hold back. Registers behind a gate of the RTL keep theirs too.
if {$clock_gating} {
    set excluded {}
    foreach pin [all_registers -async_pins] {
        lappend excluded [regsub {\$_[A-Z0-9_]+/[A-Z_]+$} [get_full_name $pin] {}]
    }
    set excluded [lsort -unique $excluded]
    puts "clock gating: [llength $excluded] register bits with an asynchronous reset, [llength $clock_gate_except] groups of the settings left out"
    set gating_options [list -cells $clock_gate_cell -not_behind_gates -except [concat $excluded $clock_gate_except]]
    if {$clock_gate_min_bits > 0} {
        lappend gating_options -min_bits $clock_gate_min_bits
    }
    if {$clock_gate_max_bits > 0} {
        lappend gating_options -max_bits $clock_gate_max_bits
    }
    set_clock_gating {*}$gating_options
}

synthesize -stages $out/stages

# Reports
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 5 > $out/timing.rpt

write_netlist $out/$top.v
write_register_record $out/registers.tsv

# Cell counts, also without buffers and tie cells
set counts [dict create total 0 buffers 0 ties 0 registers 0 clock_gates 0 macros 0]
set report [open $out/cells.rpt]
while {[gets $report line] >= 0} {
    if {![regexp {^\s*(\d+)\s+[\d.]+\s+(\S+)$} $line -> number cell] || $cell eq "cells"} continue
    dict incr counts total $number
    switch -glob -- $cell {
        sg13g2_buf_* - sg13g2_dlygate* { dict incr counts buffers $number }
        sg13g2_tie* { dict incr counts ties $number }
        sg13g2_*df* - sg13g2_dl* { dict incr counts registers $number }
        sg13g2_slgcp* { dict incr counts clock_gates $number }
        RM_IHPSG13_* { dict incr counts macros $number }
    }
}
close $report
dict set counts logic [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts ties]}]
set summary [open $out/cell_counts.txt w]
dict for {kind number} $counts {
    puts $summary [format "%-10s %7d" $kind $number]
}
close $summary
puts "cell counts: $counts"
