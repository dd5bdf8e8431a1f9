# Stand-in LEF, Liberty and port list of ppc_part, for running the top before the partition has its own views

lassign $argv out_dir width height
set name ppc_part
file mkdir $out_dir

# Ports in north-edge order, west to east
set ports {
    {chk_valid input 1} {chk_last input 1} {chk_data input 64} {chk_credit output 1} {chk_req output 1}
    {clk input 1} {rst_n input 1} {scan_en input 1} {scan_in input 4} {scan_out output 4}
    {cfg_wr input 1} {cfg_addr input 6} {cfg_wdata input 16}
    {evt_chunk output 1} {evt_record output 1} {evt_err_mark output 1} {evt_err_short output 1}
    {evt_err_long output 1} {evt_idle output 1}
    {pls_valid output 1} {pls_data output 64} {pls_credit input 1}
}

# LEF
# Signal pins are Metal4 bars on the north edge. Metal1 to Metal5 are blocked over the whole block, and
# TopMetal1 holds only the supply straps, as the partition's own grid will.
set lef [open $out_dir/$name.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $name 0 0 ;\n  SIZE $width BY $height ;"
puts $lef "  SYMMETRY X Y ;"
set pin_x 30.0
set pin_bottom [expr {$height - 1.0}]
foreach port $ports {
    lassign $port base direction bits
    set pins [list $base]
    if {$bits > 1} {
        set pins {}
        for {set i 0} {$i < $bits} {incr i} {
            lappend pins "$base\[$i\]"
        }
    }
    foreach pin $pins {
        set use [expr {$pin eq "clk" ? "CLOCK" : "SIGNAL"}]
        puts $lef "  PIN $pin\n    DIRECTION [string toupper $direction] ;\n    USE $use ;\n    PORT\n      LAYER Metal4 ;"
        puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;\n    END\n  END %s" $pin_x $pin_bottom [expr {$pin_x + 0.3}] $height $pin]
        set pin_x [expr {$pin_x + 5.76}]
    }
}
foreach {supply use offset} {VDD POWER 50.0 VSS GROUND 125.0} {
    puts $lef "  PIN $supply\n    DIRECTION INOUT ;\n    USE $use ;"
    for {set x $offset} {$x + 5.0 < $width} {set x [expr {$x + 150.0}]} {
        puts $lef "    PORT\n      LAYER TopMetal1 ;\n        RECT $x 0 [expr {$x + 5.0}] $height ;\n    END"
    }
    puts $lef "  END $supply"
}
puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set top [expr {$layer eq "Metal4" ? $height - 2.0 : $height}]
    puts $lef "    LAYER $layer ;\n      RECT 0 0 $width $top ;"
}
puts $lef "  END\nEND $name\n\nEND LIBRARY"
close $lef

# Liberty
# Every input has a setup and hold check to clk (recovery and removal for rst_n) and every output a delay from
# clk, as a registered boundary gives. The typical and fast views scale the slow one.
proc write_liberty {path corner voltage temperature scale} {
    global name ports width height
    set lib [open $path w]
    puts $lib "library (${name}_$corner) \{"
    foreach line {
        {delay_model : table_lookup} {time_unit : "1ns"} {voltage_unit : "1V"} {current_unit : "1mA"}
        {capacitive_load_unit (1, pf)} {pulling_resistance_unit : "1kohm"} {leakage_power_unit : "1nW"}
        {nom_process : 1.0} {input_threshold_pct_rise : 50} {input_threshold_pct_fall : 50}
        {output_threshold_pct_rise : 50} {output_threshold_pct_fall : 50}
        {slew_lower_threshold_pct_rise : 20} {slew_upper_threshold_pct_rise : 80}
        {slew_lower_threshold_pct_fall : 20} {slew_upper_threshold_pct_fall : 80}
        {slew_derate_from_library : 1.0} {default_max_transition : 1.0}
    } {
        puts $lib "  $line ;"
    }
    puts $lib "  nom_voltage : $voltage ;\n  nom_temperature : $temperature ;"
    foreach port $ports {
        lassign $port base direction bits
        if {$bits > 1} {
            puts $lib "  type (${base}_bus) \{ base_type : array ; data_type : bit ; bit_width : $bits ;\
                bit_from : [expr {$bits - 1}] ; bit_to : 0 ; downto : true ; \}"
        }
    }
    puts $lib "  cell ($name) \{\n    area : [expr {$width * $height}] ;\n    is_macro_cell : true ;\n    dont_touch : true ;"
    foreach port $ports {
        lassign $port base direction bits
        if {$bits > 1} {
            puts $lib "    bus ($base) \{\n      bus_type : ${base}_bus ;"
        } else {
            puts $lib "    pin ($base) \{"
        }
        puts $lib "      direction : $direction ;"
        if {$base eq "clk"} {
            puts $lib "      clock : true ;\n      capacitance : 0.02 ;"
        } elseif {$direction eq "input"} {
            puts $lib "      capacitance : 0.005 ;"
            set checks [expr {$base eq "rst_n" ? {recovery_rising removal_rising} : {setup_rising hold_rising}}]
            foreach check $checks value [list [expr {0.8 * $scale}] [expr {0.2 * $scale}]] {
                puts $lib "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : $check ;"
                puts $lib "        rise_constraint (scalar) \{ values (\"$value\") ; \}"
                puts $lib "        fall_constraint (scalar) \{ values (\"$value\") ; \}\n      \}"
            }
        } else {
            puts $lib "      max_capacitance : 0.2 ;"
            puts $lib "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : rising_edge ;"
            foreach table {cell_rise cell_fall} {
                puts $lib "        $table (scalar) \{ values (\"[expr {1.5 * $scale}]\") ; \}"
            }
            foreach table {rise_transition fall_transition} {
                puts $lib "        $table (scalar) \{ values (\"0.15\") ; \}"
            }
            puts $lib "      \}"
        }
        puts $lib "    \}"
    }
    puts $lib "  \}\n\}"
    close $lib
}
write_liberty $out_dir/$name.slow.lib slow 1.08 125.0 1.0
write_liberty $out_dir/$name.typ.lib typ 1.20 25.0 0.7
write_liberty $out_dir/$name.fast.lib fast 1.32 -40.0 0.5

# Port list, for linking and for a black box in simulation
set stub [open $out_dir/$name.v w]
set lines {}
foreach port $ports {
    lassign $port base direction bits
    set range [expr {$bits > 1 ? "\[[expr {$bits - 1}]:0\] " : ""}]
    lappend lines "  $direction $range$base"
}
puts $stub "module $name (\n[join $lines ",\n"]\n);\nendmodule"
close $stub
