# Constraints of one level, mode and corner as the timer resolves them on the routed database, for the
# hand-off

proc fail {text} {
    puts stderr "handoff_sdc: $text"
    exit 1
}

# One corner is loaded, HANDOFF_CORNER, as in a session of the sign-off command's timing, so that each
# reference pin of the port budgets is the register nearest the mean clock arrival at that corner. The make
# rules run one session for each corner of the hand-off views.
if {![info exists ::env(HANDOFF_CORNER)] || [llength $::env(HANDOFF_CORNER)] != 1} {
    fail "HANDOFF_CORNER must name one corner"
}
set corner $::env(HANDOFF_CORNER)
set flow_corners [list $corner]
set flow_constraints 0
source $::env(FLOW_DIR)/common/setup.tcl

set sdc $::env(SDC_FILE)
set out $::env(HANDOFF_SDC)

# Parasitics of the signed-off run at that corner
# The port budgets count from the mean clock arrival, so the wires must be the ones the hand-off carries
# before the constraints are read.
set spef $::env(PARASITICS_DIR)/[dict get $corner_libraries $corner].spef
if {![file isfile $spef]} {
    fail "no parasitics $spef"
}
read_spef $spef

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
# The timer names the library of each driving cell, the one of the session's corner. Without the name the cell
# is found in whatever library a session of one corner has loaded, as with the committed constraints.
set file [open $out]
set text [read $file]
close $file
regsub -all { -library \S+} $text {} text

# Reference pins of the sign-off run
# Where HANDOFF_REFERENCE_RUN names a sign-off run, each clock's port budgets count from the register that run
# took as nearest the mean arrival at this corner, read from its effective constraints. This timer reads the
# kit's Liberty and can find another register a few ps away, which moves a port path's slack by as much.
if {[info exists ::env(HANDOFF_REFERENCE_RUN)]} {
    set effective $::env(HANDOFF_REFERENCE_RUN)/timing/$::env(HANDOFF_MODE)/[dict get $corner_libraries $corner]/effective.sdc
    if {![file isfile $effective]} {
        fail "no effective constraints $effective"
    }
    set file [open $effective]
    set references {}
    foreach line [split [read $file] \n] {
        if {![regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} continue
        if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
            fail "$effective has two reference pins for $clock"
        }
        dict set references $clock $pin
    }
    close $file
    if {![dict size $references]} {
        fail "$effective has no reference pin"
    }
    set lines {}
    set moved 0
    foreach line [split $text \n] {
        if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
            if {![dict exists $references $clock]} {
                fail "$effective has no reference pin for $clock"
            }
            set reference [dict get $references $clock]
            if {$reference ne $pin} {
                set line [string map [list "-reference_pin \[get_pins {$pin}\]" "-reference_pin \[get_pins {$reference}\]"] $line]
                incr moved
            }
        }
        lappend lines $line
    }
    set text [join $lines \n]
    puts "handoff_sdc: budgets count from the sign-off run's reference pins ($moved lines moved): $references"
}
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
set lines [llength [split $text \n]]
puts "handoff_sdc: wrote $out from $sdc on $::env(INPUT_DB) at the $corner corner, $lines lines"
