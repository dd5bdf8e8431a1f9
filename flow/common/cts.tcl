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

report_clock_skew
report_clock_latency -clocks clk

# Repairs at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
