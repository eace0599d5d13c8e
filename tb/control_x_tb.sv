// Four-state check that no control output of the unit is unknown after reset
`timescale 1ns/1ps
module control_x_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [255:0] res_data;
  logic [31:0] reg_rdata;
  logic [8:0] scan_out;
  logic fill_ready;
  logic res_valid;
  logic reg_ack;
  logic reg_irq;
  int unknown_cycles = 0;
  bit skip_reset;

  always #0.476 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  yorkton_attn dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_data ('0),
    .res_valid (res_valid),
    .res_ready (1'b1),
    .res_data  (res_data),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  ('0),
    .reg_wdata ('0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // Reset, then watch the control outputs
  // +skip_reset leaves both resets released from the start, which must fail.
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
    end else begin
      repeat (40) @(posedge clk);
      #50;
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
    end
    repeat (200) @(posedge reg_clk);
    if (unknown_cycles != 0) begin
      $display("CONTROL X FAIL: %0d reg_clk cycles with an unknown control output", unknown_cycles);
      $fatal(1);
    end
    $display("CONTROL X PASS: fill_ready, res_valid, reg_ack and reg_irq known for 200 reg_clk cycles after reset");
    $finish;
  end

  always @(negedge reg_clk) begin
    if (rst_n && reg_rst_n && $isunknown({fill_ready, res_valid, reg_ack, reg_irq})) begin
      unknown_cycles++;
    end
  end

endmodule
