# ppc_top, scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {![info exists ::env(SCAN_CAPTURE)] || $::env(SCAN_CAPTURE) ne "shift"} {
    # Shifting holds the enable high for the whole pattern. Where the capture cycle also runs on the shift
    # clock (SCAN_CAPTURE=shift), scan_en is left free instead, so that its change is timed here.
    set_case_analysis 1 [get_ports scan_en]
}
# The tester keeps both resets inactive while it shifts, so the reset synchronizers never clear a chain.
set_case_analysis 1 [get_ports {rst_n presetn}]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Scan chains
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core -max 16.0 $scan_core_in
set_input_delay {*}$core -min 0.0 $scan_core_in
set_output_delay {*}$core -max 16.0 $scan_core_out
set_output_delay {*}$core -min 0.0 $scan_core_out
set_input_delay {*}$apb -max 16.0 [get_ports {scan_in[5]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$apb -max 16.0 [get_ports {scan_out[5]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[5]}]
if {[info exists ::env(SCAN_CAPTURE)] && $::env(SCAN_CAPTURE) eq "shift"} {
    set_input_delay {*}$core -max 16.0 [get_ports scan_en]
    set_input_delay {*}$core -min 0.0 [get_ports scan_en]
}

# Functional ports
# The tester holds them while it shifts, and they keep the same 40% share of the shift period.
set core_in [get_ports {chunk_tvalid chunk_tlast chunk_tdata[*] chunk_tdest[*] creq_ready pulse_tready}]
set core_out [get_ports {chunk_tready creq_valid creq_dest[*] pulse_tvalid pulse_tlast pulse_tdata[*] pulse_tid[*]}]
set_input_delay {*}$core -max 16.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 16.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 16.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 16.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# Crossings between clk and pclk
if {[info exists ::env(CLK_PERIOD)]} {
    set core_period $::env(CLK_PERIOD)
} else {
    set core_period 8.62
}
# No chain mixes the clocks. The functional crossings still pass two-flop synchronizers with the data held stable,
# so each keeps its functional bound of one core clock period (8.62 ns, or the grade's CLK_PERIOD).
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The receiving side samples only after the synchronized handshake, so no hold check applies across the clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
if {[info exists ::env(SCAN_CAPTURE)] && $::env(SCAN_CAPTURE) eq "shift"} {
    # scan_en also reaches the pclk registers. The tester changes it within the shift budget and holds it for the
    # rest of the shift period, so those paths are bounded to one shift period instead of one core period.
    set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
}
