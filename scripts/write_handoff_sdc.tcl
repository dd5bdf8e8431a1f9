# Constraints of one level and mode as the timer resolves them on the routed database, for the hand-off

# Both corners of the flow are loaded, so that each reference pin of the port budgets is the register nearest
# the mean clock arrival at the slow and the fast corner together.
set flow_corners {slow fast}
set flow_constraints 0
source $::env(FLOW_DIR)/common/setup.tcl

set sdc $::env(SDC_FILE)
set out $::env(HANDOFF_SDC)

proc fail {text} {
    puts stderr "handoff_sdc: $text"
    exit 1
}

# Parasitics of the signed-off run
# The port budgets count from the mean clock arrival, so the wires must be the ones the hand-off carries
# before the constraints are read.
foreach corner $flow_corners {
    set spef $::env(PARASITICS_DIR)/[dict get $corner_libraries $corner].spef
    if {![file isfile $spef]} {
        fail "no parasitics $spef"
    }
    read_spef -corner $corner $spef
}

# The first delay calculation warns of the resistor loops that it solves. That is done here, ahead of the
# constraints.
report_worst_slack -max

# Constraints
# An error stops here, and warnings stay in the log. The check of the written files reads them and the
# committed constraints again in the open timer, where any warning fails.
set ::clock_tree_built 1
utl::redirectStringBegin
set status [catch {read_sdc $sdc} message]
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {$status} {
    fail "read_sdc $sdc: $message"
}
if {[regexp -line {^\[ERROR .*$} $messages problem]} {
    fail "$sdc did not read cleanly: $problem"
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

write_sdc -digits 6 $out

# Library names
# The timer names the library of each driving cell, which is the slow one here. Without the name the cell is
# found in whatever library a session of one corner has loaded, as with the committed constraints.
set file [open $out]
set text [read $file]
close $file
regsub -all { -library \S+} $text {} text
set file [open $out w]
puts -nonewline $file $text
close $file

# Stand-alone
if {[regexp -line {^\s*source\s.*$} $text line]} {
    fail "$out still sources a file: $line"
}
if {[regexp {/opt/} $text]} {
    fail "$out names a path under /opt"
}
puts "handoff_sdc: wrote $out from $sdc on $::env(INPUT_DB), [llength [split $text \n]] lines"
