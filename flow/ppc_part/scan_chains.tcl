# ppc_part chain order, sourced by the scan stitching stage

set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count < $part_scan_chains} {
    puts stderr "stitch: only $count scan flops"
    exit 1
}

# The flops are cut into vertical strips of equal count, one chain a strip. Inside a strip the chain
# snakes from the north edge down in bands of four rows, so each link stays short.
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $part_scan_chains} {incr chain} {
    set first [expr {$chain * $count / $part_scan_chains}]
    set last [expr {($chain + 1) * $count / $part_scan_chains - 1}]
    set strip {}
    foreach flop [lrange $by_x $first $last] {
        lassign $flop inst x y
        set row [expr {-($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend strip [list $inst $row $key]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $strip]]
    lappend chains $chain [lmap link $ordered {lindex $link 0}]
}
