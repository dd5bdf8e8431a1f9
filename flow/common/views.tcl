# Views for the level above: timing model of one corner, and the abstract with the slow session

set ::clock_tree_built 1
set flow_corners [list $::env(VIEW_CORNER)]
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/settings.tcl

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# Timing model
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
write_timing_model -library_name ${design}_$corner -cell_name $design $views/$design.$corner.lib

# Abstract
# A level may keep exact shapes only near its edges, where the level above reaches its pins.
if {$corner eq "slow"} {
    set abstract_options $views_abstract_options
    if {[info exists views_edge_detail]} {
        lappend abstract_options {*}[abstract_edge_detail $views_edge_detail]
    }
    write_abstract_lef {*}$abstract_options $views/$design.lef
}

# Layers kept free of obstructions
# The writer obstructs every layer that it finds in use, also one that holds only supply pins. The OBS
# entries of the listed layers are taken out again, so the level above can route between those pins.
if {$corner eq "slow" && [llength $views_free_layers]} {
    set file [open $views/$design.lef]
    set lines [split [read -nonewline $file] \n]
    close $file
    set kept {}
    set section ""
    set skipping 0
    foreach line $lines {
        set words [regexp -inline -all {\S+} $line]
        if {[lindex $words 0] eq "OBS"} {
            set section obs
        } elseif {$section eq "obs" && [lindex $words 0] eq "END"} {
            set section ""
            set skipping 0
        } elseif {$section eq "obs" && [lindex $words 0] eq "LAYER"} {
            set skipping [expr {[lindex $words 1] in $views_free_layers}]
        }
        if {!$skipping} {
            lappend kept $line
        }
    }
    set file [open $views/$design.lef w]
    puts $file [join $kept \n]
    close $file
    puts "views: no obstruction on [join $views_free_layers {, }] in $views/$design.lef"
}
