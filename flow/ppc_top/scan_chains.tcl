# ppc_top chain order, sourced by the scan stitching stage

# The port behind a net, through buffers and clock gates
proc source_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set terms [$net getBTerms]
        if {[llength $terms]} {
            return [[lindex $terms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set driver_master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $driver_master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $driver_master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan flops by clock domain, with their places
set domains [dict create]
foreach {chain clock} $top_scan_chains {
    dict set domains $clock {}
}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $clock]} {
        puts stderr "stitch: [$inst getName] is clocked by '$clock', which has no chain"
        exit 1
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst $x $y]
}

# Each clock domain has one chain. It runs west to east in strips, snaking up and down the band, so each
# link stays short.
set strip [expr {round($top_scan_strip * $dbu)}]
set chains {}
foreach {chain clock} $top_scan_chains {
    set flops {}
    foreach flop [dict get $domains $clock] {
        lassign $flop inst x y
        set column [expr {$x / $strip}]
        lappend flops [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
    if {![llength $flops]} {
        puts stderr "stitch: no scan flops on $clock"
        exit 1
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $flops]]
    lappend chains $chain [lmap flop $ordered {lindex $flop 0}]
    puts "stitch: chain $chain takes the $clock flops"
}
