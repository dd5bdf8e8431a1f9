# ppc_part, functional mode

source /opt/signoff/sdc.tcl

# Core clock
# The 116 MHz grade runs at 8.62 ns. A faster grade gives its period in CLK_PERIOD, and the port budgets follow.
if {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
} else {
    set clk_period 8.620
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.260 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Partition port budgets
# The top registers both sides of every partition port and leaves the partition 40% of the cycle, so 60% of
# each port path lies outside (5.17 ns at 8.62 ns, 4.50 ns at 7.5 ns).
set outside [at_mean_arrival clk]
set port_delay [expr {round($clk_period * 60) / 100.0}]

# Chunk input, west part of the north edge
set chunk_in [get_ports {chk_valid chk_last chk_data[*]}]
set_input_delay {*}$outside -max $port_delay $chunk_in
set_input_delay {*}$outside -min 0.000 $chunk_in
set_output_delay {*}$outside -max $port_delay [get_ports {chk_credit chk_req}]
set_output_delay {*}$outside -min 0.000 [get_ports {chk_credit chk_req}]

# Configuration bus
set config_in [get_ports {cfg_wr cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max $port_delay $config_in
set_input_delay {*}$outside -min 0.000 $config_in

# Events and records, east part of the north edge
set record_out [get_ports {evt_* pls_valid pls_data[*]}]
set_output_delay {*}$outside -max $port_delay $record_out
set_output_delay {*}$outside -min 0.000 $record_out
set_input_delay {*}$outside -max $port_delay [get_ports pls_credit]
set_input_delay {*}$outside -min 0.000 [get_ports pls_credit]

# Test ports
# scan_en is timed as an ordinary input here. The shift mode holds it at 1, and leaving it free in this mode
# keeps its paths (and the shift paths it selects) timed and hold-repaired.
set test_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $port_delay $test_in
set_input_delay {*}$outside -min 0.000 $test_in
set_output_delay {*}$outside -max $port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {scan_out[*]}]
if {[info exists ::env(SCAN_CAPTURE)] && $::env(SCAN_CAPTURE) eq "shift"} {
    # The capture cycle runs on the shift clock, so the shift mode times the enable's change and this mode
    # holds it low. The layout flow leaves SCAN_CAPTURE unset, so that shift paths still get hold repair.
    set_case_analysis 0 [get_ports scan_en]
}

# Core reset
set_input_delay {*}$outside 0.000 [get_ports rst_n]
# rst_n is asserted asynchronously and released through ppc_reset_sync, so it has no cycle relation to clk.
# Its wire to the synchronizer still gets the partition share of the cycle as a bound.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {round($clk_period * 40) / 100.0}]
# Hold has no meaning on the asynchronous assertion, and the release is retimed by the synchronizer.
set_false_path -hold -from [get_ports rst_n]
