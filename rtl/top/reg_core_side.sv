// Core half of the register handshake and the register file, in the clk domain.
// We synchronize the request, perform the access once, load the read data into
// an unreset holding register and raise the acknowledge until the request
// falls. The register file holds the job staging registers, START validation,
// status, the interrupt registers, the sticky flag bitmaps and the job counter.
module reg_core_side #(
  parameter int LANE_WIDTH = attn_config::LANE_WIDTH
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic        reg_rst_in_core_n,
  input  logic        link_req,
  input  logic        link_we,
  input  logic [7:0]  link_addr,
  input  logic [31:0] link_wdata,
  output logic        link_ack,
  output logic [31:0] link_rdata,
  output logic        irq_level,
  output logic        job_push,
  output logic [10:0] job_len,
  output logic [31:0] job_tol_score,
  output logic [31:0] job_tol_out,
  output logic        job_inj_arm,
  output logic [1:0]  job_inj_field,
  output logic [1:0]  job_inj_beat,
  output logic [6:0]  job_inj_bit,
  output logic [9:0]  job_inj_pos,
  input  logic [2:0]  queue_count,
  input  logic        busy,
  input  logic        nan_seen,
  input  logic        job_done,
  input  logic [7:0]  score_flag,
  input  logic [23:0] score_flag_bank,
  input  logic [23:0] score_flag_group,
  input  logic [7:0]  out_flag,
  input  logic [23:0] out_flag_group
);

  localparam logic [31:0] ID_VALUE = 32'h5941_0001;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_LEN = 8'h0C;
  localparam logic [7:0] ADDR_TOL_SCORE = 8'h10;
  localparam logic [7:0] ADDR_TOL_OUT = 8'h14;
  localparam logic [7:0] ADDR_INJ_CTRL = 8'h18;
  localparam logic [7:0] ADDR_INJ_POS = 8'h1C;
  localparam logic [7:0] ADDR_IRQ_EN = 8'h20;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h24;
  localparam logic [7:0] ADDR_JOBS_DONE = 8'h28;
  localparam logic [7:0] ADDR_OUT_FLAGS0 = 8'h2C;
  localparam logic [7:0] ADDR_OUT_FLAGS1 = 8'h30;
  localparam logic [7:0] ADDR_CONFIG = 8'h34;

  localparam int IRQ_DONE = 0;
  localparam int IRQ_SCORE = 1;
  localparam int IRQ_OUTPUT = 2;
  localparam int IRQ_ERROR = 3;

  logic half_rst_n;
  logic req_seen;
  logic access;
  logic write;
  logic start;
  logic clear_flags;
  logic clear_status;
  logic len_bad;
  logic queue_full;
  logic start_dropped;
  logic start_len_error;
  logic [31:0] read_value;

  logic [10:0] len_q;
  logic [31:0] tol_score_q;
  logic [31:0] tol_out_q;
  logic        arm_q;
  logic [10:0] inj_setting_q;
  logic [9:0]  inj_pos_q;
  logic [3:0]  irq_en_q;
  logic [3:0]  irq_status_q;
  logic        nan_seen_q;
  logic        start_dropped_q;
  logic        len_error_q;
  logic [15:0] jobs_done_q;

  logic [7:0]  score_flag_q;
  logic [2:0]  score_bank_q [8];
  logic [2:0]  score_group_q [8];
  logic [7:0]  out_flag_q;
  logic [2:0]  out_group_q [8];
  logic [63:0] score_bits [8];
  logic [63:0] out_bits;

  // Request synchronizer and acknowledge
  assign half_rst_n = core_rst_n & reg_rst_in_core_n;

  sync_bit u_req_sync (
    .clk  (clk),
    .rst_n(half_rst_n),
    .d    (link_req),
    .q    (req_seen)
  );

  assign access = req_seen && !link_ack;

  always_ff @(posedge clk) begin
    if (!half_rst_n) begin
      link_ack <= 1'b0;
    end else if (access) begin
      link_ack <= 1'b1;
    end else if (!req_seen) begin
      link_ack <= 1'b0;
    end
  end

  // Access decode
  assign write = access && link_we;
  assign start = write && link_addr == ADDR_CTRL && link_wdata[0];

  // The clears fan out to every flag bit, so we apply them one cycle after
  // the access to keep the decode off that path.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clear_flags <= 1'b0;
      clear_status <= 1'b0;
    end else begin
      clear_flags <= write && link_addr == ADDR_CTRL && link_wdata[1];
      clear_status <= write && link_addr == ADDR_CTRL && link_wdata[2];
    end
  end

  // START validation
  assign len_bad = len_q == 11'd0 || len_q > 11'd1024;
  assign queue_full = queue_count >= 3'd4;
  assign start_dropped = start && queue_full;
  assign start_len_error = start && len_bad;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      job_push <= 1'b0;
    end else begin
      job_push <= start && !queue_full && !len_bad;
    end
  end

  // Job staging registers
  logic len_clk;
  logic tol_score_clk;
  logic tol_out_clk;
  logic inj_setting_clk;
  logic inj_pos_clk;

  clock_gate u_len_gate (
    .clk      (clk),
    .enable   (!core_rst_n || (write && link_addr == ADDR_LEN)),
    .scan_en  (scan_en),
    .gated_clk(len_clk)
  );

  clock_gate u_tol_score_gate (
    .clk      (clk),
    .enable   (!core_rst_n || (write && link_addr == ADDR_TOL_SCORE)),
    .scan_en  (scan_en),
    .gated_clk(tol_score_clk)
  );

  clock_gate u_tol_out_gate (
    .clk      (clk),
    .enable   (!core_rst_n || (write && link_addr == ADDR_TOL_OUT)),
    .scan_en  (scan_en),
    .gated_clk(tol_out_clk)
  );

  clock_gate u_inj_setting_gate (
    .clk      (clk),
    .enable   (!core_rst_n || (write && link_addr == ADDR_INJ_CTRL)),
    .scan_en  (scan_en),
    .gated_clk(inj_setting_clk)
  );

  clock_gate u_inj_pos_gate (
    .clk      (clk),
    .enable   (!core_rst_n || (write && link_addr == ADDR_INJ_POS)),
    .scan_en  (scan_en),
    .gated_clk(inj_pos_clk)
  );

  always_ff @(posedge len_clk) begin
    if (!core_rst_n) begin
      len_q <= '0;
    end else begin
      len_q <= link_wdata[10:0];
    end
  end

  always_ff @(posedge tol_score_clk) begin
    if (!core_rst_n) begin
      tol_score_q <= '0;
    end else begin
      tol_score_q <= link_wdata;
    end
  end

  always_ff @(posedge tol_out_clk) begin
    if (!core_rst_n) begin
      tol_out_q <= '0;
    end else begin
      tol_out_q <= link_wdata;
    end
  end

  always_ff @(posedge inj_setting_clk) begin
    if (!core_rst_n) begin
      inj_setting_q <= '0;
    end else begin
      inj_setting_q <= link_wdata[11:1];
    end
  end

  always_ff @(posedge inj_pos_clk) begin
    if (!core_rst_n) begin
      inj_pos_q <= '0;
    end else begin
      inj_pos_q <= link_wdata[9:0];
    end
  end

  // ARM falls in the cycle after a successful START, once the queue has taken
  // the descriptor. A dropped START leaves it set for the next one.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      arm_q <= 1'b0;
    end else if (write && link_addr == ADDR_INJ_CTRL) begin
      arm_q <= link_wdata[0];
    end else if (job_push) begin
      arm_q <= 1'b0;
    end
  end

  assign job_len = len_q;
  assign job_tol_score = tol_score_q;
  assign job_tol_out = tol_out_q;
  assign job_inj_arm = arm_q;
  assign job_inj_field = inj_setting_q[1:0];
  assign job_inj_beat = inj_setting_q[3:2];
  assign job_inj_bit = inj_setting_q[10:4];
  assign job_inj_pos = inj_pos_q;

  // Status and interrupts
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      nan_seen_q <= 1'b0;
      start_dropped_q <= 1'b0;
      len_error_q <= 1'b0;
    end else begin
      nan_seen_q <= nan_seen || (nan_seen_q && !clear_status);
      start_dropped_q <= start_dropped || (start_dropped_q && !clear_status);
      len_error_q <= start_len_error || (len_error_q && !clear_status);
    end
  end

  logic [3:0] irq_set;
  logic [3:0] irq_clear;

  assign irq_set[IRQ_DONE] = job_done;
  assign irq_set[IRQ_SCORE] = |score_flag_q;
  assign irq_set[IRQ_OUTPUT] = |out_flag_q;
  assign irq_set[IRQ_ERROR] = start_dropped || start_len_error;
  assign irq_clear = write && link_addr == ADDR_IRQ_STATUS ? link_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      irq_en_q <= '0;
      irq_status_q <= '0;
      irq_level <= 1'b0;
    end else begin
      if (write && link_addr == ADDR_IRQ_EN) begin
        irq_en_q <= link_wdata[3:0];
      end
      irq_status_q <= irq_set | (irq_status_q & ~irq_clear);
      irq_level <= |(irq_status_q & irq_en_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      jobs_done_q <= '0;
    end else if (job_done) begin
      jobs_done_q <= jobs_done_q + 16'd1;
    end
  end

  // Flag inputs
  // The flags arrive from slices across the die, so we register them here
  // before decoding.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      score_flag_q <= '0;
      out_flag_q <= '0;
    end else begin
      score_flag_q <= score_flag;
      out_flag_q <= out_flag;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      score_bank_q[lane] <= score_flag_bank[3*lane +: 3];
      score_group_q[lane] <= score_flag_group[3*lane +: 3];
      out_group_q[lane] <= out_flag_group[3*lane +: 3];
    end
  end

  // Flag bitmaps
  for (genvar lane = 0; lane < 8; lane++) begin : g_score_bits
    logic        bits_clk;
    logic [63:0] bits_set;
    logic [63:0] bits;

    clock_gate u_bits_gate (
      .clk      (clk),
      .enable   (!core_rst_n || clear_flags || score_flag_q[lane]),
      .scan_en  (scan_en),
      .gated_clk(bits_clk)
    );

    assign bits_set = score_flag_q[lane] ? 64'd1 << {score_bank_q[lane], score_group_q[lane]} : 64'd0;

    always_ff @(posedge bits_clk) begin
      if (!core_rst_n) begin
        bits <= '0;
      end else begin
        bits <= bits_set | (clear_flags ? 64'd0 : bits);
      end
    end

    assign score_bits[lane] = bits;
  end

  logic        out_bits_clk;
  logic [63:0] out_bits_set;

  clock_gate u_out_bits_gate (
    .clk      (clk),
    .enable   (!core_rst_n || clear_flags || |out_flag_q),
    .scan_en  (scan_en),
    .gated_clk(out_bits_clk)
  );

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      out_bits_set[8*lane +: 8] = out_flag_q[lane] ? 8'd1 << out_group_q[lane] : 8'd0;
    end
  end

  always_ff @(posedge out_bits_clk) begin
    if (!core_rst_n) begin
      out_bits <= '0;
    end else begin
      out_bits <= out_bits_set | (clear_flags ? 64'd0 : out_bits);
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    case (link_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {25'd0, len_error_q, start_dropped_q, nan_seen_q, queue_count, busy};
      ADDR_LEN: read_value = {21'd0, len_q};
      ADDR_TOL_SCORE: read_value = tol_score_q;
      ADDR_TOL_OUT: read_value = tol_out_q;
      ADDR_INJ_CTRL: read_value = {20'd0, inj_setting_q, arm_q};
      ADDR_INJ_POS: read_value = {22'd0, inj_pos_q};
      ADDR_IRQ_EN: read_value = {28'd0, irq_en_q};
      ADDR_IRQ_STATUS: read_value = {28'd0, irq_status_q};
      ADDR_JOBS_DONE: read_value = {16'd0, jobs_done_q};
      ADDR_OUT_FLAGS0: read_value = out_bits[31:0];
      ADDR_OUT_FLAGS1: read_value = out_bits[63:32];
      ADDR_CONFIG: read_value = 32'(LANE_WIDTH);
      default: begin
        if (link_addr[7:6] == 2'b01 && link_addr[1:0] == 2'b00) begin
          read_value = link_addr[2] ? score_bits[link_addr[5:3]][63:32] : score_bits[link_addr[5:3]][31:0];
        end
      end
    endcase
  end

  // The holding register has no reset, so that a reset here never moves data
  // that the register side may be sampling. It loads once per access.
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk      (clk),
    .enable   (access),
    .scan_en  (scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    link_rdata <= link_we ? 32'd0 : read_value;
  end

  // Handshake and queue checks
  // An access happens only in the first cycle of a request, so a request that
  // stays high is never served twice.
  assert property (@(posedge clk) disable iff (!half_rst_n) access |-> !$past(req_seen));

  assert property (@(posedge clk) disable iff (!core_rst_n) job_push |-> job_len != 11'd0 && job_len <= 11'd1024);

endmodule
