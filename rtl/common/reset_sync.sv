// Reset synchronizer: asserts asynchronously, releases after two clock edges.
// test_mode hands the raw reset straight through so that scan controls it.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic test_mode_n;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass multiplexer as one AND-OR cell: rst_n_out = test_mode ? rst_n_in
  // : stage2. Written as logic, synthesis mapped it to an OR-AND cell with a
  // consensus term (stage2 | rst_n_in) whose arc from rst_n_in stays timed
  // with test_mode held at 0. In this cell each input reaches the output
  // through its own AND term, so holding test_mode at 0 cuts the arc from
  // rst_n_in, and holding it at 1 cuts the arc from stage2.
  assign test_mode_n = ~test_mode;

  AO22x2_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(test_mode_n),
    .B2(stage2),
    .Y (rst_n_out)
  );

endmodule
