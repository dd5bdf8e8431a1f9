# Memory set seen by the flow: the SRAM views of the PDK without the withdrawn 512x64 macro
# Run as: tclsh kit.tcl OUTPUT_DIR MACRO...

lassign $argv out
set macros [lrange $argv 1 end]
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist

set available {}
foreach lef [glob -directory $sram/lef *.lef] {
    set name [file rootname [file tail $lef]]
    if {$name ne $withdrawn} {
        lappend available $name
    }
}

set views {lef {lef .lef} slow_lib {lib _slow_1p08V_125C.lib} fast_lib {lib _fast_1p32V_m55C.lib}
           typ_lib {lib _typ_1p20V_25C.lib} gds {gds .gds} verilog {verilog .v}}
set lists [dict create]
foreach macro $macros {
    if {$macro ni $available} {
        puts stderr "kit: $macro is not in the memory set"
        exit 1
    }
    dict for {kind where} $views {
        lassign $where folder suffix
        set path $sram/$folder/$macro$suffix
        if {![file exists $path]} {
            puts stderr "kit: missing view $path"
            exit 1
        }
        dict lappend lists $kind $path
    }
}

file mkdir $out
set tcl [open $out/memories.tcl w]
set mk [open $out/memories.mk w]
dict for {kind paths} $lists {
    puts $tcl "set sram_$kind [list $paths]"
    puts $mk "SRAM_[string toupper $kind] := $paths"
}
close $tcl
close $mk

set listing [open $out/memories.list w]
puts $listing [join [lsort $available] \n]
close $listing
