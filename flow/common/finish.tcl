# Final DEF and netlist, and timing on the extracted wires

set ::clock_tree_built 1
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/settings.tcl
source $::env(FLOW_DIR)/common/report.tcl

# Hand-off files
# The DEF goes out ahead of the extraction, which drops the router's patches.
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $fill_cells $::env(RESULTS_DIR)/final.v

# Timing on the extracted wires
# At the top the partitions count by their timing views, so paths inside them are not part of these figures.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
report_stage_timing final
report_design_area
