# yorkton_attn in functional mode with the core clock cut to 600 ps, which flat timing must fail

set core_period 600
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] .. .. constraints yorkton_attn.sdc]
