# ppc_part power grid: Metal1 rails, Metal5 straps, sparse TopMetal1 straps as the block's supply pins

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/ppc_part/settings.tcl
source $::env(FLOW_DIR)/common/supply.tcl

connect_supplies
check_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The rails and Metal5 run the same way, so the rails are fed from the TopMetal1 straps through via
# stacks. Metal5 straps over the rows left rails beside them without a way up (PDN-0178), so Metal5
# carries supply only across the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins $part_supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $part_rail_width -followpins
add_pdn_stripe -grid core -layer $part_supply_layer -width $part_supply_width -spacing $part_supply_width \
    -pitch $part_supply_pitch -offset 30.0
add_pdn_connect -grid core -layers [list Metal1 $part_supply_layer]

# SRAM grid
# The macros' supply pins are upright Metal4 bars, and the VDDARRAY! bars of the checkpoint store are
# only 19 um long, so the macro grid crosses them with Metal5 straps at a much finer pitch.
define_pdn_grid -name sram -macro -cells [list $part_bank_master $part_checkpoint_master] \
    -voltage_domains CORE
add_pdn_stripe -grid sram -layer $part_strap_layer -width $part_strap_width -spacing $part_strap_width \
    -pitch $part_strap_pitch -offset 2.0
add_pdn_connect -grid sram -layers [list Metal4 $part_strap_layer]
add_pdn_connect -grid sram -layers [list $part_strap_layer $part_supply_layer]

pdngen
check_grid

write_db $::env(RESULTS_DIR)/power.odb
