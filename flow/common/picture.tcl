# Layout picture from a DEF

set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
source $::env(KIT_TCL)
read_lef $stdcell/lef/sg13g2_tech.lef
read_lef $stdcell/lef/sg13g2_stdcell.lef
foreach lef $sram_lef {
    read_lef $lef
}
read_def $::env(DEF_FILE)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution 1.0 $::env(IMAGE_FILE)
