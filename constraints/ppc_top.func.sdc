# ppc_top, functional mode

# Clocks
# The 116 MHz grade runs at 8.62 ns, and a faster grade gives its period in CLK_PERIOD. The port budgets are
# the neighbours' own delays and stay as they are.
if {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
} else {
    set clk_period 8.62
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Chunk stream and chunk requests
set chunk_in [get_ports {chunk_tvalid chunk_tlast chunk_tdata[*] chunk_tdest[*] creq_ready}]
set chunk_out [get_ports {chunk_tready creq_valid creq_dest[*]}]
set_input_delay {*}$core -max 3.9 $chunk_in
set_input_delay {*}$core -min 0.0 $chunk_in
set_output_delay {*}$core -max 3.9 $chunk_out
set_output_delay {*}$core -min 0.0 $chunk_out

# Pulse stream
set pulse_in [get_ports pulse_tready]
set pulse_out [get_ports {pulse_tvalid pulse_tlast pulse_tdata[*] pulse_tid[*]}]
set_input_delay {*}$core -max 3.45 $pulse_in
set_input_delay {*}$core -min 0.0 $pulse_in
set_output_delay {*}$core -max 3.45 $pulse_out
set_output_delay {*}$core -min 0.0 $pulse_out

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 10.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 10.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# Scan ports
# The chains stay wired through the partitions in this mode, so their ports keep 40% of their clock's period.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core -max 3.45 $scan_core_in
set_input_delay {*}$core -min 0.0 $scan_core_in
set_output_delay {*}$core -max 3.45 $scan_core_out
set_output_delay {*}$core -min 0.0 $scan_core_out
set_input_delay {*}$apb -max 8.0 [get_ports {scan_in[5]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$apb -max 8.0 [get_ports {scan_out[5]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[5]}]
# scan_en is left free here, so the shift paths it selects are timed and hold-repaired with the functional ones.
set_input_delay {*}$core -max 3.45 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
if {[info exists ::env(SCAN_CAPTURE)] && $::env(SCAN_CAPTURE) eq "shift"} {
    # The capture cycle runs on the shift clock, so the shift mode times the enable's change and this mode
    # holds it low. The layout flow leaves SCAN_CAPTURE unset, so that shift paths still get hold repair.
    set_case_analysis 0 [get_ports scan_en]
}

# Resets
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports presetn]
# Both resets are asserted asynchronously and released through synchronizers. Their paths are bounded to one
# core clock period, so an assertion reaches every flop within a cycle.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The release is retimed by the reset synchronizers, so the reset ports have no hold requirement.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# The APB request and acknowledge cross through two-flop synchronizers, and the hold registers stay stable while
# they do. Each crossing is therefore bounded to one core clock period instead of being timed as a synchronous path.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The receiving side samples only after the synchronized handshake, so no hold check applies across the clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
