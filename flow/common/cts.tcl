# Clock tree, then setup and hold repair at the slow and fast corners

set flow_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/settings.tcl
source $::env(FLOW_DIR)/common/supply.tcl
source $::env(FLOW_DIR)/common/report.tcl

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Port buffers
# Each switching port gets a buffer of its own, so the level above sees one known load and driver at every pin.
buffer_ports -inputs -outputs

# Clock tree
set tree_options [list -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew]
if {[info exists clock_leaf_buffer]} {
    lappend tree_options -sink_clustering_buffer $clock_leaf_buffer
}
clock_tree_synthesis {*}$tree_options

# Register clock pins without a tree cell ahead
# The tree builder can leave a clock of ten registers or fewer as a bare wire, which counts as no tree. A
# register behind a clock gate is on a tree, unless the level's settings name a buffer for gated nets: the
# kit's gate has one size, and registers and wire alone behind it can pass the clock slew limit.
set tree_cells {^sg13g2_(buf|inv|slgcp)_}
if {[info exists clock_gate_buffer]} {
    set tree_cells {^sg13g2_(buf|inv)_}
}
set bare {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [lsearch -exact $bare $net] >= 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp $tree_cells [[[$driver getInst] getMaster] getName]]} {
        lappend bare $net
    }
}
foreach net $bare {
    set name [$net getName]
    set buffer $clock_buffer
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_slgcp_* [[[$driver getInst] getMaster] getName]]} {
        set buffer $clock_gate_buffer
    }
    puts "clock tree: buffering the bare clock net $name with $buffer"
    insert_buffer -net $name -buffer_cell $buffer -buffer_name ${name}_tree -net_name ${name}_tree
}

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macro clock pins ahead of the tree
# Where the level's settings name macro clock pins, each moves from its leaf to a buffer of its own on the
# tree net that arrives clock_early_advance earlier, net of that buffer's delay. Only nets of the leaf's
# polarity are taken, and the tree cells left without a load are removed.
if {[info exists clock_early_pins]} {
    foreach name $clock_early_pins {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            puts stderr "clock tree: no clock pin $name"
            exit 1
        }
        set leaf [$iterm getNet]
        set before [get_property [get_pins $name] arrival_max_rise]
        set target [expr {$before - $clock_early_advance - $clock_early_buffer_delay}]
        set net $leaf
        set inverted 0
        set tap ""
        while {$tap eq ""} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
                puts stderr "clock tree: no tree net of $name arrives by $target ns"
                exit 1
            }
            set input [[$driver getInst] findITerm A]
            if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
                set inverted [expr {!$inverted}]
            }
            set net [$input getNet]
            set arrival [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]
            if {!$inverted && $arrival <= $target} {
                set tap $net
            }
        }
        set pin_box [$iterm getBBox]
        set buffer_name "[regsub -all {[./]} [[$iterm getInst] getName] _]_clock"
        $iterm disconnect
        set early_net [odb::dbNet_create $block $buffer_name]
        $early_net setSigType CLOCK
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_early_buffer] ${buffer_name}_buffer]
        [$buffer findITerm A] connect $tap
        [$buffer findITerm X] connect $early_net
        $iterm connect $early_net
        $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMin] - round($clock_early_offset * $dbu)}]
        $buffer setPlacementStatus PLACED
        set net $leaf
        while {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set net $input
        }
        puts [format "clock tree: %s moved to %s, arrival %.3f ns before" $name [$tap getName] $before]
    }
    detailed_placement
    estimate_parasitics -placement
    foreach name $clock_early_pins {
        puts [format "clock tree: %s arrives at %.3f ns" $name [get_property [get_pins $name] arrival_max_rise]]
    }
}

# Spare flops and spare clock gates held
# They stay free while the tree is built, and are held from here on like the spare gates.
foreach inst [$block getInsts] {
    if {![regexp {^spare_f\d+_(gate|flop_\d+)$} [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}

report_clock_skew
report_clock_latency -clocks clk

# Repairs at both corners
if {[info exists design_repair_options]} {
    repair_design {*}$design_repair_options
} else {
    repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Port buffers kept
if {[info exists port_buffer_cell]} {
    keep_port_buffers $port_buffer_cell
}

detailed_placement
check_placement -verbose

# Supplies of the new cells
connect_supplies
check_supplies

# Timing after the tree
estimate_parasitics -placement
report_stage_timing cts
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/cts.odb
