# Slice RTL as the mutant draw reads it, with the clock gate's model kept as a cell
read_verilog -sv cells/ICGx1_ASAP7_75t_R.sv
read_verilog -sv -lib sim/fakeram_256x128.sv sim/fakeram_256x64.sv
read_slang --top attn_slice -j 1 --single-unit --compat vcs --ignore-timing --ignore-assertions rtl/common/attn_config.sv rtl/common/clock_gate.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/lane/attn_lane.sv rtl/lane/lane_bf16_round.sv rtl/lane/lane_checksum_product.sv rtl/lane/lane_e4m3_decode.sv rtl/lane/lane_exponential.sv rtl/lane/lane_output_buffer.sv rtl/lane/lane_output_check.sv rtl/lane/lane_reciprocal.sv rtl/lane/lane_running_state.sv rtl/lane/lane_score.sv rtl/lane/lane_score_check.sv rtl/lane/lane_step_queue.sv rtl/lane/lane_update_unit.sv rtl/slice/attn_bank.sv rtl/slice/attn_slice.sv rtl/slice/bank_checksum.sv rtl/slice/bank_write_buffer.sv rtl/slice/sram_256x128.sv rtl/slice/sram_256x64.sv
hierarchy -top attn_slice
proc
setattr -mod -set keep_hierarchy 1 ICGx1_ASAP7_75t_R
flatten attn_slice
opt_clean

# Points where the lane reads the mutated logic, and the state that the proofs
# relate across both copies, as ports named observe_*
cd attn_slice
rename u_lane.take_query observe_take_query
rename u_lane.checksum_load observe_checksum_load
rename u_lane.checksum_query observe_checksum_query
rename u_lane.active_query observe_active_query
rename u_lane.key_last observe_key_last
rename u_lane.u_score_check.check_valid observe_check_valid
rename u_lane.u_score_check.tolerance observe_tolerance
rename u_lane.take_step observe_take_step
rename u_lane.head_pos_valid observe_head_pos_valid
rename u_lane.head_job_first observe_head_job_first
rename u_lane.head_job_last observe_head_job_last
rename u_lane.head_group_last observe_head_group_last
rename u_lane.head_group observe_head_group
rename u_lane.key_valid observe_key_valid
rename u_lane.key_running observe_key_running
rename u_lane.key_beat observe_key_beat
rename u_lane.key_slot observe_key_slot
rename u_lane.query_elements observe_query_elements
rename u_lane.key_elements observe_key_elements
cd ..
expose w:observe_*

copy attn_slice attn_slice_mutant
