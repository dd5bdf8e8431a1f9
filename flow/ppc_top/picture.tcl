# ppc_top layout picture from a DEF

set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
source $::env(KIT_TCL)
read_lef $stdcell/lef/sg13g2_tech.lef
read_lef $stdcell/lef/sg13g2_stdcell.lef
foreach lef $sram_lef {
    read_lef $lef
}
read_lef $::env(PART_LEF)
read_def $::env(DEF_FILE)

# Cells, macros and the TopMetal1 straps; the TopMetal2 straps would hide the band
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal2} {
    lappend options [list "Layers/$layer" false]
}
save_image -resolution 2.0 {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(IMAGE_FILE)
