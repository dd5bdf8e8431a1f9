# ppc_part settings of the 133 MHz grade (7.5 ns), read after the level's own

# Floorplan
# The grade keeps the outline of the 116 MHz grade, so the chip floorplan takes either one.
set part_core_size {1501.92 854.28}

# Timing repair
set setup_margin 0.15

# Views for the top
# Grown shapes merged along the pin row and covered the lower part of the pins, and the top's router then
# left a spacing marker at one pin. The abstract keeps the exact shapes within 3 um of the edges, where the top
# reaches the pins, and closes Metal1 to Metal5 inside, which the top blocks over a partition anyway.
# TopMetal1 is left open, so the top routes between the supply straps as before.
set views_abstract_options {-bloat_factor 0}
set views_edge_detail 3.0
set views_free_layers {TopMetal1}
