# ppc_part scan insertion: every flop but the synchronizers' becomes its scan twin, enabled by scan_en

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/ppc_part/settings.tcl
source $::env(FLOW_DIR)/common/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set skipped [scan_skipped_instances $::env(NETLIST) $part_scan_skip_modules]
puts "scan: kept out of the chains: $skipped"

set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    puts stderr "scan: scan_en drives nothing"
    exit 1
}

# Swap by destroying and recreating, because the twin has more pins than the plain flop
set swapped 0
set kept 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[string match sg13g2_*lgcp_* [$master getName]]} continue
    if {[scan_is_skipped $inst $skipped]} {
        incr kept
        continue
    }
    set twin_name [scan_twin_name [$master getName]]
    set twin [$db findMaster $twin_name]
    if {$twin_name eq "" || $twin eq "NULL"} {
        lappend unknown "[$inst getName] ([$master getName])"
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable
    incr swapped
}
if {[llength $unknown]} {
    puts stderr "scan: no scan twin for [join $unknown {, }]"
    exit 1
}
puts "scan: $swapped flops swapped, $kept synchronizer flops kept"

write_db $::env(RESULTS_DIR)/scan.odb
