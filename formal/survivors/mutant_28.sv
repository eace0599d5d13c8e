// Survivor 28: the reset of step queue entry 2 written to entry 3
`default_nettype none
module mutant_28 (
  input logic clk
);

  logic          rst_n;
  logic          fill_we;
  logic          fill_qwe;
  logic          fill_close;
  logic [1:0]    fill_beat;
  logic [6:0]    fill_index;
  logic [255:0]  fill_data;
  logic [287:0]  lane_data;
  logic          lane_key_valid;
  logic          lane_val_valid;
  logic [1:0]    lane_beat;
  logic          lane_pos_valid;
  logic [2:0]    lane_bank;
  logic [3:0]    lane_entry;
  logic          lane_job_first;
  logic          lane_job_last;
  logic          lane_group_last;
  logic [2:0]    lane_group;
  logic [31:0]   tol_score;
  logic [31:0]   tol_out;
  logic          res_pull;
  logic          gold_take_query;
  logic          gold_checksum_load;
  logic [31:0]   gold_checksum_query;
  logic [511:0]  gold_active_query;
  logic          gold_key_last;
  logic          gold_check_valid;
  logic [31:0]   gold_tolerance;
  logic          gold_take_step;
  logic          gold_head_pos_valid;
  logic          gold_head_job_first;
  logic          gold_head_job_last;
  logic          gold_head_group_last;
  logic [2:0]    gold_head_group;
  logic          gold_key_valid;
  logic          gold_key_running;
  logic [1:0]    gold_key_beat;
  logic [3:0]    gold_key_slot;
  logic [31:0]   gold_query_elements;
  logic [31:0]   gold_key_elements;
  logic          mutant_take_query;
  logic          mutant_checksum_load;
  logic [31:0]   mutant_checksum_query;
  logic [511:0]  mutant_active_query;
  logic          mutant_key_last;
  logic          mutant_check_valid;
  logic [31:0]   mutant_tolerance;
  logic          mutant_take_step;
  logic          mutant_head_pos_valid;
  logic          mutant_head_job_first;
  logic          mutant_head_job_last;
  logic          mutant_head_group_last;
  logic [2:0]    mutant_head_group;
  logic          mutant_key_valid;
  logic          mutant_key_running;
  logic [1:0]    mutant_key_beat;
  logic [3:0]    mutant_key_slot;
  logic [31:0]   mutant_query_elements;
  logic [31:0]   mutant_key_elements;

  slice_miter u_miter (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .fill_we                   (fill_we),
    .fill_qwe                  (fill_qwe),
    .fill_close                (fill_close),
    .fill_beat                 (fill_beat),
    .fill_index                (fill_index),
    .fill_data                 (fill_data),
    .lane_data                 (lane_data),
    .lane_key_valid            (lane_key_valid),
    .lane_val_valid            (lane_val_valid),
    .lane_beat                 (lane_beat),
    .lane_pos_valid            (lane_pos_valid),
    .lane_bank                 (lane_bank),
    .lane_entry                (lane_entry),
    .lane_job_first            (lane_job_first),
    .lane_job_last             (lane_job_last),
    .lane_group_last           (lane_group_last),
    .lane_group                (lane_group),
    .tol_score                 (tol_score),
    .tol_out                   (tol_out),
    .res_pull                  (res_pull),
    .gold_take_query           (gold_take_query),
    .gold_checksum_load        (gold_checksum_load),
    .gold_checksum_query       (gold_checksum_query),
    .gold_active_query         (gold_active_query),
    .gold_key_last             (gold_key_last),
    .gold_check_valid          (gold_check_valid),
    .gold_tolerance            (gold_tolerance),
    .gold_take_step            (gold_take_step),
    .gold_head_pos_valid       (gold_head_pos_valid),
    .gold_head_job_first       (gold_head_job_first),
    .gold_head_job_last        (gold_head_job_last),
    .gold_head_group_last      (gold_head_group_last),
    .gold_head_group           (gold_head_group),
    .gold_key_valid            (gold_key_valid),
    .gold_key_running          (gold_key_running),
    .gold_key_beat             (gold_key_beat),
    .gold_key_slot             (gold_key_slot),
    .gold_query_elements       (gold_query_elements),
    .gold_key_elements         (gold_key_elements),
    .mutant_take_query         (mutant_take_query),
    .mutant_checksum_load      (mutant_checksum_load),
    .mutant_checksum_query     (mutant_checksum_query),
    .mutant_active_query       (mutant_active_query),
    .mutant_key_last           (mutant_key_last),
    .mutant_check_valid        (mutant_check_valid),
    .mutant_tolerance          (mutant_tolerance),
    .mutant_take_step          (mutant_take_step),
    .mutant_head_pos_valid     (mutant_head_pos_valid),
    .mutant_head_job_first     (mutant_head_job_first),
    .mutant_head_job_last      (mutant_head_job_last),
    .mutant_head_group_last    (mutant_head_group_last),
    .mutant_head_group         (mutant_head_group),
    .mutant_key_valid          (mutant_key_valid),
    .mutant_key_running        (mutant_key_running),
    .mutant_key_beat           (mutant_key_beat),
    .mutant_key_slot           (mutant_key_slot),
    .mutant_query_elements     (mutant_query_elements),
    .mutant_key_elements       (mutant_key_elements)
  );

  // the queue head wherever the value side takes it
  always @(posedge clk) begin
    assert (gold_take_step == mutant_take_step);
    if (gold_take_step) begin
      assert ({gold_head_pos_valid, gold_head_job_first, gold_head_job_last, gold_head_group_last, gold_head_group}
              == {mutant_head_pos_valid, mutant_head_job_first, mutant_head_job_last, mutant_head_group_last,
                  mutant_head_group});
    end
  end

  // the value side taking a job's first step, so that the proof is not vacuous
  always @(posedge clk) begin
    cover (gold_take_step && gold_head_job_first);
  end

endmodule
