# Scan helpers for the swap and the stitch

# Instance names of the modules that stay out of the chains, read from the netlist, where they are kept
# as modules of their own. The flat database has lost that.
proc scan_skipped_instances {netlist modules} {
    # Synthesis gives a copy of a module with other parameters a hashed suffix (ppc_sync__1a2b)
    set pattern "^([join $modules |])(__\[0-9a-f\]+)?(\\W|\$)"
    set skipped {}
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(\S+)\s+(\\\S+\s|\S+)\s*\($} $line -> type name] && [regexp $pattern $type]} {
            set name [string trim $name]
            if {[string index $name 0] eq "\\"} {
                set name [string range $name 1 end]
            }
            lappend skipped $name
        }
    }
    close $file
    return $skipped
}

proc scan_is_skipped {inst skipped} {
    set name [$inst getName]
    foreach prefix $skipped {
        if {[string first "$prefix/" $name] == 0} {
            return 1
        }
    }
    return 0
}

proc scan_twin_name {master_name} {
    if {[regsub {^sg13g2_df(rbpq?_\d)$} $master_name {sg13g2_sdf\1} twin]} {
        return $twin
    }
    return ""
}

# Net of a port, made if the port has none
proc scan_port_net {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} {
        puts stderr "stitch: no port $name"
        exit 1
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $term connect $net
    }
    return $net
}

proc scan_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Drops a net that nothing reads any more, with those of its drivers that match the patterns and drive
# nothing else, and so on back through their inputs
proc scan_remove_unread {net patterns} {
    if {[$net getBTermCount] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set busy 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            if {[$iterm isOutputSignal]} {
                set busy 1
            } elseif {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        if {$busy} continue
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [[$inst getMaster] getName]]} {
                set matched 1
            }
        }
        if {!$matched} continue
        odb::dbInst_destroy $inst
        foreach input $inputs {
            scan_remove_unread $input $patterns
        }
    }
}

# Whether a net carries the port's value, through the buffers and inverter pairs that placement added
proc scan_carries_port {net port} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getName] eq $port} {
                return [expr {!$inverted}]
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_inv_* [$master getName]]} {
                set inverted [expr {!$inverted}]
            } elseif {![string match sg13g2_buf_* [$master getName]]} {
                return 0
            }
            set next [[[$iterm getInst] findITerm A] getNet]
        }
        if {$next eq "" || $next eq "NULL"} {
            return 0
        }
        set net $next
    }
    return 0
}
