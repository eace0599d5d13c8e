// Slice inputs as the top may drive them, from free choices at each rising edge.
// Time runs in steps of 16 cycles, each holding a key step or nothing. A key step
// has four beats, at cycles 0, 4, 8 and 12, with the same control fields, and the
// value stream repeats the key stream eight steps later. A step is chosen seven
// cycles before its first beat reaches the ports, which is when the issue
// register in the top takes it and when the per-job settings may change.
`default_nettype none
module slice_env (
  input  logic         clk,
  input  logic         reset_choice,
  input  logic         key_choice,
  input  logic [13:0]  marker_choice,
  input  logic [31:0]  tol_score_choice,
  input  logic [31:0]  tol_out_choice,
  input  logic [287:0] lane_data_choice,
  input  logic [17:0]  free_control_choice,
  input  logic         fill_we_choice,
  input  logic         fill_qwe_choice,
  input  logic         fill_close_choice,
  input  logic [1:0]   fill_beat_choice,
  input  logic [6:0]   fill_index_choice,
  input  logic [255:0] fill_data_choice,
  input  logic         res_pull_choice,
  output logic         rst_n,
  output logic         fill_we,
  output logic         fill_qwe,
  output logic         fill_close,
  output logic [1:0]   fill_beat,
  output logic [6:0]   fill_index,
  output logic [255:0] fill_data,
  output logic [287:0] lane_data,
  output logic         lane_key_valid,
  output logic         lane_val_valid,
  output logic [1:0]   lane_beat,
  output logic         lane_pos_valid,
  output logic [2:0]   lane_bank,
  output logic [3:0]   lane_entry,
  output logic         lane_job_first,
  output logic         lane_job_last,
  output logic         lane_group_last,
  output logic [2:0]   lane_group,
  output logic [31:0]  tol_score,
  output logic [31:0]  tol_out,
  output logic         res_pull
);

  // reset, low from power-up
  initial rst_n = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= reset_choice;
  end

  // fill port and link data
  always_ff @(posedge clk) begin
    fill_we <= fill_we_choice;
    fill_qwe <= fill_qwe_choice;
    fill_close <= fill_close_choice;
    fill_beat <= fill_beat_choice;
    fill_index <= fill_index_choice;
    fill_data <= fill_data_choice;
    lane_data <= lane_data_choice;
    res_pull <= res_pull_choice;
  end

  // step timing at the ports
  logic [3:0] phase;
  logic       choose;
  logic       slot_end;

  assign choose = phase == 4'd8;
  assign slot_end = phase == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // markers: pos_valid, bank, entry, job_first, job_last, group_last, group
  logic        next_key;
  logic [13:0] next_markers;
  logic        slot_key;
  logic [13:0] slot_markers;
  logic        started;
  logic        chosen_first;
  logic        first_allowed;

  assign chosen_first = key_choice && marker_choice[5];

  // A job's first step has entry 0 and follows an empty step (the normalization
  // step or idle), and after a reset the first key step is a job's first.
  // With DROP_NORM_SLOT a job may start right after a key step.
`ifdef DROP_NORM_SLOT
  assign first_allowed = marker_choice[9:6] == 4'd0;
`else
  assign first_allowed = !slot_key && marker_choice[9:6] == 4'd0;
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_key <= 1'b0;
      next_markers <= '0;
      slot_key <= 1'b0;
      slot_markers <= '0;
      started <= 1'b0;
    end else begin
      if (choose) begin
        next_key <= key_choice && (chosen_first ? first_allowed : started);
        next_markers <= marker_choice;
        if (key_choice && chosen_first && first_allowed) begin
          started <= 1'b1;
        end
      end
      if (slot_end) begin
        slot_key <= next_key;
        slot_markers <= next_markers;
      end
    end
  end

  // value stream, the key stream eight steps later
  // With KEEP_FLIGHT a reset keeps the steps in flight, which the top never does.
  logic [7:0] value_line;

  always_ff @(posedge clk) begin
`ifndef KEEP_FLIGHT
    if (!rst_n) begin
      value_line <= '0;
    end else
`endif
    if (slot_end) begin
      value_line <= {value_line[6:0], rst_n && slot_key};
    end
  end

  // control inputs of the lane
  logic beat_cycle;

  assign beat_cycle = phase[1:0] == 2'd0;

  // With FREE_LANE they take any value in any cycle instead.
`ifdef FREE_LANE
  logic [17:0] free_control;

  always_ff @(posedge clk) begin
    free_control <= free_control_choice;
  end

  assign {lane_key_valid, lane_val_valid, lane_beat, lane_pos_valid, lane_bank, lane_entry,
          lane_job_first, lane_job_last, lane_group_last, lane_group} = free_control;
`else
  assign lane_key_valid = rst_n && slot_key && beat_cycle;
  assign lane_val_valid = rst_n && value_line[7] && beat_cycle;
  assign lane_beat = phase[3:2];
  assign {lane_pos_valid, lane_bank, lane_entry} = slot_markers[13:6];
  assign lane_job_first = lane_key_valid && slot_markers[5];
  assign lane_job_last = lane_key_valid && slot_markers[4];
  assign lane_group_last = lane_key_valid && slot_markers[3];
  assign lane_group = slot_markers[2:0];
`endif

  // per-job settings, held from the issue of a job's first key step to the next one's
  always_ff @(posedge clk) begin
    if ((choose && key_choice && chosen_first && first_allowed) || !started) begin
      tol_score <= tol_score_choice;
      tol_out <= tol_out_choice;
    end
  end

endmodule
