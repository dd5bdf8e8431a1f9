# Trial change for the metal-only stage: a spare inverter pair as a buffer on a net with slack to spare

# Gate groups whose inverter pair is still spare
proc spare_inverter {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        return 0
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    return [expr {$input ne "NULL" && [regexp {^spare_g\d+_low_\d+$} [$input getName]] && $output eq "NULL"}]
}

set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_inv_1_0$} [$inst getName] -> group]} continue
    if {[spare_inverter ${group}_inv_1_0] && [spare_inverter ${group}_inv_1_1]} {
        dict set groups $group [$inst getLocation]
    }
}
puts "spare_trial: [dict size $groups] groups with a spare inverter pair"

# Candidate nets
# A signal net (the clock tree's nets are of type CLOCK) with one driver and a few loads, all of them logic: no
# port, macro, clock gate, tie, buffer, delay cell or diode, and no clock, scan, reset or gate-enable pin. Scan-enable,
# reset, chain and tie nets drop out so.
set trial_reach 20.0
set trial_loads {2 4}
set skipped_pins {CLK GATE SCE SCD RESET_B}
set candidates {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [string match spare_* $name]} continue
    set drivers {}
    set loads {}
    set plain 1
    foreach iterm [signal_iterms $net] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {tie|lgcp|_buf|_dly|antenna} [$master getName]]} {
            set plain 0
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend drivers $iterm
        } else {
            lappend loads $iterm
            if {[[$iterm getMTerm] getName] in $skipped_pins} {
                set plain 0
            }
        }
    }
    if {!$plain || [llength $drivers] != 1} continue
    if {[llength $loads] < [lindex $trial_loads 0] || [llength $loads] > [lindex $trial_loads 1]} continue

    lassign [[[lindex $drivers 0] getInst] getLocation] x y
    set nearest ""
    dict for {group place} $groups {
        set distance [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($dbu)}]
        if {$distance <= $trial_reach && ($nearest eq "" || $distance < [lindex $nearest 1])} {
            set nearest [list $group $distance]
        }
    }
    if {$nearest ne ""} {
        lappend candidates [list $name [pin_name [lindex $drivers 0]] {*}$nearest]
    }
}
puts "spare_trial: [llength $candidates] nets within $trial_reach um of a group"

# Nearest net with the slack
set trial_slack 1.0
set choice ""
foreach candidate [lsort -real -index 3 [lsort -index 0 $candidates]] {
    set slack [setup_slack [lindex $candidate 1]]
    if {$slack ne "none" && $slack > $trial_slack} {
        set choice [list {*}$candidate $slack]
        break
    }
}
if {$choice eq ""} {
    stop "no net with over $trial_slack ns of setup slack within $trial_reach um of a spare inverter pair"
}
lassign $choice net driver group distance slack
set loads [net_loads $net]
set first ${group}_inv_1_0
set second ${group}_inv_1_1
set driver_cell [[[[find_iterm $driver] getInst] getMaster] getName]
puts "spare_trial: net $net, driver $driver ($driver_cell), loads [join $loads {, }]"
puts "spare_trial: spares $first and $second, [format %.1f $distance] um from the driver"
puts "spare_trial: setup slack through $driver before the change $slack ns"

# Inverters off their tie nets
free_input $first/A
free_input $second/A

# Pair between the driver and its loads
move_loads $net trial_buffer_out
connect_pin $first/A $net
connect_pin $first/Y trial_buffer_mid
connect_pin $second/A trial_buffer_mid
connect_pin $second/Y trial_buffer_out
puts "spare_trial: nets touched [join $touched_nets {, }]"
