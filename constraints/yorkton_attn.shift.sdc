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

# Reset in test mode
# test_mode hands rst_n through the synchronizers' bypass to every register,
# so scan controls it as it controls scan_en. The slice's rst_n budget gives
# the slice half the period from the mean clock arrival; the top takes the
# same edge and the other half, with hold timed as at the slice's pin.
set share_reset 0.50
set_input_delay {*}$core_edge -max [expr {round($core_period * (1 - $share_reset))}] [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
