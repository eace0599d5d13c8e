# yorkton_attn in functional mode

# Clocks
set core_period 952
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Test controls
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] yorkton_attn.sdc]

# Reset assertion
# By the interface's reset rules (Resets), rst_n may assert at any time, with
# no relation to clk, and lasts at least 32 clk cycles; fill_ready and res_valid fall at once. Its assertion acts
# through the clears of the reset synchronizers, which need no cycle of their
# own since the reset lasts 32, and through the gates on fill_ready and
# res_valid, which must act within the cycle in which it arrives. So we bound
# it to one core period from the port, with no clock latency, since the port
# has no clock. It reaches nothing else in this mode: each synchronizer's
# bypass cell has no arc from rst_n while test_mode is held at 0, so the
# slices and the top's registers take only the synchronizers' outputs, which
# are timed as register paths inside clk.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# Release of rst_n is synchronized, so it needs no hold.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n does the same for the register side and the gate on reg_ack. The
# bound on that gate also holds reg_ack's 5,000 ps output delay, so it is one
# core period more than that.
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] [expr {5000 + $core_period}]
# Release of reg_rst_n is synchronized, so it needs no hold.
set_false_path -hold -from [get_ports reg_rst_n]

# Scan ports
# The ASAP7 scan flop checks its scan input whatever its enable, so scan_in
# keeps a bound of one core period here. Its value is unused, so it needs no hold.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] $core_period
# No hold on scan_in in functional operation, where nothing uses its value.
set_false_path -hold -from [get_ports scan_in*]
# Each scan_out is driven by a functional register at the end of its chain, so
# we keep that wire within one core period here.
set_max_delay -ignore_clock_latency -to [get_ports scan_out*] $core_period
# No hold on scan_out in functional operation, where nothing captures it.
set_false_path -hold -to [get_ports scan_out*]

# Chain links between slices
# Each slice chain ends in a lockup latch that opens in the low phase, and
# its scan_out reaches only the scan input of the next slice or of a top
# register. Functional operation holds scan_en at 0, so no register selects
# those inputs, and the equivalence check with scan_en at 0 proves the
# routed top equal to the RTL. These paths are false here; the shift mode
# times them at its own period.
set_false_path -through [get_pins u_slice_*/scan_out*]
