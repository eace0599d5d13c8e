// The fill path frames the fill stream into query beats and bank writes and
// drives the fill bus. Accepted beats wait in a two-entry skid buffer, and the
// acceptance side only counts beats against the job length, since fill_valid
// arrives late in the cycle. Beats are framed as they leave the buffer, which
// they do only when the streaming rule lets them: a position beat of global
// group g waits until g <= c + 2, and a query beat waits until the lanes have
// taken the previous job's query.
module fill_path (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,

  input  logic         job_pending,
  input  logic         job_pending_after,
  input  logic [12:0]  job_beats,
  output logic         job_advance,

  input  logic [10:0]  frame_len,
  output logic         frame_advance,

  input  logic [3:0]   compute_group,
  input  logic         query_taken,

  output logic [7:0]   bus_we,
  output logic [7:0]   bus_qwe,
  output logic         bus_close,
  output logic [1:0]   bus_beat,
  output logic [6:0]   bus_index,
  output logic [255:0] bus_data,
  output logic         bus_group_done,

  output logic         nan_seen
);

  // The lanes copy the second query register a few cycles after the job's
  // first key step reaches them. We keep the next job's query beats back for
  // this many cycles after that step's issue is reported.
  localparam int QUERY_HOLD = 12;

  // Acceptance
  logic        accept;
  logic [12:0] accepted;
  logic [12:0] accepted_next;
  logic        accept_last;

  assign accept        = fill_valid && fill_ready;
  assign accepted_next = accepted + 13'd1;
  assign accept_last   = accepted_next == job_beats;
  assign job_advance   = accept && accept_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= '0;
    end else if (accept) begin
      accepted <= accept_last ? 13'd0 : accepted_next;
    end
  end

  // Skid buffer
  logic [255:0] skid_data [2];
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         ready_next;
  logic         pop;

  // The free slot is written in every cycle, so the data registers never
  // wait on fill_valid nor load fill_ready, which also drives the port.
  for (genvar slot = 0; slot < 2; slot++) begin : g_skid
    always_ff @(posedge clk) begin
      if (skid_count != 2'd2 && write_slot == slot) begin
        skid_data[slot] <= fill_data;
      end
    end
  end

  assign skid_count_next = skid_count + {1'b0, accept} - {1'b0, pop};
  assign ready_next      = skid_count_next != 2'd2 && (job_advance ? job_pending_after : job_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      skid_count <= '0;
      fill_ready <= 1'b0;
    end else begin
      write_slot <= write_slot ^ accept;
      read_slot  <= read_slot ^ pop;
      skid_count <= skid_count_next;
      fill_ready <= ready_next;
    end
  end

  // Framing of the head beat
  logic       frame_query;
  logic [3:0] frame_query_beat;
  logic [9:0] frame_position;
  logic [1:0] frame_beat;
  logic [3:0] frame_group;
  logic       frame_position_last;
  logic       frame_job_last;
  logic       frame_group_last;
  logic       frame_close;

  assign frame_position_last = {1'b0, frame_position} == frame_len - 11'd1;
  assign frame_job_last      = !frame_query && frame_beat == 2'd3 && frame_position_last;
  assign frame_group_last    = !frame_query && frame_beat == 2'd3 && (frame_position[6:0] == 7'd127 || frame_position_last);
  assign frame_close         = frame_job_last && frame_len[6:0] != 7'd0;
  assign frame_advance       = pop && frame_job_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_query      <= 1'b1;
      frame_query_beat <= '0;
      frame_position   <= '0;
      frame_beat       <= '0;
      frame_group      <= '0;
    end else if (pop) begin
      if (frame_query) begin
        frame_query_beat <= frame_query_beat + 4'd1;
        if (frame_query_beat == 4'd15) begin
          frame_query    <= 1'b0;
          frame_position <= '0;
          frame_beat     <= '0;
        end
      end else begin
        frame_beat <= frame_beat + 2'd1;
        if (frame_beat == 2'd3) begin
          frame_position <= frame_position + 10'd1;
        end
        if (frame_group_last) begin
          frame_group <= frame_group + 4'd1;
        end
        if (frame_job_last) begin
          frame_query      <= 1'b1;
          frame_query_beat <= '0;
        end
      end
    end
  end

  // Compute progress from the scheduler
  logic [3:0] compute_group_q;
  logic [3:0] query_hold;
  logic       query_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute_group_q <= '0;
    end else begin
      compute_group_q <= compute_group;
    end
  end

  // Streaming rule
  logic       head_valid;
  logic [3:0] head_ahead;
  logic       head_allowed;
  logic       close_due;
  logic       close_wait;
  logic [2:0] close_slot;

  assign head_valid   = skid_count != 2'd0;
  assign head_ahead   = frame_group - compute_group_q;
  assign head_allowed = frame_query ? !query_pending : head_ahead <= 4'd2;
  assign pop          = head_valid && head_allowed && !close_due && !close_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_pending <= 1'b0;
      query_hold    <= '0;
    end else begin
      if (pop && frame_query && frame_query_beat == 4'd15) begin
        query_pending <= 1'b1;
      end else if (query_hold == 4'd1) begin
        query_pending <= 1'b0;
      end
      if (query_taken) begin
        query_hold <= 4'(QUERY_HOLD);
      end else if (query_hold != 4'd0) begin
        query_hold <= query_hold - 4'd1;
      end
    end
  end

  // Close spacing per bank
  // A bank writes a closed tile's 32 checksum words out in idle macro cycles,
  // about 64 cycles at W = 16, and can hold only one tile while it does. So we
  // hold back any beat that would close a tile of a bank whose previous close
  // is younger than CLOSE_SPACING cycles. Short jobs back to back meet this;
  // full groups close each bank's tiles 512 beats apart and never wait.
  localparam int CLOSE_SPACING = 80;

  logic [6:0] close_timer [8];
  logic       auto_close;
  logic       timers_idle;

  assign auto_close = !frame_query && frame_beat == 2'd3 && frame_position[6:3] == 4'd15;

  always_comb begin
    timers_idle = 1'b1;
    for (int bank = 0; bank < 8; bank++) begin
      if (close_timer[bank] != 7'd0) begin
        timers_idle = 1'b0;
      end
    end
  end

  assign close_wait = (auto_close && close_timer[frame_position[2:0]] != 7'd0) || (frame_close && !timers_idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 8; bank++) begin
        close_timer[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (close_due || (pop && auto_close && frame_position[2:0] == 3'(bank))) begin
          close_timer[bank] <= 7'(CLOSE_SPACING);
        end else if (close_timer[bank] != 7'd0) begin
          close_timer[bank] <= close_timer[bank] - 7'd1;
        end
      end
    end
  end

  // Tile close after the last beat of a job with a partial last group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_due  <= 1'b0;
      close_slot <= '0;
    end else if (close_due) begin
      close_due <= 1'b0;
    end else if (pop && frame_close) begin
      close_due  <= 1'b1;
      close_slot <= frame_group[2:0];
    end
  end

  // Fill bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_we         <= '0;
      bus_qwe        <= '0;
      bus_close      <= 1'b0;
      bus_group_done <= 1'b0;
      bus_beat       <= '0;
      bus_index      <= '0;
    end else begin
      bus_we         <= '0;
      bus_qwe        <= '0;
      bus_close      <= close_due;
      bus_group_done <= close_due;
      if (close_due) begin
        bus_index <= {close_slot, 4'd0};
      end else if (pop) begin
        if (frame_query) begin
          bus_qwe[frame_query_beat[3:1]] <= 1'b1;
          bus_beat                       <= {1'b0, frame_query_beat[0]};
        end else begin
          bus_we[frame_position[2:0]] <= 1'b1;
          bus_beat                    <= frame_beat;
          bus_index                   <= {frame_group[2:0], frame_position[6:3]};
          bus_group_done              <= frame_group_last && !frame_close;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      bus_data <= skid_data[read_slot];
    end
  end

  // NaN codes in a query or position beat
  logic beat_on_bus;
  logic nan_in_beat;

  assign beat_on_bus = bus_we != 8'd0 || bus_qwe != 8'd0;

  always_comb begin
    nan_in_beat = 1'b0;
    for (int element = 0; element < 32; element++) begin
      if (bus_data[8*element +: 7] == 7'h7F) begin
        nan_in_beat = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nan_seen <= 1'b0;
    end else begin
      nan_seen <= beat_on_bus && nan_in_beat;
    end
  end

  // Framing and streaming invariants
  skid_never_overflows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) skid_count <= 2'd2);
  no_beat_without_job: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) accept |-> job_pending);
  fill_within_two_groups: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop && !frame_query |-> head_ahead <= 4'd2);
  query_taken_when_pending: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) query_taken |-> query_pending);

endmodule
