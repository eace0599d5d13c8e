# yorkton_attn in scan shift mode

# Clocks
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

source [file join [file dirname [info script]] yorkton_attn.sdc]

# Core chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 5000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 5000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs

# Register-port chain
set_input_delay {*}$reg_edge -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_edge -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[8]}]

# Scan enable and test mode
# Both reach registers of both clocks, so each takes a delay on each.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max 5000 $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_input_delay {*}$reg_edge -max 5000 -add_delay $test_inputs
set_input_delay {*}$reg_edge -min 0 -add_delay $test_inputs

# Resets in test mode
# test_mode hands rst_n and reg_rst_n through the synchronizers' bypass to
# the registers behind them, so scan controls both as it controls scan_en.
# Each reaches registers of both clocks, so each takes a delay on each, and
# hold is timed. The slice's rst_n budget gives the slice half the period from
# the mean clock arrival; the top takes the same edge and the other half, and
# reg_rst_n gets the register port's half.
set share_reset 0.50
set reset_inputs [get_ports {rst_n reg_rst_n}]
set reset_delay [expr {round($core_period * (1 - $share_reset))}]
set_input_delay {*}$core_edge -max $reset_delay $reset_inputs
set_input_delay {*}$core_edge -min 0 $reset_inputs
set_input_delay {*}$reg_edge -max $reset_delay -add_delay $reset_inputs
set_input_delay {*}$reg_edge -min 0 -add_delay $reset_inputs

# Reset gate on reg_ack
# reg_rst_n also drops reg_ack through one gate. With half the period taken
# on each side of that gate, by the reset's input delay and reg_ack's output
# delay, one shift period leaves it no time, so the test program compares
# reg_ack one cycle after it changes reg_rst_n and the path gets two periods.
# This overrides the bound between the clocks for the same path. Hold stays
# timed.
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_ports reg_ack] [expr {2 * $core_period}]
