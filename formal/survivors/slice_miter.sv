// Clock, environment and the slice pair of every survivor harness
`default_nettype none
module slice_miter (
  input  logic          clk,
  output logic          rst_n,
  output logic          fill_we,
  output logic          fill_qwe,
  output logic          fill_close,
  output logic [1:0]    fill_beat,
  output logic [6:0]    fill_index,
  output logic [255:0]  fill_data,
  output logic [287:0]  lane_data,
  output logic          lane_key_valid,
  output logic          lane_val_valid,
  output logic [1:0]    lane_beat,
  output logic          lane_pos_valid,
  output logic [2:0]    lane_bank,
  output logic [3:0]    lane_entry,
  output logic          lane_job_first,
  output logic          lane_job_last,
  output logic          lane_group_last,
  output logic [2:0]    lane_group,
  output logic [31:0]   tol_score,
  output logic [31:0]   tol_out,
  output logic          res_pull,
  output logic          gold_take_query,
  output logic          gold_checksum_load,
  output logic [31:0]   gold_checksum_query,
  output logic [511:0]  gold_active_query,
  output logic          gold_key_last,
  output logic          gold_check_valid,
  output logic [31:0]   gold_tolerance,
  output logic          gold_take_step,
  output logic          gold_head_pos_valid,
  output logic          gold_head_job_first,
  output logic          gold_head_job_last,
  output logic          gold_head_group_last,
  output logic [2:0]    gold_head_group,
  output logic          gold_key_valid,
  output logic          gold_key_running,
  output logic [1:0]    gold_key_beat,
  output logic [3:0]    gold_key_slot,
  output logic [31:0]   gold_query_elements,
  output logic [31:0]   gold_key_elements,
  output logic          mutant_take_query,
  output logic          mutant_checksum_load,
  output logic [31:0]   mutant_checksum_query,
  output logic [511:0]  mutant_active_query,
  output logic          mutant_key_last,
  output logic          mutant_check_valid,
  output logic [31:0]   mutant_tolerance,
  output logic          mutant_take_step,
  output logic          mutant_head_pos_valid,
  output logic          mutant_head_job_first,
  output logic          mutant_head_job_last,
  output logic          mutant_head_group_last,
  output logic [2:0]    mutant_head_group,
  output logic          mutant_key_valid,
  output logic          mutant_key_running,
  output logic [1:0]    mutant_key_beat,
  output logic [3:0]    mutant_key_slot,
  output logic [31:0]   mutant_query_elements,
  output logic [31:0]   mutant_key_elements
);

  // free choices
  // One anyseq vector feeds every choice, because opt_merge -share_all merges
  // anyseq cells of equal width into one signal.
  (* anyseq *) logic [654:0] choices;

  logic        reset_choice;
  logic        key_choice;
  logic [13:0] marker_choice;
  logic [31:0] tol_score_choice;
  logic [31:0] tol_out_choice;
  logic [287:0] lane_data_choice;
  logic [17:0] free_control_choice;
  logic        fill_we_choice;
  logic        fill_qwe_choice;
  logic        fill_close_choice;
  logic [1:0]  fill_beat_choice;
  logic [6:0]  fill_index_choice;
  logic [255:0] fill_data_choice;
  logic        res_pull_choice;

  assign reset_choice = choices[0];
  assign key_choice = choices[1];
  assign marker_choice = choices[15:2];
  assign tol_score_choice = choices[47:16];
  assign tol_out_choice = choices[79:48];
  assign lane_data_choice = choices[367:80];
  assign free_control_choice = choices[385:368];
  assign fill_we_choice = choices[386];
  assign fill_qwe_choice = choices[387];
  assign fill_close_choice = choices[388];
  assign fill_beat_choice = choices[390:389];
  assign fill_index_choice = choices[397:391];
  assign fill_data_choice = choices[653:398];
  assign res_pull_choice = choices[654];

  slice_env u_env (
    .clk                     (clk),
    .reset_choice            (reset_choice),
    .key_choice              (key_choice),
    .marker_choice           (marker_choice),
    .tol_score_choice        (tol_score_choice),
    .tol_out_choice          (tol_out_choice),
    .lane_data_choice        (lane_data_choice),
    .free_control_choice     (free_control_choice),
    .fill_we_choice          (fill_we_choice),
    .fill_qwe_choice         (fill_qwe_choice),
    .fill_close_choice       (fill_close_choice),
    .fill_beat_choice        (fill_beat_choice),
    .fill_index_choice       (fill_index_choice),
    .fill_data_choice        (fill_data_choice),
    .res_pull_choice         (res_pull_choice),
    .rst_n                   (rst_n),
    .fill_we                 (fill_we),
    .fill_qwe                (fill_qwe),
    .fill_close              (fill_close),
    .fill_beat               (fill_beat),
    .fill_index              (fill_index),
    .fill_data               (fill_data),
    .lane_data               (lane_data),
    .lane_key_valid          (lane_key_valid),
    .lane_val_valid          (lane_val_valid),
    .lane_beat               (lane_beat),
    .lane_pos_valid          (lane_pos_valid),
    .lane_bank               (lane_bank),
    .lane_entry              (lane_entry),
    .lane_job_first          (lane_job_first),
    .lane_job_last           (lane_job_last),
    .lane_group_last         (lane_group_last),
    .lane_group              (lane_group),
    .tol_score               (tol_score),
    .tol_out                 (tol_out),
    .res_pull                (res_pull)
  );

  slice_pair u_pair (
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

endmodule
