// Register block: the register-port half in reg_clk and the register file in clk.
module reg_block #(
  parameter int LANE_WIDTH = attn_config::LANE_WIDTH
) (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic        reg_side_rst_n,
  input  logic        core_rst_in_reg_n,
  input  logic        reg_rst_in_core_n,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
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

  logic        link_req;
  logic        link_we;
  logic [7:0]  link_addr;
  logic [31:0] link_wdata;
  logic        link_ack;
  logic [31:0] link_rdata;
  logic        irq_level;

  reg_bus_side u_bus_side (
    .reg_clk          (reg_clk),
    .scan_en          (scan_en),
    .reg_side_rst_n   (reg_side_rst_n),
    .core_rst_in_reg_n(core_rst_in_reg_n),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_irq          (reg_irq),
    .link_req         (link_req),
    .link_we          (link_we),
    .link_addr        (link_addr),
    .link_wdata       (link_wdata),
    .link_ack         (link_ack),
    .link_rdata       (link_rdata),
    .irq_level        (irq_level)
  );

  reg_core_side #(
    .LANE_WIDTH(LANE_WIDTH)
  ) u_core_side (
    .clk              (clk),
    .scan_en          (scan_en),
    .core_rst_n       (core_rst_n),
    .reg_rst_in_core_n(reg_rst_in_core_n),
    .link_req         (link_req),
    .link_we          (link_we),
    .link_addr        (link_addr),
    .link_wdata       (link_wdata),
    .link_ack         (link_ack),
    .link_rdata       (link_rdata),
    .irq_level        (irq_level),
    .job_push         (job_push),
    .job_len          (job_len),
    .job_tol_score    (job_tol_score),
    .job_tol_out      (job_tol_out),
    .job_inj_arm      (job_inj_arm),
    .job_inj_field    (job_inj_field),
    .job_inj_beat     (job_inj_beat),
    .job_inj_bit      (job_inj_bit),
    .job_inj_pos      (job_inj_pos),
    .queue_count      (queue_count),
    .busy             (busy),
    .nan_seen         (nan_seen),
    .job_done         (job_done),
    .score_flag       (score_flag),
    .score_flag_bank  (score_flag_bank),
    .score_flag_group (score_flag_group),
    .out_flag         (out_flag),
    .out_flag_group   (out_flag_group)
  );

endmodule
