# Margins, port budgets, crossings and resets of yorkton_attn, shared by both modes

source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set reg_edge [at_mean_arrival reg_clk]

# Fill stream
set fill_inputs [get_ports {fill_valid fill_data*}]
set_input_delay {*}$core_edge -max 430 $fill_inputs
set_input_delay {*}$core_edge -min 0 $fill_inputs
set_output_delay {*}$core_edge -max 430 [get_ports fill_ready]
set_output_delay {*}$core_edge -min 0 [get_ports fill_ready]

# Result stream
set result_outputs [get_ports {res_valid res_data*}]
set_input_delay {*}$core_edge -max 380 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 380 $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
set_input_delay {*}$reg_edge -max 5000 $reg_inputs
set_input_delay {*}$reg_edge -min 0 $reg_inputs
set_output_delay {*}$reg_edge -max 5000 $reg_outputs
set_output_delay {*}$reg_edge -min 0 $reg_outputs

# Clock crossings
# clk and reg_clk are asynchronous in both modes. Register accesses cross by
# a four-phase handshake whose data stays still until it is acknowledged, and
# the interrupt crosses through a synchronizer. We bound every crossing to one
# core period of the mode so that the held data settles long before the far
# side takes it. In shift mode no chain crosses the clocks, and the test
# controls' input delays on the other clock count into this bound, which a
# 952 ps bound could never meet.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $core_period
# Hold has no meaning between asynchronous clocks, and the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# The same bound from the register side to the core side.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $core_period
# Hold has no meaning between asynchronous clocks, and the bound above stays.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
