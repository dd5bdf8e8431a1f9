# ppc_part views for the top: timing model of one corner, and the abstract with the slow session

set ::clock_tree_built 1
set flow_corners [list $::env(VIEW_CORNER)]
source $::env(FLOW_DIR)/common/setup.tcl

set views $::env(VIEWS_DIR)

# Timing model
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
write_timing_model -library_name ppc_part_$::env(VIEW_CORNER) -cell_name ppc_part $views/ppc_part.$::env(VIEW_CORNER).lib

# Abstract
# Shapes are bloated rather than whole layers blocked, so the TopMetal1 straps stand as pins with free tracks
# between them, where the top routes its signals over the partition.
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef $views/ppc_part.lef
}
