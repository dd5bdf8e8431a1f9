# Final DEF and netlist, and timing on the extracted wires

set ::clock_tree_built 1
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/settings.tcl

# Hand-off files
# The DEF goes out ahead of the extraction, which drops the router's patches.
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $fill_cells $::env(RESULTS_DIR)/final.v

# Timing on the extracted wires
# At the top the partitions count by their timing views, so paths inside them are not part of these figures.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
set timing_report $::env(RESULTS_DIR)/final_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_clock_skew >> $timing_report
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
