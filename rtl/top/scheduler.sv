// The scheduler runs a slot of S cycles at a time and fills each slot with a
// key step, the normalization step or nothing. The value stream is the key
// stream delayed by eight slots through a small command line. Each cycle the
// issue registers turn the slot's key and value commands into bank reads, one
// register set per bank, and into the shared lane control word (edge 0).
module scheduler #(
  parameter int LANE_WIDTH = attn_config::LANE_WIDTH
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            group_done,
  output logic [3:0]      compute_group,
  output logic            query_taken,

  output logic            compute_advance,
  input  logic [10:0]     job_len,
  input  logic [31:0]     job_tol_score,
  input  logic [31:0]     job_tol_out,
  input  logic            job_inj_arm,
  input  logic [1:0]      job_inj_field,
  input  logic [1:0]      job_inj_beat,
  input  logic [6:0]      job_inj_bit,
  input  logic [9:0]      job_inj_pos,

  input  logic [7:0]      out_busy,

  output logic [7:0]      rd_key,
  output logic [7:0]      rd_val,
  output logic [7:0][1:0] rd_beat,
  output logic [7:0][6:0] rd_key_index,
  output logic [7:0][6:0] rd_val_index,
  output logic [7:0]      rd_inject,

  output logic [1:0]      inj_field,
  output logic [6:0]      inj_bit,
  output logic [31:0]     tol_score,
  output logic [31:0]     tol_out,

  output logic            ctl_key_valid,
  output logic            ctl_val_valid,
  output logic [1:0]      ctl_beat,
  output logic [2:0]      ctl_key_rotation,
  output logic [2:0]      ctl_val_rotation,
  output logic [3:0]      ctl_entry,
  output logic            ctl_job_first,
  output logic            ctl_job_last,
  output logic            ctl_group_last,
  output logic [2:0]      ctl_group,
  output logic            ctl_row_full,
  output logic            ctl_row_partial,
  output logic [2:0]      ctl_len_low
);

  localparam int STEP       = 64 / LANE_WIDTH;
  localparam int BEAT_SHIFT = LANE_WIDTH == 16 ? 0 : LANE_WIDTH == 8 ? 1 : 2;

  // A group may start 12 cycles after its last beat was accepted. The skid
  // buffer, the two fill bus registers and our own issue path take five of
  // them, so the completion pulse waits here for the rest.
  localparam int FILL_MARGIN = 12;
  localparam int GROUP_DELAY = FILL_MARGIN - 5;

  // Slot timing
  logic [3:0] phase;
  logic       slot_end;
  logic       beat_cycle;
  logic [1:0] beat;

  assign slot_end   = phase == 4'(STEP - 1);
  assign beat_cycle = (phase & 4'((1 << BEAT_SHIFT) - 1)) == 4'd0;
  assign beat       = 2'(phase >> BEAT_SHIFT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (slot_end) begin
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // Groups released by the fill path
  logic [GROUP_DELAY-1:0] done_delay;
  logic [3:0]             done_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_delay <= '0;
      done_count <= '0;
    end else begin
      done_delay <= {done_delay[GROUP_DELAY-2:0], group_done};
      if (done_delay[GROUP_DELAY-1]) begin
        done_count <= done_count + 4'd1;
      end
    end
  end

  // Output buffers of the lanes
  logic any_busy;
  logic norm_due;
  logic norm_in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_busy <= 1'b0;
    end else begin
      any_busy <= out_busy != 8'd0;
    end
  end

  // Key command of the current slot
  logic       key_valid;
  logic [9:0] key_step;
  logic [6:0] key_index;
  logic       key_job_last;
  logic       key_row_full;
  logic       key_row_partial;
  logic [2:0] key_len_low;
  logic       key_inj_key_row;
  logic       key_inj_val_row;
  logic [2:0] key_inj_bank;
  logic [1:0] key_inj_beat;

  // Value command line, eight slots long
  logic       line_valid    [8];
  logic [6:0] line_index    [8];
  logic [2:0] line_rotation [8];
  logic       line_inj_row  [8];
  logic [2:0] line_inj_bank [8];
  logic [1:0] line_inj_beat [8];

  logic [2:0] recent_value_inject;
  logic       value_inject_pending;

  always_comb begin
    value_inject_pending = recent_value_inject != 3'd0 || (key_valid && key_inj_val_row);
    for (int slot = 0; slot < 8; slot++) begin
      if (line_valid[slot] && line_inj_row[slot]) begin
        value_inject_pending = 1'b1;
      end
    end
  end

  // Decision for the next slot. Its inputs change only at a slot end, or
  // else only towards a later start, so we register them one cycle ahead and
  // the decision itself is a few gates at the slot end.
  logic [9:0] next_step;
  logic [2:0] last_group;
  logic       final_group;
  logic       group_start;
  logic       step_group_last;
  logic       step_job_last;
  logic       start_ok;
  logic       row_full;
  logic       row_partial;
  logic       inj_row;
  logic       issue;

  assign last_group  = 3'((job_len - 11'd1) >> 7);
  assign final_group = next_step[9:7] == last_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_start     <= 1'b1;
      step_group_last <= 1'b0;
      step_job_last   <= 1'b0;
      start_ok        <= 1'b0;
      row_full        <= 1'b0;
      row_partial     <= 1'b0;
      inj_row         <= 1'b0;
    end else begin
      group_start     <= next_step[6:0] == 7'd0;
      step_group_last <= next_step[6:0] == 7'd127;
      step_job_last   <= final_group && next_step[6:0] == 7'd127;
      start_ok        <= done_count != compute_group
                      && (!final_group || (!any_busy && !norm_in_flight))
                      && (next_step != 10'd0 || !job_inj_arm || !value_inject_pending);
      row_full        <= {1'b0, next_step[9:3]} < job_len[10:3];
      row_partial     <= {1'b0, next_step[9:3]} == job_len[10:3];
      inj_row         <= job_inj_arm && next_step[9:3] == job_inj_pos[9:3];
    end
  end

  assign issue           = !norm_due && (!group_start || start_ok);
  assign compute_advance = slot_end && issue && step_job_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_step       <= '0;
      compute_group   <= '0;
      norm_due        <= 1'b0;
      norm_in_flight  <= 1'b0;
      key_valid       <= 1'b0;
      key_step        <= '0;
      key_index       <= '0;
      key_job_last    <= 1'b0;
      key_row_full    <= 1'b0;
      key_row_partial <= 1'b0;
      key_len_low     <= '0;
      key_inj_key_row <= 1'b0;
      key_inj_val_row <= 1'b0;
      key_inj_bank    <= '0;
      key_inj_beat    <= '0;
    end else begin
      if (any_busy) begin
        norm_in_flight <= 1'b0;
      end
      if (slot_end) begin
        key_valid <= issue;
        if (issue) begin
          key_step        <= next_step;
          key_index       <= {compute_group[2:0], next_step[6:3]};
          key_job_last    <= step_job_last;
          key_row_full    <= row_full;
          key_row_partial <= row_partial;
          key_len_low     <= job_len[2:0];
          key_inj_key_row <= inj_row && job_inj_field != 2'd1;
          key_inj_val_row <= inj_row && job_inj_field == 2'd1;
          key_inj_bank    <= job_inj_pos[2:0];
          key_inj_beat    <= job_inj_beat;
          next_step       <= step_job_last ? 10'd0 : next_step + 10'd1;
          norm_due        <= step_job_last;
          if (step_group_last) begin
            compute_group <= compute_group + 4'd1;
          end
        end else begin
          key_step        <= '0;
          key_index       <= '0;
          key_job_last    <= 1'b0;
          key_row_full    <= 1'b0;
          key_row_partial <= 1'b0;
          key_len_low     <= '0;
          key_inj_key_row <= 1'b0;
          key_inj_val_row <= 1'b0;
          key_inj_bank    <= '0;
          key_inj_beat    <= '0;
          if (norm_due) begin
            norm_due       <= 1'b0;
            norm_in_flight <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 8; slot++) begin
        line_valid[slot]    <= 1'b0;
        line_index[slot]    <= '0;
        line_rotation[slot] <= '0;
        line_inj_row[slot]  <= 1'b0;
        line_inj_bank[slot] <= '0;
        line_inj_beat[slot] <= '0;
      end
    end else if (slot_end) begin
      line_valid[0]    <= key_valid;
      line_index[0]    <= key_index;
      line_rotation[0] <= key_step[2:0];
      line_inj_row[0]  <= key_inj_val_row;
      line_inj_bank[0] <= key_inj_bank;
      line_inj_beat[0] <= key_inj_beat;
      for (int slot = 1; slot < 8; slot++) begin
        line_valid[slot]    <= line_valid[slot-1];
        line_index[slot]    <= line_index[slot-1];
        line_rotation[slot] <= line_rotation[slot-1];
        line_inj_row[slot]  <= line_inj_row[slot-1];
        line_inj_bank[slot] <= line_inj_bank[slot-1];
        line_inj_beat[slot] <= line_inj_beat[slot-1];
      end
    end
  end

  // Beats of the slot
  logic       key_issue;
  logic       val_issue;
  logic       job_start;
  logic [7:0] inject;

  assign key_issue = key_valid && beat_cycle;
  assign val_issue = line_valid[7] && beat_cycle;
  assign job_start = key_issue && key_step == 10'd0 && beat == 2'd0;

  for (genvar bank = 0; bank < 8; bank++) begin : g_inject
    assign inject[bank] = (key_issue && key_inj_key_row && key_inj_bank == bank && key_inj_beat == beat)
                       || (val_issue && line_inj_row[7] && line_inj_bank[7] == bank && line_inj_beat[7] == beat);
  end

  // The issued value-side flip still needs the old inj_field at the bank
  // three cycles later, so an armed job may not start until it has passed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_value_inject <= '0;
    end else if (val_issue && line_inj_row[7] && line_inj_beat[7] == beat) begin
      recent_value_inject <= 3'd7;
    end else if (recent_value_inject != 3'd0) begin
      recent_value_inject <= recent_value_inject - 3'd1;
    end
  end

  // Bank issue registers, one set per bank (edge 0)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_key       <= '0;
      rd_val       <= '0;
      rd_beat      <= '0;
      rd_key_index <= '0;
      rd_val_index <= '0;
      rd_inject    <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        rd_key[bank]       <= key_issue;
        rd_val[bank]       <= val_issue;
        rd_beat[bank]      <= beat;
        rd_key_index[bank] <= key_index;
        rd_val_index[bank] <= line_index[7];
      end
      rd_inject <= inject;
    end
  end

  // Lane control word (edge 0)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_key_valid    <= 1'b0;
      ctl_val_valid    <= 1'b0;
      ctl_beat         <= '0;
      ctl_key_rotation <= '0;
      ctl_val_rotation <= '0;
      ctl_entry        <= '0;
      ctl_job_first    <= 1'b0;
      ctl_job_last     <= 1'b0;
      ctl_group_last   <= 1'b0;
      ctl_group        <= '0;
      ctl_row_full     <= 1'b0;
      ctl_row_partial  <= 1'b0;
      ctl_len_low      <= '0;
      query_taken      <= 1'b0;
    end else begin
      ctl_key_valid    <= key_issue;
      ctl_val_valid    <= val_issue;
      ctl_beat         <= beat;
      ctl_key_rotation <= key_step[2:0];
      ctl_val_rotation <= line_rotation[7];
      ctl_entry        <= key_step[6:3];
      ctl_job_first    <= key_issue && key_step == 10'd0;
      ctl_job_last     <= key_issue && key_job_last;
      ctl_group_last   <= key_issue && key_step[6:0] == 7'd127;
      ctl_group        <= key_step[9:7];
      ctl_row_full     <= key_row_full;
      ctl_row_partial  <= key_row_partial;
      ctl_len_low      <= key_len_low;
      query_taken      <= job_start;
    end
  end

  // Per-job settings, held from a job's first key step to the next job's.
  // An unarmed job keeps the injection setting of the job before it, whose
  // value reads may still be in flight.
  logic settings_clk;

  clock_gate u_settings_gate (
    .clk      (clk),
    .enable   (job_start || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      tol_score <= '0;
      tol_out   <= '0;
      inj_field <= '0;
      inj_bit   <= '0;
    end else begin
      tol_score <= job_tol_score;
      tol_out   <= job_tol_out;
      if (job_inj_arm) begin
        inj_field <= job_inj_field;
        inj_bit   <= job_inj_bit;
      end
    end
  end

  // Schedule invariants
  norm_with_lanes_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) slot_end && norm_due |-> !any_busy);
  compute_behind_fill: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) 4'(done_count - compute_group) <= 4'd4);
  group_start_released: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) slot_end && issue && group_start |-> done_count != compute_group);
  plan_settled: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) slot_end |-> group_start == (next_step[6:0] == 7'd0));

endmodule
