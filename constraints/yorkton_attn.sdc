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
# Register accesses cross clk and reg_clk by a four-phase handshake whose data
# stays still until it is acknowledged, and the interrupt crosses through a
# synchronizer. We bound every crossing to one core period of the mode so that
# the held data settles long before the far side takes it. In shift mode the
# test controls' input delays count into this bound, which a 952 ps bound
# could never meet.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $core_period
# Hold has no meaning between unrelated clocks, and the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# The same bound from the register side to the core side.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $core_period
# Hold has no meaning between unrelated clocks, and the bound above stays.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Asynchronous resets
# The reset-assertion requirement, derived once from the interface's reset
# rules (interface, Resets): rst_n may assert at any time, with no relation
# to clk, and lasts at least 32 clk cycles; fill_ready and res_valid fall at
# once. Its assertion acts through the clears of the reset synchronizers,
# which need no cycle of their own since the reset lasts 32, and through the
# gates on fill_ready and res_valid, which must act within the cycle in which
# it arrives. The requirement is therefore one core period from the port,
# with no clock latency, since the port has no clock. It reaches nothing
# else in functional operation: each synchronizer's bypass cell has no arc
# from rst_n while test_mode is held at 0, so the slices and the top's
# registers take only the synchronizers' outputs, which are timed as
# register paths inside clk (and at the slice pins by the slice's rst_n
# budget). In test mode the bypass hands rst_n to every register as a
# scan-controlled input, timed in the shift mode as the slice's rst_n budget
# times it. Each mode's constraints apply their part.
# reg_rst_n does the same for the register side and the gate on reg_ack. The
# bound on that gate also holds reg_ack's 5,000 ps output delay, so it is one
# core period more than that.
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] [expr {5000 + $core_period}]
# Release of reg_rst_n is synchronized, so it needs no hold.
set_false_path -hold -from [get_ports reg_rst_n]
