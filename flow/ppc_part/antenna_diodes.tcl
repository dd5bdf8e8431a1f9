# ppc_part antenna diodes at the input pins, sourced by the global-route stage

# The top reaches these pins over long TopMetal1 wires that the partition's own antenna check never sees,
# so every input gets a diode next to its pin.
set row_top [[$block getCoreArea] yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diodes 0
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} continue
    lassign [$term getFirstPinLocation] found x y
    set name [regsub -all {[\[\]]} "port_diode_[$term getName]" _]
    set diode [odb::dbInst_create $block $diode_master [string trimright $name _]]
    [$diode findITerm A] connect [$term getNet]
    $diode setLocation $x [expr {$row_top - $row_height}]
    $diode setPlacementStatus PLACED
    incr diodes
}
puts "antenna: $diodes diodes at input pins"
