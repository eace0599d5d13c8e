// One update unit: SLOTS output accumulators o with their update and normalization.
// A value cycle reads the slot's accumulator, the next cycle multiplies it by
// each four-bit digit of alpha and forms p * V, the third adds the four
// products and floors p * V / 2^8, and the fourth adds both and writes the slot
// back, before the step after reads it again. A normalization cycle runs
// |o| * R through the same multipliers and on to BF16 rounding.
module lane_update_unit #(
  parameter int SLOTS = 4
) (
  input  logic                     clk,
  input  logic [SLOTS-1:0]         slot_clk,
  input  logic [$clog2(SLOTS)-1:0] read_slot,
  input  logic                     normalize,
  input  logic                     alpha_zero,
  input  logic [7:0]               value_code,
  input  logic [15:0]              factor,
  input  logic [15:0]              p,
  input  logic [3:0]               reciprocal_shift,
  output logic signed [35:0]       read_value,
  output logic [15:0]              result
);

  logic signed [35:0] accumulator [SLOTS];

  logic               code_sign;
  logic [3:0]         code_mantissa;
  logic [3:0]         code_shift;

  logic signed [35:0] operand;
  logic               inverted;
  logic [15:0]        operand_factor;
  logic               value_sign;
  logic [3:0]         value_mantissa;
  logic [3:0]         value_shift;

  logic signed [40:0] partial [4];
  logic               partial_inverted;
  logic [19:0]        scaled_p;
  logic [33:0]        shifted_p;
  logic [33:0]        weighted;
  logic               weighted_sign;
  logic signed [34:0] weighted_signed;

  logic signed [51:0] product;
  logic signed [26:0] weighted_value;
  logic               product_sign;
  logic signed [35:0] scaled;
  logic signed [35:0] updated;

  assign read_value = accumulator[read_slot];

  // read stage
  lane_e4m3_decode u_value (
    .code     (value_code),
    .sign     (code_sign),
    .mantissa (code_mantissa),
    .shift    (code_shift)
  );

  // A negative o is inverted for normalization, and R is added once to the product to make |o| * R.
  // Each unit keeps its own copy of the factor, which keeps the fan-out of its bits to one multiplier.
  always_ff @(posedge clk) begin
    if (normalize && read_value[35]) begin
      operand <= ~read_value;
    end else if (!normalize && alpha_zero) begin
      operand <= '0;
    end else begin
      operand <= read_value;
    end
    inverted <= normalize & read_value[35];
    operand_factor <= factor;
    value_sign <= code_sign;
    value_mantissa <= code_mantissa;
    value_shift <= code_shift;
  end

  // partial products and p * V
  always_ff @(posedge clk) begin
    partial[0] <= operand * $signed({1'b0, operand_factor[3:0]}) + $signed({25'd0, inverted ? operand_factor : 16'd0});
  end

  for (genvar k = 1; k < 4; k++) begin : g_partial
    always_ff @(posedge clk) begin
      partial[k] <= operand * $signed({1'b0, operand_factor[4*k +: 4]});
    end
  end

  assign scaled_p = p * value_mantissa;
  assign shifted_p = {14'd0, scaled_p} << value_shift;

  always_ff @(posedge clk) begin
    partial_inverted <= inverted;
    weighted <= shifted_p;
    weighted_sign <= value_sign;
  end

  // product and floor(p * V / 2^8)
  assign weighted_signed = weighted_sign ? -$signed({1'b0, weighted}) : $signed({1'b0, weighted});

  always_ff @(posedge clk) begin
    product <= (partial[3] <<< 12) + (partial[2] <<< 8) + (partial[1] <<< 4) + partial[0];
    weighted_value <= weighted_signed[34:8];
    product_sign <= partial_inverted;
  end

  // write back
  assign scaled = product[50:15];
  assign updated = scaled + weighted_value;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic signed [35:0] stored;

    always_ff @(posedge slot_clk[s]) begin
      stored <= updated;
    end

    assign accumulator[s] = stored;
  end

  // normalized output
  lane_bf16_round u_round (
    .clk       (clk),
    .magnitude (product[50:0]),
    .sign      (product_sign),
    .shift     (reciprocal_shift),
    .result    (result)
  );

endmodule
