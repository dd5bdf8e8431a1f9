# Scan insertion: every flop but the synchronizers' becomes its scan twin, enabled by scan_en

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/settings.tcl
source $::env(FLOW_DIR)/common/scan.tcl

set db [ord::get_db]
set skipped [scan_skipped_instances $::env(NETLIST) $scan_skip_modules]
puts "scan: kept out of the chains: $skipped"

set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    puts stderr "scan: scan_en drives nothing"
    exit 1
}

# Chains through the partitions
# Each chain of a partition runs through every partition in the listed order, as the netlist wires them.
set part_chains {}
if {[llength $scan_partitions]} {
    foreach iterm [[$block findInst [lindex $scan_partitions 0]] getITerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} {
            lappend part_chains $chain
        }
    }
}
foreach chain [lsort -integer $part_chains] {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach part $scan_partitions {
        set input [[$block findInst $part] findITerm "scan_in\[$chain\]"]
        if {[$input getNet] ne $net} {
            puts stderr "scan: chain $chain does not reach $part"
            exit 1
        }
        set net [[[$block findInst $part] findITerm "scan_out\[$chain\]"] getNet]
    }
    if {"scan_out\[$chain\]" ni [lmap term [$net getBTerms] {$term getName}]} {
        puts stderr "scan: chain $chain does not end on scan_out\[$chain\]"
        exit 1
    }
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
    set twin [$db findMaster [scan_twin_name [$master getName]]]
    if {$twin eq "NULL"} {
        lappend unknown "[$inst getName] ([$master getName])"
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable
    incr swapped
}
if {[llength $unknown]} {
    puts stderr "scan: no scan twin for [join [lrange $unknown 0 9] {, }]"
    exit 1
}
puts "scan: $swapped flops swapped, $kept synchronizer flops kept"

# Test enables of the clock gates
# Synthesis ties the test enable of the gates that it infers low. Every gate must be open while the chains
# shift, so each test enable goes to scan_en.
set gates 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SCE]
    set old [$test_enable getNet]
    if {$old ne "NULL" && [scan_carries_port $old scan_en]} continue
    $test_enable disconnect
    if {$old ne "NULL"} {
        scan_remove_unread $old $scan_unread_drivers
    }
    $test_enable connect $enable
    incr gates
}
if {$gates} {
    puts "scan: $gates clock gates enabled by scan_en"
}

# One clock gate per enable
# Synthesis splits the registers of one enable over gates of up to eight, by the gate's drive. The tree builder
# puts buffers behind a gate anyway, so where the level's settings ask, one gate serves every register of its
# enable. The tree above the gates then has fewer sinks, and fewer gates switch in every cycle.
if {[info exists clock_gate_merge] && $clock_gate_merge} {
    set first [dict create]
    set doubles {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
        set key {}
        foreach pin {CLK GATE SCE} {
            lappend key [[[$inst findITerm $pin] getNet] getName]
        }
        if {[dict exists $first $key]} {
            lappend doubles $inst [dict get $first $key]
        } else {
            dict set first $key $inst
        }
    }
    foreach {inst kept} $doubles {
        set target [[$kept findITerm GCLK] getNet]
        set old [[$inst findITerm GCLK] getNet]
        set loads {}
        foreach iterm [$old getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $target
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
    }
    puts "scan: [expr {[llength $doubles] / 2}] clock gates merged into [dict size $first] with one enable each"
}

write_db $::env(RESULTS_DIR)/scan.odb
