// Slice partition: one lane and its bank behind a registered fill port
module attn_slice #(
  parameter int LANE_WIDTH = attn_config::LANE_WIDTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         fill_we,
  input  logic         fill_qwe,
  input  logic         fill_close,
  input  logic [1:0]   fill_beat,
  input  logic [6:0]   fill_index,
  input  logic [255:0] fill_data,
  input  logic         rd_key,
  input  logic         rd_val,
  input  logic [1:0]   rd_beat,
  input  logic [6:0]   rd_key_index,
  input  logic [6:0]   rd_val_index,
  input  logic         rd_inject,
  input  logic [1:0]   inj_field,
  input  logic [6:0]   inj_bit,
  output logic [287:0] bank_rdata,
  input  logic [287:0] lane_data,
  input  logic         lane_key_valid,
  input  logic         lane_val_valid,
  input  logic [1:0]   lane_beat,
  input  logic         lane_pos_valid,
  input  logic [2:0]   lane_bank,
  input  logic [3:0]   lane_entry,
  input  logic         lane_job_first,
  input  logic         lane_job_last,
  input  logic         lane_group_last,
  input  logic [2:0]   lane_group,
  input  logic [31:0]  tol_score,
  input  logic [31:0]  tol_out,
  output logic         score_flag,
  output logic [2:0]   score_flag_bank,
  output logic [2:0]   score_flag_group,
  output logic         out_flag,
  output logic [2:0]   out_flag_group,
  input  logic         res_pull,
  output logic         res_word_valid,
  output logic [31:0]  res_word,
  output logic         out_loaded,
  output logic         out_busy
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Fill port register
  logic         fill_we_q;
  logic         fill_qwe_q;
  logic         fill_close_q;
  logic         fill_clk;
  logic [1:0]   fill_beat_q;
  logic [6:0]   fill_index_q;
  logic [255:0] fill_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_we_q <= 1'b0;
      fill_qwe_q <= 1'b0;
      fill_close_q <= 1'b0;
    end else begin
      fill_we_q <= fill_we;
      fill_qwe_q <= fill_qwe;
      fill_close_q <= fill_close;
    end
  end

  clock_gate u_fill_gate (
    .clk      (clk),
    .enable   (fill_we || fill_qwe || fill_close),
    .scan_en  (scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_beat_q <= fill_beat;
    fill_index_q <= fill_index;
    fill_data_q <= fill_data;
  end

  // Bank
  attn_bank u_bank (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .fill_we     (fill_we_q),
    .fill_close  (fill_close_q),
    .fill_beat   (fill_beat_q),
    .fill_index  (fill_index_q),
    .fill_data   (fill_data_q),
    .rd_key      (rd_key),
    .rd_val      (rd_val),
    .rd_beat     (rd_beat),
    .rd_key_index(rd_key_index),
    .rd_val_index(rd_val_index),
    .rd_inject   (rd_inject),
    .inj_field   (inj_field),
    .inj_bit     (inj_bit),
    .bank_rdata  (bank_rdata)
  );

  // Lane
  attn_lane #(
    .LANE_WIDTH(LANE_WIDTH)
  ) u_lane (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .q_we            (fill_qwe_q),
    .q_half          (fill_beat_q[0]),
    .q_data          (fill_data_q),
    .lane_data       (lane_data),
    .lane_key_valid  (lane_key_valid),
    .lane_val_valid  (lane_val_valid),
    .lane_beat       (lane_beat),
    .lane_pos_valid  (lane_pos_valid),
    .lane_bank       (lane_bank),
    .lane_entry      (lane_entry),
    .lane_job_first  (lane_job_first),
    .lane_job_last   (lane_job_last),
    .lane_group_last (lane_group_last),
    .lane_group      (lane_group),
    .tol_score       (tol_score),
    .tol_out         (tol_out),
    .score_flag      (score_flag),
    .score_flag_bank (score_flag_bank),
    .score_flag_group(score_flag_group),
    .out_flag        (out_flag),
    .out_flag_group  (out_flag_group),
    .res_pull        (res_pull),
    .res_word_valid  (res_word_valid),
    .res_word        (res_word),
    .out_loaded      (out_loaded),
    .out_busy        (out_busy)
  );

endmodule
