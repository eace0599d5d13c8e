// Job queue of four descriptors with fill, compute and done pointers
module job_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [10:0] push_len,
  input  logic [31:0] push_tol_score,
  input  logic [31:0] push_tol_out,
  input  logic        push_inj_arm,
  input  logic [1:0]  push_inj_field,
  input  logic [1:0]  push_inj_beat,
  input  logic [6:0]  push_inj_bit,
  input  logic [9:0]  push_inj_pos,

  input  logic        fill_advance,
  output logic        fill_pending,
  output logic        fill_pending_after,
  output logic [12:0] fill_beats,

  input  logic        frame_advance,
  output logic [10:0] frame_len,

  input  logic        compute_advance,
  output logic [10:0] compute_len,
  output logic [31:0] compute_tol_score,
  output logic [31:0] compute_tol_out,
  output logic        compute_inj_arm,
  output logic [1:0]  compute_inj_field,
  output logic [1:0]  compute_inj_beat,
  output logic [6:0]  compute_inj_bit,
  output logic [9:0]  compute_inj_pos,

  input  logic        done_advance,
  output logic [2:0]  queue_count
);

  // Pointers carry a wrap bit so that four queued jobs differ from none
  logic [2:0] tail;
  logic [2:0] fill_job;
  logic [2:0] frame_job;
  logic [2:0] compute_job;
  logic [2:0] done_job;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail        <= '0;
      fill_job    <= '0;
      frame_job   <= '0;
      compute_job <= '0;
      done_job    <= '0;
    end else begin
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (fill_advance) begin
        fill_job <= fill_job + 3'd1;
      end
      if (frame_advance) begin
        frame_job <= frame_job + 3'd1;
      end
      if (compute_advance) begin
        compute_job <= compute_job + 3'd1;
      end
      if (done_advance) begin
        done_job <= done_job + 3'd1;
      end
    end
  end

  // The count reaches only the register block, whose STARTs are far apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= tail - done_job;
    end
  end

  assign fill_pending       = fill_job != tail;
  assign fill_pending_after = fill_job + 3'd1 != tail;

  // Descriptor entries
  logic [10:0] len       [4];
  logic [31:0] tol_score [4];
  logic [31:0] tol_out   [4];
  logic        inj_arm   [4];
  logic [1:0]  inj_field [4];
  logic [1:0]  inj_beat  [4];
  logic [6:0]  inj_bit   [4];
  logic [9:0]  inj_pos   [4];

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic        entry_clk;
    logic [10:0] entry_len;
    logic [31:0] entry_tol_score;
    logic [31:0] entry_tol_out;
    logic        entry_inj_arm;
    logic [1:0]  entry_inj_field;
    logic [1:0]  entry_inj_beat;
    logic [6:0]  entry_inj_bit;
    logic [9:0]  entry_inj_pos;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (push && tail[1:0] == entry),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_len       <= push_len;
      entry_tol_score <= push_tol_score;
      entry_tol_out   <= push_tol_out;
      entry_inj_arm   <= push_inj_arm;
      entry_inj_field <= push_inj_field;
      entry_inj_beat  <= push_inj_beat;
      entry_inj_bit   <= push_inj_bit;
      entry_inj_pos   <= push_inj_pos;
    end

    assign len[entry]       = entry_len;
    assign tol_score[entry] = entry_tol_score;
    assign tol_out[entry]   = entry_tol_out;
    assign inj_arm[entry]   = entry_inj_arm;
    assign inj_field[entry] = entry_inj_field;
    assign inj_beat[entry]  = entry_inj_beat;
    assign inj_bit[entry]   = entry_inj_bit;
    assign inj_pos[entry]   = entry_inj_pos;
  end

  // Views for the fill path and the scheduler. They are registered and so
  // follow a pointer or a push one cycle late, which no user notices: the
  // fill path needs a length only some beats into a job, and the scheduler
  // needs the next job's descriptor only two slots after it moves on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_beats        <= '0;
      frame_len         <= '0;
      compute_len       <= '0;
      compute_tol_score <= '0;
      compute_tol_out   <= '0;
      compute_inj_arm   <= 1'b0;
      compute_inj_field <= '0;
      compute_inj_beat  <= '0;
      compute_inj_bit   <= '0;
      compute_inj_pos   <= '0;
    end else begin
      fill_beats        <= {len[fill_job[1:0]], 2'b00} + 13'd16;
      frame_len         <= len[frame_job[1:0]];
      compute_len       <= len[compute_job[1:0]];
      compute_tol_score <= tol_score[compute_job[1:0]];
      compute_tol_out   <= tol_out[compute_job[1:0]];
      compute_inj_arm   <= inj_arm[compute_job[1:0]];
      compute_inj_field <= inj_field[compute_job[1:0]];
      compute_inj_beat  <= inj_beat[compute_job[1:0]];
      compute_inj_bit   <= inj_bit[compute_job[1:0]];
      compute_inj_pos   <= inj_pos[compute_job[1:0]];
    end
  end

  // Queue invariants
  no_push_when_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> 3'(tail - done_job) != 3'd4);
  fill_behind_tail: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fill_advance |-> fill_pending);
  frame_behind_fill: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) frame_advance |-> frame_job != fill_job);
  compute_behind_frame: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) compute_advance |-> compute_job != frame_job);
  done_behind_compute: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) done_advance |-> done_job != compute_job);

endmodule
