# ppc_top session start: views, design and constraints

set_thread_count 4

set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
source $::env(KIT_TCL)

# Physical views
if {![info exists ::env(INPUT_DB)]} {
    read_lef $stdcell/lef/sg13g2_tech.lef
    read_lef $stdcell/lef/sg13g2_stdcell.lef
    foreach lef $sram_lef {
        read_lef $lef
    }
    read_lef $::env(PART_LEF)
}

# Slow corner timing
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $sram_slow_lib {
    read_liberty $lib
}
read_liberty $::env(PART_LIB)

# Design
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design ppc_top
}

# Constraints
# The timer only warns about a constraint that matches nothing, so any warning of the read stops the stage.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {[regexp -line {^\[(WARNING|ERROR) .*$} $sdc_messages problem]} {
    puts stderr "setup: the constraints did not read cleanly: $problem"
    exit 1
}

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
