# ppc_top antenna diodes at the partition boundary, sourced by the global-route stage

proc add_diode {net x y} {
    set name [regsub -all {[^A-Za-z0-9_]+} "boundary_diode_[incr ::diode_count]_[$net getName]" _]
    set diode [odb::dbInst_create $::block $::diode_master [string trimright $name _]]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

# The partition's abstract tells the antenna checker only what lies inside the partition, while the top's
# wires reach its pins from the band on up to TopMetal1. Each top cell that drives a partition input, and each
# top gate that a partition output drives, gets a diode beside it. A net that runs from one partition straight
# into another (the scan chains) gets its diode on the band row above the receiving pin, because the channels
# have no rows.
set diode_count 0
set band_bottom 1e12
foreach row [$block getRows] {
    set band_bottom [expr {min($band_bottom, [[$row getBBox] yMin])}]
}
set done {}
foreach part [$block getInsts] {
    if {[[$part getMaster] getName] ne "ppc_part"} continue
    foreach pin [$part getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $done $net] >= 0} continue
        lappend done $net
        set top_cells 0
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[$pin isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
                lassign [$inst getLocation] x y
                add_diode $net $x $y
                incr top_cells
            }
        }
        if {$top_cells == 0 && [llength [$net getBTerms]] == 0} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    lassign [$other getAvgXY] found x y
                    add_diode $net $x $band_bottom
                }
            }
        }
    }
}
puts "antenna: $diode_count diodes at the partition boundary"
