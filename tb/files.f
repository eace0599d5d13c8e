rtl/common/attn_config.sv
rtl/common/clock_gate.sv
rtl/common/reset_sync.sv
rtl/common/sync_bit.sv
rtl/lane/attn_lane.sv
rtl/lane/lane_bf16_round.sv
rtl/lane/lane_checksum_product.sv
rtl/lane/lane_e4m3_decode.sv
rtl/lane/lane_exponential.sv
rtl/lane/lane_output_buffer.sv
rtl/lane/lane_output_check.sv
rtl/lane/lane_reciprocal.sv
rtl/lane/lane_running_state.sv
rtl/lane/lane_score.sv
rtl/lane/lane_score_check.sv
rtl/lane/lane_step_queue.sv
rtl/lane/lane_update_unit.sv
rtl/slice/attn_bank.sv
rtl/slice/attn_slice.sv
rtl/slice/bank_checksum.sv
rtl/slice/bank_write_buffer.sv
rtl/slice/sram_256x128.sv
rtl/slice/sram_256x64.sv
rtl/top/crossbar.sv
rtl/top/fill_bus_stage.sv
rtl/top/fill_column_stage.sv
rtl/top/fill_path.sv
rtl/top/job_queue.sv
rtl/top/lane_control.sv
rtl/top/reg_block.sv
rtl/top/reg_bus_side.sv
rtl/top/reg_core_side.sv
rtl/top/reset_unit.sv
rtl/top/result_bus_stage.sv
rtl/top/result_collection.sv
rtl/top/scheduler.sv
rtl/top/spine_stage.sv
rtl/top/yorkton_attn.sv
sim/fakeram_256x128.sv
sim/fakeram_256x64.sv
tb/cells/AO22x2_ASAP7_75t_R.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/yorkton_ref_pkg.sv
tb/yorkton_tb.sv
