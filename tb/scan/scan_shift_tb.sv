// Scan shift bench: random bits into every chain, with each cycle's inputs and outputs written out
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 8;
`endif
  localparam real HALF_PERIOD = 5.0;
  localparam int RESET_CYCLES = 32;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both clocks in phase, as the shift mode runs them
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) reg_clk = ~reg_clk;

  // Functional inputs are left open. They must not reach the chains while
  // scan_en is high, so the unknowns they carry test that too.
`ifdef SCAN_TOP
  yorkton_attn dut (
    .clk, .reg_clk, .rst_n, .reg_rst_n, .scan_en, .test_mode, .scan_in, .scan_out
  );
`else
  attn_slice dut (
    .clk, .rst_n, .scan_en, .test_mode, .scan_in, .scan_out
  );
`endif

  int cycles;
  int seed;
  logic [CHAINS-1:0] observed;
  string capture;
  int file;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0)
      $fatal(1, "no +cycles=N");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("capture=%s", capture))
      $fatal(1, "no +capture=FILE");
    file = $fopen(capture, "w");
    if (file == 0)
      $fatal(1, "cannot write %s", capture);
    void'($urandom(seed));

    // Resets held for their minimum length with both clocks running, then released
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Line k holds the bits driven into the chains for the rising edge after
    // it and the chain outputs left by the edges before it. The outputs are
    // read just ahead of that rising edge, as a register of the next level
    // takes them, since a chain that ends in a lockup latch changes in the
    // low phase.
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      scan_in = CHAINS'($urandom());
      #(HALF_PERIOD - 0.01);
      observed = scan_out;
      $fwrite(file, "%0d %b %b\n", k, scan_in, observed);
    end
    $fwrite(file, "END %0d\n", cycles);
    $fclose(file);
    $display("scan shift capture: %0d cycles, %0d chains, seed %0d", cycles, CHAINS, seed);
    $finish;
  end

endmodule
