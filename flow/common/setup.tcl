# Libraries, netlist or database, constraints and wire values for every stage of either level

set_thread_count 4

set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
source $::env(KIT_TCL)

# Physical views
# A stage that starts from a database finds them in it. The top also reads the partition's abstract.
if {![info exists ::env(INPUT_DB)]} {
    read_lef $stdcell/lef/sg13g2_tech.lef
    read_lef $stdcell/lef/sg13g2_stdcell.lef
    foreach lef $sram_lef {
        read_lef $lef
    }
    if {[info exists ::env(PART_LEF)]} {
        read_lef $::env(PART_LEF)
    }
}

# Timing views
# Placement times the slow corner alone. From the clock tree on, a stage names its corners in flow_corners
# before it sources this file, because the corners must be defined ahead of the first Liberty. At the top the
# partition's view of each corner lies beside the slow one that PART_LIB names.
if {![info exists flow_corners]} {
    set flow_corners slow
}
set corner_libraries {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner_option {}
if {[llength $flow_corners] > 1} {
    define_corners {*}$flow_corners
}
foreach corner $flow_corners {
    if {[llength $flow_corners] > 1} {
        set corner_option [list -corner $corner]
    }
    read_liberty {*}$corner_option $stdcell/lib/sg13g2_stdcell_[dict get $corner_libraries $corner].lib
    foreach lib [set sram_${corner}_lib] {
        read_liberty {*}$corner_option $lib
    }
    if {[info exists ::env(PART_LIB)]} {
        read_liberty {*}$corner_option [regsub {\.slow\.lib$} $::env(PART_LIB) ".$corner.lib"]
    }
}

# Design
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
}

# Constraints
# A constraint that matches nothing only warns in the timer, so the messages of the read are caught and any
# warning stops the stage. A session that must read parasitics first sets flow_constraints to 0 and reads the
# constraints itself.
if {![info exists flow_constraints] || $flow_constraints} {
    utl::redirectStringBegin
    read_sdc $::env(SDC_FILE)
    set sdc_messages [utl::redirectStringEnd]
    puts -nonewline $sdc_messages
    if {[regexp -line {^\[(WARNING|ERROR) .*$} $sdc_messages problem]} {
        puts stderr "setup: the constraints did not read cleanly: $problem"
        exit 1
    }
}

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold}

# Settings of the router in use, if the make include names any
if {[info exists ::env(ROUTER_SETTINGS)]} {
    source $::env(ROUTER_SETTINGS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
