# attn_slice in functional mode

# Clock
set clk_period 952
create_clock -name clk -period $clk_period [get_ports clk]

# Test controls
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] attn_slice.sdc]

# Scan ports
# The ASAP7 scan flop checks its scan input whatever its enable, so scan_in
# keeps a bound of one period here. Its value is unused, so it needs no hold.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] $clk_period
# No hold on scan_in in functional operation, where nothing uses its value.
set_false_path -hold -from [get_ports scan_in*]
# Each scan_out is driven by a functional register at the end of its chain, so
# we keep that wire within one period here.
set_max_delay -ignore_clock_latency -to [get_ports scan_out*] $clk_period
# No hold on scan_out in functional operation, where nothing captures it.
set_false_path -hold -to [get_ports scan_out*]
