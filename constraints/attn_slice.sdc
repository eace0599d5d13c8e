# Margins, SRAM derates and port budgets of attn_slice, shared by both modes

source [file join [file dirname [info script]] common.sdc]

# SRAM derates
# The fakeram macros come with a typical view only, so their delays carry 10%
# either way in place of the 5% that the cells get.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port budgets
# Each group keeps the share of the period below between its pin and the
# first or last register inside the slice, and the top gets the rest for its
# wires and stages. The shares of both levels thus add up to one cycle.

# The bank read port comes from the scheduler, up to about 450 um away
set share_bank_read 0.35

# The lane link comes from the spine stage beside the slice
set share_lane 0.50

# The fill port comes from the fill bus stage beside the slice column
set share_fill 0.50

# The job settings hold still for a job but are timed like the rest
set share_job 0.50

# The reset comes from the top's reset pipeline and fans out inside
set share_reset 0.50

# Bank read data goes to the spine stage beside the slice
set share_bank_data 0.50

# Flags and result words go to the result bus stage, and res_pull comes back
set share_result 0.50

# Scan chains run from slice to slice in shift mode
set share_scan 0.50

source /opt/signoff/sdc.tcl
set slice_edge [at_mean_arrival clk]

# Bank read port
set bank_read_ports [get_ports {rd_key rd_val rd_beat* rd_key_index* rd_val_index* rd_inject}]
set_input_delay {*}$slice_edge -max [expr {round($clk_period * (1 - $share_bank_read))}] $bank_read_ports
set_input_delay {*}$slice_edge -min 0 $bank_read_ports

# Lane link and lane control
set lane_ports [get_ports {lane_*}]
set_input_delay {*}$slice_edge -max [expr {round($clk_period * (1 - $share_lane))}] $lane_ports
set_input_delay {*}$slice_edge -min 0 $lane_ports

# Fill port
set fill_ports [get_ports {fill_*}]
set_input_delay {*}$slice_edge -max [expr {round($clk_period * (1 - $share_fill))}] $fill_ports
set_input_delay {*}$slice_edge -min 0 $fill_ports

# Job settings
set job_ports [get_ports {tol_* inj_*}]
set_input_delay {*}$slice_edge -max [expr {round($clk_period * (1 - $share_job))}] $job_ports
set_input_delay {*}$slice_edge -min 0 $job_ports

# Reset from the top's reset pipeline
set_input_delay {*}$slice_edge -max [expr {round($clk_period * (1 - $share_reset))}] [get_ports rst_n]
set_input_delay {*}$slice_edge -min 0 [get_ports rst_n]

# Bank read data
set_output_delay {*}$slice_edge -max [expr {round($clk_period * (1 - $share_bank_data))}] [get_ports bank_rdata*]
set_output_delay {*}$slice_edge -min 0 [get_ports bank_rdata*]

# Flags and result words
set result_outputs [get_ports {score_flag* out_flag* res_word* out_loaded out_busy}]
set_input_delay {*}$slice_edge -max [expr {round($clk_period * (1 - $share_result))}] [get_ports res_pull]
set_input_delay {*}$slice_edge -min 0 [get_ports res_pull]
set_output_delay {*}$slice_edge -max [expr {round($clk_period * (1 - $share_result))}] $result_outputs
set_output_delay {*}$slice_edge -min 0 $result_outputs
