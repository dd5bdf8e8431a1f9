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

# Pin stubs
# The block's own wire into a pin can end inside the pin, and the writer puts that piece under OBS. The level
# above then sees an obstruction of another net at the pin, and its router left spacing markers where its wire
# ended next to the piece. Where the level's settings ask, such pieces join their pin.
if {$corner eq "slow" && [info exists views_join_pin_stubs] && $views_join_pin_stubs} {
    set file [open $views/$design.lef]
    set lines [split [read -nonewline $file] \n]
    close $file

    # Pin shapes by layer
    set pin_rects {}
    set pin ""
    set layer ""
    foreach line $lines {
        set words [regexp -inline -all {\S+} $line]
        if {[lindex $words 0] eq "PIN"} {
            set pin [lindex $words 1]
        } elseif {$pin ne "" && [lindex $words 0] eq "END" && [lindex $words 1] eq $pin} {
            set pin ""
        } elseif {$pin ne "" && [lindex $words 0] eq "LAYER"} {
            set layer [lindex $words 1]
        } elseif {$pin ne "" && [lindex $words 0] eq "RECT"} {
            lappend pin_rects [list $pin $layer {*}[lrange $words end-4 end-1]]
        }
    }

    # Obstruction pieces joined to a pin on their layer
    # A piece joins where it touches the pin or a piece already joined, and only pieces that lie wholly within
    # the exact band along the edges take part, so the closed inside of a layer stays an obstruction.
    regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} [join $lines \n] -> width height
    set band $views_edge_detail
    set pieces {}
    set section ""
    set index 0
    foreach line $lines {
        set words [regexp -inline -all {\S+} $line]
        if {[lindex $words 0] eq "OBS"} {
            set section obs
        } elseif {$section eq "obs" && [lindex $words 0] eq "END"} {
            set section ""
        } elseif {$section eq "obs" && [lindex $words 0] eq "LAYER"} {
            set layer [lindex $words 1]
        } elseif {$section eq "obs" && [lindex $words 0] eq "RECT"} {
            lassign [lrange $words end-4 end-1] x1 y1 x2 y2
            if {$y1 >= $height - $band || $y2 <= $band || $x1 >= $width - $band || $x2 <= $band} {
                lappend pieces [list $index $layer $x1 $y1 $x2 $y2]
            }
        }
        incr index
    }
    set owners [dict create]
    set shapes $pin_rects
    set growing 1
    while {$growing} {
        set growing 0
        foreach piece $pieces {
            lassign $piece index layer x1 y1 x2 y2
            if {[dict exists $owners $index]} continue
            foreach shape $shapes {
                lassign $shape name shape_layer sx1 sy1 sx2 sy2
                if {$shape_layer eq $layer && $x1 <= $sx2 && $sx1 <= $x2 && $y1 <= $sy2 && $sy1 <= $y2} {
                    dict set owners $index $name
                    lappend shapes [list $name $layer $x1 $y1 $x2 $y2]
                    set growing 1
                    break
                }
            }
        }
    }
    set joined {}
    set kept {}
    foreach piece $pieces {
        lassign $piece index layer x1 y1 x2 y2
        if {[dict exists $owners $index]} {
            dict lappend joined "[dict get $owners $index] $layer" "        RECT  $x1 $y1 $x2 $y2 ;"
        }
    }
    set index 0
    foreach line $lines {
        if {![dict exists $owners $index]} {
            lappend kept $line
        }
        incr index
    }

    # Pieces into their pin's port
    set lines $kept
    set kept {}
    set pin ""
    foreach line $lines {
        set words [regexp -inline -all {\S+} $line]
        lappend kept $line
        if {[lindex $words 0] eq "PIN"} {
            set pin [lindex $words 1]
        } elseif {$pin ne "" && [lindex $words 0] eq "LAYER" && [dict exists $joined "$pin [lindex $words 1]"]} {
            lappend kept {*}[dict get $joined "$pin [lindex $words 1]"]
            dict unset joined "$pin [lindex $words 1]"
        }
    }
    if {[dict size $joined]} {
        puts stderr "views: no port layer for [dict keys $joined]"
        exit 1
    }
    set file [open $views/$design.lef w]
    puts $file [join $kept \n]
    close $file
    puts "views: [dict size $owners] obstruction pieces joined to their pins in $views/$design.lef"
}

