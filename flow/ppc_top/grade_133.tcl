# ppc_top settings of the 133 MHz grade (7.5 ns), read after the level's own

# Floorplan
# The grade keeps the outline of the 116 MHz grade, so the chip floorplan takes either one.
set top_die_height 2063.88

# Timing repair
set setup_margin 0.15
