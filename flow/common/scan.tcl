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
