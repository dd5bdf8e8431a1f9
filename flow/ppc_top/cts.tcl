# ppc_top clock tree, balanced against the partitions' internal latency, then repair at both corners

set flow_corners {slow fast}
source $::env(FLOW_DIR)/ppc_top/setup.tcl
source $::env(FLOW_DIR)/ppc_top/settings.tcl
source $::env(FLOW_DIR)/common/supply.tcl

set_routing_layers -signal $top_signal_layers
estimate_parasitics -placement

# Port buffers
buffer_ports -inputs -outputs

# Clock tree
# The partition clock pins are sinks whose insertion delay is the max_clock_tree_path of the partition's view
# (about 1.2 ns at the slow corner), so the top's own registers and the FIFO macros come out that much later.
clock_tree_synthesis -sink_clustering_size $top_clock_cluster_size -max_skew $top_clock_max_skew

# Register clock pins without a tree cell ahead
# The tree builder can leave a clock of ten registers or fewer as a bare wire, which counts as no tree.
set bare {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [lsearch -exact $bare $net] >= 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|slgcp)_} [[[$driver getInst] getMaster] getName]]} {
        lappend bare $net
    }
}
foreach net $bare {
    set name [$net getName]
    puts "clock tree: buffering the bare clock net $name"
    insert_buffer -net $name -buffer_cell $top_clock_buffer -buffer_name ${name}_tree -net_name ${name}_tree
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
repair_timing -setup
repair_timing -hold -hold_margin $top_hold_margin
detailed_placement
check_placement -verbose

# Supplies of the new cells
connect_supplies
check_supplies

# Timing after the tree
estimate_parasitics -placement
set timing_report $::env(RESULTS_DIR)/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/cts.odb
