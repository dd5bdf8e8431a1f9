# ppc_part, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 40.000 [get_ports clk]
set_clock_uncertainty -setup 0.260 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# Test mode
if {![info exists ::env(SCAN_CAPTURE)] || $::env(SCAN_CAPTURE) ne "shift"} {
    # Shifting runs with scan_en high throughout. Where the capture cycle also runs on the shift clock
    # (SCAN_CAPTURE=shift), scan_en is left free instead, so that its change is timed here.
    set_case_analysis 1 [get_ports scan_en]
}
# The core reset stays inactive during shift so that the chains hold their data.
set_case_analysis 1 [get_ports rst_n]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Scan ports
# Same 60/40 split as the functional ports, on the 40 ns shift clock.
set outside [at_mean_arrival clk]
set port_delay 24.000
set_input_delay {*}$outside -max $port_delay [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.000 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {scan_out[*]}]
if {[info exists ::env(SCAN_CAPTURE)] && $::env(SCAN_CAPTURE) eq "shift"} {
    set_input_delay {*}$outside -max $port_delay [get_ports scan_en]
    set_input_delay {*}$outside -min 0.000 [get_ports scan_en]
}

# Functional ports
# The scan multiplexers ignore these in shift, but the flops' setup arcs are not conditional, so they keep
# the same budget to avoid untimed inputs.
set data_in [get_ports {chk_valid chk_last chk_data[*] cfg_wr cfg_addr[*] cfg_wdata[*] pls_credit}]
set_input_delay {*}$outside -max $port_delay $data_in
set_input_delay {*}$outside -min 0.000 $data_in
set data_out [get_ports {chk_credit chk_req evt_* pls_valid pls_data[*]}]
set_output_delay {*}$outside -max $port_delay $data_out
set_output_delay {*}$outside -min 0.000 $data_out
