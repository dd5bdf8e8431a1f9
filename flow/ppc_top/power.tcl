# ppc_top power grid

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/ppc_top/settings.tcl
source $::env(FLOW_DIR)/common/supply.tcl

connect_supplies
check_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# TopMetal2 carries the supply over the whole die and holds the top's supply pins. In the band the Metal1 rails
# come up to TopMetal1 straps through via stacks. Metal5 straps over the rows left rails between them without a
# way up (PDN-0178), so Metal5 is drawn only across the FIFO macros. The partitions obstruct Metal1 to Metal5 and
# hold their own TopMetal1, so the band's layers stop at their edges.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width $top_rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $top_band_supply_width -pitch $top_band_supply_pitch \
    -offset $top_band_supply_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $top_supply_width -pitch $top_supply_pitch \
    -offset $top_supply_offset
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions
# Their supply pins are TopMetal1 straps, which the top's TopMetal2 straps cross.
define_pdn_grid -name partitions -macro -cells {^ppc_part$} -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# FIFO macros
# Their supply pins run upright on Metal4, so Metal5 straps cross them and join the band's TopMetal1.
define_pdn_grid -name fifo -macro -cells "^${top_fifo_master}\$" -halo $top_fifo_grid_halo
add_pdn_stripe -grid fifo -layer Metal5 -width $top_fifo_strap_width -pitch $top_fifo_strap_pitch \
    -offset $top_fifo_strap_offset
add_pdn_connect -grid fifo -layers {Metal4 Metal5}
add_pdn_connect -grid fifo -layers {Metal5 TopMetal1}

pdngen

# Every supply net joined up
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} problem]} {
        puts stderr "power: $net grid is not connected: $problem"
        exit 1
    }
}

write_db $::env(RESULTS_DIR)/power.odb
