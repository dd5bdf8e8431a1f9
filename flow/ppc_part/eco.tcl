# ppc_part ECO on the routed database: repairs without a new placement, then an incremental route

set ::clock_tree_built 1
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/ppc_part/settings.tcl
source $::env(FLOW_DIR)/common/supply.tcl

set eco_signal_layers $part_signal_layers
set eco_route_adjustments $part_route_adjustments
set eco_hold_margin $part_hold_margin
set eco_top_layer Metal5
set eco_antenna_cell $part_antenna_cell
set eco_antenna_margin $part_antenna_margin
set eco_fill_cells $part_fill_cells

source $::env(FLOW_DIR)/common/eco.tcl
