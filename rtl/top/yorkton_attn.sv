// Yorkton-ATTN top: the spine logic between eight attention slices. The fill
// path at the west end frames the fill stream onto the fill bus, the scheduler
// at the centre issues bank reads and lane control, the crossbar rotates the
// links between banks and lanes, and result collection at the east end turns
// the lanes' output words into the result stream.
module yorkton_attn (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int LANE_WIDTH = attn_config::LANE_WIDTH;

  // Resets
  logic       core_rst_n;
  logic [7:0] slice_rst_n;
  logic       reg_side_rst_n;
  logic       core_rst_in_reg_n;
  logic       reg_rst_in_core_n;

  reset_unit u_reset (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (rst_n),
    .reg_rst_n        (reg_rst_n),
    .test_mode        (test_mode),
    .core_rst_n       (core_rst_n),
    .slice_rst_n      (slice_rst_n),
    .reg_side_rst_n   (reg_side_rst_n),
    .core_rst_in_reg_n(core_rst_in_reg_n),
    .reg_rst_in_core_n(reg_rst_in_core_n)
  );

  // Register block
  logic            job_push;
  logic [10:0]     push_len;
  logic [31:0]     push_tol_score;
  logic [31:0]     push_tol_out;
  logic            push_inj_arm;
  logic [1:0]      push_inj_field;
  logic [1:0]      push_inj_beat;
  logic [6:0]      push_inj_bit;
  logic [9:0]      push_inj_pos;
  logic [2:0]      queue_count;
  logic            nan_seen;
  logic            job_done;
  logic [7:0]      score_flag;
  logic [7:0][2:0] score_flag_bank;
  logic [7:0][2:0] score_flag_group;
  logic [7:0]      out_flag;
  logic [7:0][2:0] out_flag_group;

  reg_block #(
    .LANE_WIDTH(LANE_WIDTH)
  ) u_regs (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .scan_en          (scan_en),
    .core_rst_n       (core_rst_n),
    .reg_side_rst_n   (reg_side_rst_n),
    .core_rst_in_reg_n(core_rst_in_reg_n),
    .reg_rst_in_core_n(reg_rst_in_core_n),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_irq          (reg_irq),
    .job_push         (job_push),
    .job_len          (push_len),
    .job_tol_score    (push_tol_score),
    .job_tol_out      (push_tol_out),
    .job_inj_arm      (push_inj_arm),
    .job_inj_field    (push_inj_field),
    .job_inj_beat     (push_inj_beat),
    .job_inj_bit      (push_inj_bit),
    .job_inj_pos      (push_inj_pos),
    .queue_count      (queue_count),
    .busy             (queue_count != 3'd0),
    .nan_seen         (nan_seen),
    .job_done         (job_done),
    .score_flag       (score_flag),
    .score_flag_bank  (score_flag_bank),
    .score_flag_group (score_flag_group),
    .out_flag         (out_flag),
    .out_flag_group   (out_flag_group)
  );

  // Job queue
  logic        fill_advance;
  logic        fill_pending;
  logic        fill_pending_after;
  logic [12:0] fill_beats;
  logic        frame_advance;
  logic [10:0] frame_len;
  logic        compute_advance;
  logic [10:0] compute_len;
  logic [31:0] compute_tol_score;
  logic [31:0] compute_tol_out;
  logic        compute_inj_arm;
  logic [1:0]  compute_inj_field;
  logic [1:0]  compute_inj_beat;
  logic [6:0]  compute_inj_bit;
  logic [9:0]  compute_inj_pos;

  job_queue u_queue (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .push              (job_push),
    .push_len          (push_len),
    .push_tol_score    (push_tol_score),
    .push_tol_out      (push_tol_out),
    .push_inj_arm      (push_inj_arm),
    .push_inj_field    (push_inj_field),
    .push_inj_beat     (push_inj_beat),
    .push_inj_bit      (push_inj_bit),
    .push_inj_pos      (push_inj_pos),
    .fill_advance      (fill_advance),
    .fill_pending      (fill_pending),
    .fill_pending_after(fill_pending_after),
    .fill_beats        (fill_beats),
    .frame_advance     (frame_advance),
    .frame_len         (frame_len),
    .compute_advance   (compute_advance),
    .compute_len       (compute_len),
    .compute_tol_score (compute_tol_score),
    .compute_tol_out   (compute_tol_out),
    .compute_inj_arm   (compute_inj_arm),
    .compute_inj_field (compute_inj_field),
    .compute_inj_beat  (compute_inj_beat),
    .compute_inj_bit   (compute_inj_bit),
    .compute_inj_pos   (compute_inj_pos),
    .done_advance      (job_done),
    .queue_count       (queue_count)
  );

  // Fill path and fill bus
  logic         fill_ready_q;
  logic [7:0]   west_we;
  logic [7:0]   west_qwe;
  logic         west_close;
  logic [1:0]   west_beat;
  logic [6:0]   west_index;
  logic [255:0] west_data;
  logic         west_group_done;
  logic [3:0]   west_compute_group;
  logic         west_query_taken;
  logic [7:0]   fill_we;
  logic [7:0]   fill_qwe;
  logic         fill_close;
  logic [1:0]   fill_beat;
  logic [6:0]   fill_index;
  logic [255:0] fill_bus_data;
  logic         group_done;
  logic [3:0]   compute_group;
  logic         query_taken;

  fill_path u_fill (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready_q),
    .fill_data        (fill_data),
    .job_pending      (fill_pending),
    .job_pending_after(fill_pending_after),
    .job_beats        (fill_beats),
    .job_advance      (fill_advance),
    .frame_len        (frame_len),
    .frame_advance    (frame_advance),
    .compute_group    (west_compute_group),
    .query_taken      (west_query_taken),
    .bus_we           (west_we),
    .bus_qwe          (west_qwe),
    .bus_close        (west_close),
    .bus_beat         (west_beat),
    .bus_index        (west_index),
    .bus_data         (west_data),
    .bus_group_done   (west_group_done),
    .nan_seen         (nan_seen)
  );

  // The stream handshake must drop as soon as the reset arrives
  assign fill_ready = fill_ready_q && rst_n;

  fill_bus_stage u_fill_stage (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .west_we           (west_we),
    .west_qwe          (west_qwe),
    .west_close        (west_close),
    .west_beat         (west_beat),
    .west_index        (west_index),
    .west_data         (west_data),
    .west_group_done   (west_group_done),
    .fill_we           (fill_we),
    .fill_qwe          (fill_qwe),
    .fill_close        (fill_close),
    .fill_beat         (fill_beat),
    .fill_index        (fill_index),
    .fill_data         (fill_bus_data),
    .group_done        (group_done),
    .compute_group     (compute_group),
    .query_taken       (query_taken),
    .west_compute_group(west_compute_group),
    .west_query_taken  (west_query_taken)
  );

  // Column stages of the fill bus
  // The west pair of columns holds slices 0, 1, 6 and 7, the east pair slices
  // 2, 3, 4 and 5. A second register beside each pair keeps the 800 um run from
  // the fill path to the far columns within one cycle per stage.
  logic [7:0]        slice_fill_we;
  logic [7:0]        slice_fill_qwe;
  logic [7:0]        slice_fill_close;
  logic [7:0][1:0]   slice_fill_beat;
  logic [7:0][6:0]   slice_fill_index;
  logic [7:0][255:0] slice_fill_data;
  logic [3:0]        west_column_we;
  logic [3:0]        west_column_qwe;
  logic              west_column_close;
  logic [1:0]        west_column_beat;
  logic [6:0]        west_column_index;
  logic [255:0]      west_column_data;
  logic [3:0]        east_column_we;
  logic [3:0]        east_column_qwe;
  logic              east_column_close;
  logic [1:0]        east_column_beat;
  logic [6:0]        east_column_index;
  logic [255:0]      east_column_data;

  fill_column_stage u_fill_west_columns (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .spine_we   ({fill_we[7], fill_we[6], fill_we[1], fill_we[0]}),
    .spine_qwe  ({fill_qwe[7], fill_qwe[6], fill_qwe[1], fill_qwe[0]}),
    .spine_close(fill_close),
    .spine_beat (fill_beat),
    .spine_index(fill_index),
    .spine_data (fill_bus_data),
    .fill_we    (west_column_we),
    .fill_qwe   (west_column_qwe),
    .fill_close (west_column_close),
    .fill_beat  (west_column_beat),
    .fill_index (west_column_index),
    .fill_data  (west_column_data)
  );

  fill_column_stage u_fill_east_columns (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .spine_we   ({fill_we[5], fill_we[4], fill_we[3], fill_we[2]}),
    .spine_qwe  ({fill_qwe[5], fill_qwe[4], fill_qwe[3], fill_qwe[2]}),
    .spine_close(fill_close),
    .spine_beat (fill_beat),
    .spine_index(fill_index),
    .spine_data (fill_bus_data),
    .fill_we    (east_column_we),
    .fill_qwe   (east_column_qwe),
    .fill_close (east_column_close),
    .fill_beat  (east_column_beat),
    .fill_index (east_column_index),
    .fill_data  (east_column_data)
  );

  assign slice_fill_we  = {west_column_we[3:2], east_column_we, west_column_we[1:0]};
  assign slice_fill_qwe = {west_column_qwe[3:2], east_column_qwe, west_column_qwe[1:0]};

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      if (slice == 0 || slice == 1 || slice == 6 || slice == 7) begin
        slice_fill_close[slice] = west_column_close;
        slice_fill_beat[slice]  = west_column_beat;
        slice_fill_index[slice] = west_column_index;
        slice_fill_data[slice]  = west_column_data;
      end else begin
        slice_fill_close[slice] = east_column_close;
        slice_fill_beat[slice]  = east_column_beat;
        slice_fill_index[slice] = east_column_index;
        slice_fill_data[slice]  = east_column_data;
      end
    end
  end

  // Scheduler
  logic [7:0]       out_busy;
  logic [7:0]       rd_key;
  logic [7:0]       rd_val;
  logic [7:0][1:0]  rd_beat;
  logic [7:0][6:0]  rd_key_index;
  logic [7:0][6:0]  rd_val_index;
  logic [7:0]       rd_inject;
  logic [1:0]       inj_field;
  logic [6:0]       inj_bit;
  logic [31:0]      tol_score;
  logic [31:0]      tol_out;
  logic             ctl_key_valid;
  logic             ctl_val_valid;
  logic [1:0]       ctl_beat;
  logic [2:0]       ctl_key_rotation;
  logic [2:0]       ctl_val_rotation;
  logic [3:0]       ctl_entry;
  logic             ctl_job_first;
  logic             ctl_job_last;
  logic             ctl_group_last;
  logic [2:0]       ctl_group;
  logic             ctl_row_full;
  logic             ctl_row_partial;
  logic [2:0]       ctl_len_low;

  scheduler #(
    .LANE_WIDTH(LANE_WIDTH)
  ) u_scheduler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .group_done      (group_done),
    .compute_group   (compute_group),
    .query_taken     (query_taken),
    .compute_advance (compute_advance),
    .job_len         (compute_len),
    .job_tol_score   (compute_tol_score),
    .job_tol_out     (compute_tol_out),
    .job_inj_arm     (compute_inj_arm),
    .job_inj_field   (compute_inj_field),
    .job_inj_beat    (compute_inj_beat),
    .job_inj_bit     (compute_inj_bit),
    .job_inj_pos     (compute_inj_pos),
    .out_busy        (out_busy),
    .rd_key          (rd_key),
    .rd_val          (rd_val),
    .rd_beat         (rd_beat),
    .rd_key_index    (rd_key_index),
    .rd_val_index    (rd_val_index),
    .rd_inject       (rd_inject),
    .inj_field       (inj_field),
    .inj_bit         (inj_bit),
    .tol_score       (tol_score),
    .tol_out         (tol_out),
    .ctl_key_valid   (ctl_key_valid),
    .ctl_val_valid   (ctl_val_valid),
    .ctl_beat        (ctl_beat),
    .ctl_key_rotation(ctl_key_rotation),
    .ctl_val_rotation(ctl_val_rotation),
    .ctl_entry       (ctl_entry),
    .ctl_job_first   (ctl_job_first),
    .ctl_job_last    (ctl_job_last),
    .ctl_group_last  (ctl_group_last),
    .ctl_group       (ctl_group),
    .ctl_row_full    (ctl_row_full),
    .ctl_row_partial (ctl_row_partial),
    .ctl_len_low     (ctl_len_low)
  );

  // Lane control pipeline
  logic [7:0][2:0] key_select;
  logic [7:0][2:0] value_select;
  logic [7:0]      control_key_valid;
  logic [7:0]      control_val_valid;
  logic [7:0][1:0] control_beat;
  logic [7:0]      control_pos_valid;
  logic [7:0][2:0] control_bank;
  logic [7:0][3:0] control_entry;
  logic [7:0]      control_job_first;
  logic [7:0]      control_job_last;
  logic [7:0]      control_group_last;
  logic [7:0][2:0] control_group;

  lane_control u_lane_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ctl_key_valid   (ctl_key_valid),
    .ctl_val_valid   (ctl_val_valid),
    .ctl_beat        (ctl_beat),
    .ctl_key_rotation(ctl_key_rotation),
    .ctl_val_rotation(ctl_val_rotation),
    .ctl_entry       (ctl_entry),
    .ctl_job_first   (ctl_job_first),
    .ctl_job_last    (ctl_job_last),
    .ctl_group_last  (ctl_group_last),
    .ctl_group       (ctl_group),
    .ctl_row_full    (ctl_row_full),
    .ctl_row_partial (ctl_row_partial),
    .ctl_len_low     (ctl_len_low),
    .key_select      (key_select),
    .value_select    (value_select),
    .lane_key_valid  (control_key_valid),
    .lane_val_valid  (control_val_valid),
    .lane_beat       (control_beat),
    .lane_pos_valid  (control_pos_valid),
    .lane_bank       (control_bank),
    .lane_entry      (control_entry),
    .lane_job_first  (control_job_first),
    .lane_job_last   (control_job_last),
    .lane_group_last (control_group_last),
    .lane_group      (control_group)
  );

  // Links: spine (edge 4), crossbar (edges 5 and 6), spine (edge 7)
  logic [7:0][287:0] bank_rdata;
  logic [7:0][287:0] spine_bank_data;
  logic [7:0][287:0] crossbar_data;
  logic [7:0][287:0] lane_data;
  logic [7:0]        lane_key_valid;
  logic [7:0]        lane_val_valid;
  logic [7:0][1:0]   lane_beat;
  logic [7:0]        lane_pos_valid;
  logic [7:0][2:0]   lane_bank;
  logic [7:0][3:0]   lane_entry;
  logic [7:0]        lane_job_first;
  logic [7:0]        lane_job_last;
  logic [7:0]        lane_group_last;
  logic [7:0][2:0]   lane_group;

  for (genvar slice = 0; slice < 8; slice++) begin : g_spine
    spine_stage u_spine (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .bank_rdata     (bank_rdata[slice]),
      .bank_data      (spine_bank_data[slice]),
      .crossbar_data  (crossbar_data[slice]),
      .key_valid      (control_key_valid[slice]),
      .val_valid      (control_val_valid[slice]),
      .beat           (control_beat[slice]),
      .pos_valid      (control_pos_valid[slice]),
      .bank           (control_bank[slice]),
      .entry          (control_entry[slice]),
      .job_first      (control_job_first[slice]),
      .job_last       (control_job_last[slice]),
      .group_last     (control_group_last[slice]),
      .group          (control_group[slice]),
      .lane_data      (lane_data[slice]),
      .lane_key_valid (lane_key_valid[slice]),
      .lane_val_valid (lane_val_valid[slice]),
      .lane_beat      (lane_beat[slice]),
      .lane_pos_valid (lane_pos_valid[slice]),
      .lane_bank      (lane_bank[slice]),
      .lane_entry     (lane_entry[slice]),
      .lane_job_first (lane_job_first[slice]),
      .lane_job_last  (lane_job_last[slice]),
      .lane_group_last(lane_group_last[slice]),
      .lane_group     (lane_group[slice])
    );
  end

  crossbar u_crossbar (
    .clk         (clk),
    .bank_data   (spine_bank_data),
    .key_select  (key_select),
    .value_select(value_select),
    .lane_data   (crossbar_data)
  );

  // Result path
  logic              east_pull;
  logic              res_pull;
  logic [7:0]        res_word_valid;
  logic [7:0][31:0]  res_word;
  logic [7:0]        out_loaded;
  logic              east_word_valid;
  logic [7:0][31:0]  east_word;
  logic              east_loaded;
  logic              res_valid_q;

  result_bus_stage u_result_stage (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .east_pull      (east_pull),
    .res_pull       (res_pull),
    .res_word_valid (res_word_valid),
    .res_word       (res_word),
    .out_loaded     (out_loaded),
    .east_word_valid(east_word_valid),
    .east_word      (east_word),
    .east_loaded    (east_loaded)
  );

  result_collection u_collect (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .pull      (east_pull),
    .word_valid(east_word_valid),
    .word      (east_word),
    .loaded    (east_loaded),
    .res_valid (res_valid_q),
    .res_ready (res_ready),
    .res_data  (res_data),
    .job_done  (job_done)
  );

  assign res_valid = res_valid_q && rst_n;

  // Slices, with core scan chain i running through chain i of every slice
  logic [7:0][7:0] slice_scan_out;

  attn_slice u_slice_0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:0]),
    .scan_out        (slice_scan_out[0]),
    .fill_we         (slice_fill_we[0]),
    .fill_qwe        (slice_fill_qwe[0]),
    .fill_close      (slice_fill_close[0]),
    .fill_beat       (slice_fill_beat[0]),
    .fill_index      (slice_fill_index[0]),
    .fill_data       (slice_fill_data[0]),
    .rd_key          (rd_key[0]),
    .rd_val          (rd_val[0]),
    .rd_beat         (rd_beat[0]),
    .rd_key_index    (rd_key_index[0]),
    .rd_val_index    (rd_val_index[0]),
    .rd_inject       (rd_inject[0]),
    .inj_field       (inj_field),
    .inj_bit         (inj_bit),
    .bank_rdata      (bank_rdata[0]),
    .lane_data       (lane_data[0]),
    .lane_key_valid  (lane_key_valid[0]),
    .lane_val_valid  (lane_val_valid[0]),
    .lane_beat       (lane_beat[0]),
    .lane_pos_valid  (lane_pos_valid[0]),
    .lane_bank       (lane_bank[0]),
    .lane_entry      (lane_entry[0]),
    .lane_job_first  (lane_job_first[0]),
    .lane_job_last   (lane_job_last[0]),
    .lane_group_last (lane_group_last[0]),
    .lane_group      (lane_group[0]),
    .tol_score       (tol_score),
    .tol_out         (tol_out),
    .score_flag      (score_flag[0]),
    .score_flag_bank (score_flag_bank[0]),
    .score_flag_group(score_flag_group[0]),
    .out_flag        (out_flag[0]),
    .out_flag_group  (out_flag_group[0]),
    .res_pull        (res_pull),
    .res_word_valid  (res_word_valid[0]),
    .res_word        (res_word[0]),
    .out_loaded      (out_loaded[0]),
    .out_busy        (out_busy[0])
  );

  attn_slice u_slice_1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (slice_scan_out[0]),
    .scan_out        (slice_scan_out[1]),
    .fill_we         (slice_fill_we[1]),
    .fill_qwe        (slice_fill_qwe[1]),
    .fill_close      (slice_fill_close[1]),
    .fill_beat       (slice_fill_beat[1]),
    .fill_index      (slice_fill_index[1]),
    .fill_data       (slice_fill_data[1]),
    .rd_key          (rd_key[1]),
    .rd_val          (rd_val[1]),
    .rd_beat         (rd_beat[1]),
    .rd_key_index    (rd_key_index[1]),
    .rd_val_index    (rd_val_index[1]),
    .rd_inject       (rd_inject[1]),
    .inj_field       (inj_field),
    .inj_bit         (inj_bit),
    .bank_rdata      (bank_rdata[1]),
    .lane_data       (lane_data[1]),
    .lane_key_valid  (lane_key_valid[1]),
    .lane_val_valid  (lane_val_valid[1]),
    .lane_beat       (lane_beat[1]),
    .lane_pos_valid  (lane_pos_valid[1]),
    .lane_bank       (lane_bank[1]),
    .lane_entry      (lane_entry[1]),
    .lane_job_first  (lane_job_first[1]),
    .lane_job_last   (lane_job_last[1]),
    .lane_group_last (lane_group_last[1]),
    .lane_group      (lane_group[1]),
    .tol_score       (tol_score),
    .tol_out         (tol_out),
    .score_flag      (score_flag[1]),
    .score_flag_bank (score_flag_bank[1]),
    .score_flag_group(score_flag_group[1]),
    .out_flag        (out_flag[1]),
    .out_flag_group  (out_flag_group[1]),
    .res_pull        (res_pull),
    .res_word_valid  (res_word_valid[1]),
    .res_word        (res_word[1]),
    .out_loaded      (out_loaded[1]),
    .out_busy        (out_busy[1])
  );

  attn_slice u_slice_2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (slice_scan_out[1]),
    .scan_out        (slice_scan_out[2]),
    .fill_we         (slice_fill_we[2]),
    .fill_qwe        (slice_fill_qwe[2]),
    .fill_close      (slice_fill_close[2]),
    .fill_beat       (slice_fill_beat[2]),
    .fill_index      (slice_fill_index[2]),
    .fill_data       (slice_fill_data[2]),
    .rd_key          (rd_key[2]),
    .rd_val          (rd_val[2]),
    .rd_beat         (rd_beat[2]),
    .rd_key_index    (rd_key_index[2]),
    .rd_val_index    (rd_val_index[2]),
    .rd_inject       (rd_inject[2]),
    .inj_field       (inj_field),
    .inj_bit         (inj_bit),
    .bank_rdata      (bank_rdata[2]),
    .lane_data       (lane_data[2]),
    .lane_key_valid  (lane_key_valid[2]),
    .lane_val_valid  (lane_val_valid[2]),
    .lane_beat       (lane_beat[2]),
    .lane_pos_valid  (lane_pos_valid[2]),
    .lane_bank       (lane_bank[2]),
    .lane_entry      (lane_entry[2]),
    .lane_job_first  (lane_job_first[2]),
    .lane_job_last   (lane_job_last[2]),
    .lane_group_last (lane_group_last[2]),
    .lane_group      (lane_group[2]),
    .tol_score       (tol_score),
    .tol_out         (tol_out),
    .score_flag      (score_flag[2]),
    .score_flag_bank (score_flag_bank[2]),
    .score_flag_group(score_flag_group[2]),
    .out_flag        (out_flag[2]),
    .out_flag_group  (out_flag_group[2]),
    .res_pull        (res_pull),
    .res_word_valid  (res_word_valid[2]),
    .res_word        (res_word[2]),
    .out_loaded      (out_loaded[2]),
    .out_busy        (out_busy[2])
  );

  attn_slice u_slice_3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (slice_scan_out[2]),
    .scan_out        (slice_scan_out[3]),
    .fill_we         (slice_fill_we[3]),
    .fill_qwe        (slice_fill_qwe[3]),
    .fill_close      (slice_fill_close[3]),
    .fill_beat       (slice_fill_beat[3]),
    .fill_index      (slice_fill_index[3]),
    .fill_data       (slice_fill_data[3]),
    .rd_key          (rd_key[3]),
    .rd_val          (rd_val[3]),
    .rd_beat         (rd_beat[3]),
    .rd_key_index    (rd_key_index[3]),
    .rd_val_index    (rd_val_index[3]),
    .rd_inject       (rd_inject[3]),
    .inj_field       (inj_field),
    .inj_bit         (inj_bit),
    .bank_rdata      (bank_rdata[3]),
    .lane_data       (lane_data[3]),
    .lane_key_valid  (lane_key_valid[3]),
    .lane_val_valid  (lane_val_valid[3]),
    .lane_beat       (lane_beat[3]),
    .lane_pos_valid  (lane_pos_valid[3]),
    .lane_bank       (lane_bank[3]),
    .lane_entry      (lane_entry[3]),
    .lane_job_first  (lane_job_first[3]),
    .lane_job_last   (lane_job_last[3]),
    .lane_group_last (lane_group_last[3]),
    .lane_group      (lane_group[3]),
    .tol_score       (tol_score),
    .tol_out         (tol_out),
    .score_flag      (score_flag[3]),
    .score_flag_bank (score_flag_bank[3]),
    .score_flag_group(score_flag_group[3]),
    .out_flag        (out_flag[3]),
    .out_flag_group  (out_flag_group[3]),
    .res_pull        (res_pull),
    .res_word_valid  (res_word_valid[3]),
    .res_word        (res_word[3]),
    .out_loaded      (out_loaded[3]),
    .out_busy        (out_busy[3])
  );

  attn_slice u_slice_4 (
    .clk             (clk),
    .rst_n           (slice_rst_n[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (slice_scan_out[3]),
    .scan_out        (slice_scan_out[4]),
    .fill_we         (slice_fill_we[4]),
    .fill_qwe        (slice_fill_qwe[4]),
    .fill_close      (slice_fill_close[4]),
    .fill_beat       (slice_fill_beat[4]),
    .fill_index      (slice_fill_index[4]),
    .fill_data       (slice_fill_data[4]),
    .rd_key          (rd_key[4]),
    .rd_val          (rd_val[4]),
    .rd_beat         (rd_beat[4]),
    .rd_key_index    (rd_key_index[4]),
    .rd_val_index    (rd_val_index[4]),
    .rd_inject       (rd_inject[4]),
    .inj_field       (inj_field),
    .inj_bit         (inj_bit),
    .bank_rdata      (bank_rdata[4]),
    .lane_data       (lane_data[4]),
    .lane_key_valid  (lane_key_valid[4]),
    .lane_val_valid  (lane_val_valid[4]),
    .lane_beat       (lane_beat[4]),
    .lane_pos_valid  (lane_pos_valid[4]),
    .lane_bank       (lane_bank[4]),
    .lane_entry      (lane_entry[4]),
    .lane_job_first  (lane_job_first[4]),
    .lane_job_last   (lane_job_last[4]),
    .lane_group_last (lane_group_last[4]),
    .lane_group      (lane_group[4]),
    .tol_score       (tol_score),
    .tol_out         (tol_out),
    .score_flag      (score_flag[4]),
    .score_flag_bank (score_flag_bank[4]),
    .score_flag_group(score_flag_group[4]),
    .out_flag        (out_flag[4]),
    .out_flag_group  (out_flag_group[4]),
    .res_pull        (res_pull),
    .res_word_valid  (res_word_valid[4]),
    .res_word        (res_word[4]),
    .out_loaded      (out_loaded[4]),
    .out_busy        (out_busy[4])
  );

  attn_slice u_slice_5 (
    .clk             (clk),
    .rst_n           (slice_rst_n[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (slice_scan_out[4]),
    .scan_out        (slice_scan_out[5]),
    .fill_we         (slice_fill_we[5]),
    .fill_qwe        (slice_fill_qwe[5]),
    .fill_close      (slice_fill_close[5]),
    .fill_beat       (slice_fill_beat[5]),
    .fill_index      (slice_fill_index[5]),
    .fill_data       (slice_fill_data[5]),
    .rd_key          (rd_key[5]),
    .rd_val          (rd_val[5]),
    .rd_beat         (rd_beat[5]),
    .rd_key_index    (rd_key_index[5]),
    .rd_val_index    (rd_val_index[5]),
    .rd_inject       (rd_inject[5]),
    .inj_field       (inj_field),
    .inj_bit         (inj_bit),
    .bank_rdata      (bank_rdata[5]),
    .lane_data       (lane_data[5]),
    .lane_key_valid  (lane_key_valid[5]),
    .lane_val_valid  (lane_val_valid[5]),
    .lane_beat       (lane_beat[5]),
    .lane_pos_valid  (lane_pos_valid[5]),
    .lane_bank       (lane_bank[5]),
    .lane_entry      (lane_entry[5]),
    .lane_job_first  (lane_job_first[5]),
    .lane_job_last   (lane_job_last[5]),
    .lane_group_last (lane_group_last[5]),
    .lane_group      (lane_group[5]),
    .tol_score       (tol_score),
    .tol_out         (tol_out),
    .score_flag      (score_flag[5]),
    .score_flag_bank (score_flag_bank[5]),
    .score_flag_group(score_flag_group[5]),
    .out_flag        (out_flag[5]),
    .out_flag_group  (out_flag_group[5]),
    .res_pull        (res_pull),
    .res_word_valid  (res_word_valid[5]),
    .res_word        (res_word[5]),
    .out_loaded      (out_loaded[5]),
    .out_busy        (out_busy[5])
  );

  attn_slice u_slice_6 (
    .clk             (clk),
    .rst_n           (slice_rst_n[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (slice_scan_out[5]),
    .scan_out        (slice_scan_out[6]),
    .fill_we         (slice_fill_we[6]),
    .fill_qwe        (slice_fill_qwe[6]),
    .fill_close      (slice_fill_close[6]),
    .fill_beat       (slice_fill_beat[6]),
    .fill_index      (slice_fill_index[6]),
    .fill_data       (slice_fill_data[6]),
    .rd_key          (rd_key[6]),
    .rd_val          (rd_val[6]),
    .rd_beat         (rd_beat[6]),
    .rd_key_index    (rd_key_index[6]),
    .rd_val_index    (rd_val_index[6]),
    .rd_inject       (rd_inject[6]),
    .inj_field       (inj_field),
    .inj_bit         (inj_bit),
    .bank_rdata      (bank_rdata[6]),
    .lane_data       (lane_data[6]),
    .lane_key_valid  (lane_key_valid[6]),
    .lane_val_valid  (lane_val_valid[6]),
    .lane_beat       (lane_beat[6]),
    .lane_pos_valid  (lane_pos_valid[6]),
    .lane_bank       (lane_bank[6]),
    .lane_entry      (lane_entry[6]),
    .lane_job_first  (lane_job_first[6]),
    .lane_job_last   (lane_job_last[6]),
    .lane_group_last (lane_group_last[6]),
    .lane_group      (lane_group[6]),
    .tol_score       (tol_score),
    .tol_out         (tol_out),
    .score_flag      (score_flag[6]),
    .score_flag_bank (score_flag_bank[6]),
    .score_flag_group(score_flag_group[6]),
    .out_flag        (out_flag[6]),
    .out_flag_group  (out_flag_group[6]),
    .res_pull        (res_pull),
    .res_word_valid  (res_word_valid[6]),
    .res_word        (res_word[6]),
    .out_loaded      (out_loaded[6]),
    .out_busy        (out_busy[6])
  );

  attn_slice u_slice_7 (
    .clk             (clk),
    .rst_n           (slice_rst_n[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (slice_scan_out[6]),
    .scan_out        (slice_scan_out[7]),
    .fill_we         (slice_fill_we[7]),
    .fill_qwe        (slice_fill_qwe[7]),
    .fill_close      (slice_fill_close[7]),
    .fill_beat       (slice_fill_beat[7]),
    .fill_index      (slice_fill_index[7]),
    .fill_data       (slice_fill_data[7]),
    .rd_key          (rd_key[7]),
    .rd_val          (rd_val[7]),
    .rd_beat         (rd_beat[7]),
    .rd_key_index    (rd_key_index[7]),
    .rd_val_index    (rd_val_index[7]),
    .rd_inject       (rd_inject[7]),
    .inj_field       (inj_field),
    .inj_bit         (inj_bit),
    .bank_rdata      (bank_rdata[7]),
    .lane_data       (lane_data[7]),
    .lane_key_valid  (lane_key_valid[7]),
    .lane_val_valid  (lane_val_valid[7]),
    .lane_beat       (lane_beat[7]),
    .lane_pos_valid  (lane_pos_valid[7]),
    .lane_bank       (lane_bank[7]),
    .lane_entry      (lane_entry[7]),
    .lane_job_first  (lane_job_first[7]),
    .lane_job_last   (lane_job_last[7]),
    .lane_group_last (lane_group_last[7]),
    .lane_group      (lane_group[7]),
    .tol_score       (tol_score),
    .tol_out         (tol_out),
    .score_flag      (score_flag[7]),
    .score_flag_bank (score_flag_bank[7]),
    .score_flag_group(score_flag_group[7]),
    .out_flag        (out_flag[7]),
    .out_flag_group  (out_flag_group[7]),
    .res_pull        (res_pull),
    .res_word_valid  (res_word_valid[7]),
    .res_word        (res_word[7]),
    .out_loaded      (out_loaded[7]),
    .out_busy        (out_busy[7])
  );
  assign scan_out[7:0] = slice_scan_out[7];
  assign scan_out[8]   = scan_in[8];

  // Every issued read reaches the right lane eight cycles later, with its control
  for (genvar bank = 0; bank < 8; bank++) begin : g_link_check
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      key_link: assert property (@(posedge clk) disable iff (!core_rst_n)
        $past(rd_key[bank] && 3'(3'(bank) + ctl_key_rotation) == 3'(lane), 7)
        |-> lane_data[lane][127:0] === $past(bank_rdata[bank][127:0], 4)
         && lane_data[lane][287:256] === $past(bank_rdata[bank][287:256], 4)
         && lane_key_valid[lane]
         && lane_bank[lane] == 3'(bank)
         && lane_beat[lane] == $past(rd_beat[bank], 7));

      value_link: assert property (@(posedge clk) disable iff (!core_rst_n)
        $past(rd_val[bank] && 3'(3'(bank) + ctl_val_rotation) == 3'(lane), 7)
        |-> lane_data[lane][255:128] === $past(bank_rdata[bank][255:128], 4)
         && lane_val_valid[lane]
         && lane_beat[lane] == $past(rd_beat[bank], 7));
    end
  end

  // Fill never touches a slot that compute is reading
  fill_clear_of_key_reads: assert property (@(posedge clk) disable iff (!core_rst_n)
    (fill_we != 8'd0 || fill_close) && rd_key != 8'd0 |-> fill_index[6:4] != rd_key_index[0][6:4]);
  fill_clear_of_value_reads: assert property (@(posedge clk) disable iff (!core_rst_n)
    (fill_we != 8'd0 || fill_close) && rd_val != 8'd0 |-> fill_index[6:4] != rd_val_index[0][6:4]);

endmodule
