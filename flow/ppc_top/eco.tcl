# ppc_top ECO on the routed database: repairs without a new placement, then an incremental route

set ::clock_tree_built 1
set flow_corners {slow fast}
source $::env(FLOW_DIR)/ppc_top/setup.tcl
source $::env(FLOW_DIR)/ppc_top/settings.tcl
source $::env(FLOW_DIR)/common/supply.tcl

set eco_signal_layers $top_signal_layers
set eco_route_adjustments $top_route_adjustments
set eco_hold_margin $top_hold_margin
set eco_top_layer TopMetal1
set eco_antenna_cell $top_antenna_cell
set eco_antenna_margin $top_antenna_margin
set eco_fill_cells $top_fill_cells

source $::env(FLOW_DIR)/common/eco.tcl
