// Exact raw score of a key step, WIDTH products per cycle.
// We decode and multiply the mantissas in the first stage, align and add groups
// of four products in the second, and accumulate the step in the third.
module lane_score #(
  parameter int WIDTH = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                chunk_valid,
  input  logic                chunk_first,
  input  logic                chunk_last,
  input  logic [8*WIDTH-1:0]  query,
  input  logic [8*WIDTH-1:0]  key,
  output logic signed [42:0]  score,
  output logic                score_valid
);

  localparam int GROUPS = WIDTH / 4;

  logic       product_sign [WIDTH];
  logic [7:0] product_mantissa [WIDTH];
  logic [4:0] product_shift [WIDTH];
  logic       product_valid;
  logic       product_first;
  logic       product_last;

  logic signed [38:0] group_sum [GROUPS];
  logic               group_valid;
  logic               group_first;
  logic               group_last;

  logic signed [42:0] step_sum;

  // mantissa products
  for (genvar e = 0; e < WIDTH; e++) begin : g_element
    logic       query_sign;
    logic [3:0] query_mantissa;
    logic [3:0] query_shift;
    logic       key_sign;
    logic [3:0] key_mantissa;
    logic [3:0] key_shift;

    lane_e4m3_decode u_query (
      .code     (query[8*e +: 8]),
      .sign     (query_sign),
      .mantissa (query_mantissa),
      .shift    (query_shift)
    );

    lane_e4m3_decode u_key (
      .code     (key[8*e +: 8]),
      .sign     (key_sign),
      .mantissa (key_mantissa),
      .shift    (key_shift)
    );

    always_ff @(posedge clk) begin
      product_sign[e] <= query_sign ^ key_sign;
      product_mantissa[e] <= query_mantissa * key_mantissa;
      product_shift[e] <= {1'b0, query_shift} + {1'b0, key_shift};
    end
  end

  // aligned group sums
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic signed [36:0] term [4];
    logic signed [38:0] sum;

    for (genvar i = 0; i < 4; i++) begin : g_term
      logic [35:0] magnitude;

      assign magnitude = {28'd0, product_mantissa[4*g+i]} << product_shift[4*g+i];
      assign term[i] = product_sign[4*g+i] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
    end

    assign sum = term[0] + term[1] + term[2] + term[3];

    always_ff @(posedge clk) begin
      group_sum[g] <= sum;
    end
  end

  // step accumulation
  always_comb begin
    step_sum = group_first ? 43'sd0 : score;
    for (int g = 0; g < GROUPS; g++) begin
      step_sum = step_sum + group_sum[g];
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      score <= step_sum;
    end
  end

  // pipeline control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
      score_valid <= 1'b0;
    end else begin
      product_valid <= chunk_valid;
      product_first <= chunk_valid & chunk_first;
      product_last <= chunk_valid & chunk_last;
      group_valid <= product_valid;
      group_first <= product_first;
      group_last <= product_last;
      score_valid <= group_last;
    end
  end

endmodule
