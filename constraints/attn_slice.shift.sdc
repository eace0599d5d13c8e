# attn_slice in scan shift mode

# Clock
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

source [file join [file dirname [info script]] attn_slice.sdc]

# Scan ports
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$slice_edge -max [expr {round($clk_period * (1 - $share_scan))}] $scan_inputs
set_input_delay {*}$slice_edge -min 0 $scan_inputs
# Each chain leaves through a lockup latch that opens in the low phase, so
# scan_out changes half a period late, and the top gets the last quarter.
set_output_delay {*}$slice_edge -max [expr {round($clk_period * 0.25)}] [get_ports scan_out*]
set_output_delay {*}$slice_edge -min 0 [get_ports scan_out*]
