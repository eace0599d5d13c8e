// One update unit: SLOTS output accumulators o with their update and normalization.
// A value cycle reads the slot's accumulator, the next cycle multiplies it by
// alpha and forms floor(p * V / 2^8), and the third adds both and writes the
// slot back, before the step after reads it again. A normalization cycle runs
// |o| * R through the same multiplier and on to BF16 rounding.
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

  logic signed [35:0] operand;
  logic               inverted;
  logic [7:0]         operand_value_code;

  logic               value_sign;
  logic [3:0]         value_mantissa;
  logic [3:0]         value_shift;
  logic [19:0]        scaled_p;
  logic [33:0]        weighted;
  logic signed [34:0] weighted_signed;

  logic signed [51:0] product;
  logic signed [26:0] weighted_value;
  logic               product_sign;
  logic signed [35:0] scaled;
  logic signed [35:0] updated;

  assign read_value = accumulator[read_slot];

  // A negative o is inverted for normalization, and R is added once to the product to make |o| * R.
  always_ff @(posedge clk) begin
    if (normalize && read_value[35]) begin
      operand <= ~read_value;
    end else if (!normalize && alpha_zero) begin
      operand <= '0;
    end else begin
      operand <= read_value;
    end
    inverted <= normalize & read_value[35];
    operand_value_code <= value_code;
  end

  // o times alpha or |o| times R, and floor(p * V / 2^8)
  lane_e4m3_decode u_value (
    .code     (operand_value_code),
    .sign     (value_sign),
    .mantissa (value_mantissa),
    .shift    (value_shift)
  );

  assign scaled_p = p * value_mantissa;
  assign weighted = {14'd0, scaled_p} << value_shift;
  assign weighted_signed = value_sign ? -$signed({1'b0, weighted}) : $signed({1'b0, weighted});

  always_ff @(posedge clk) begin
    product <= operand * $signed({1'b0, factor}) + $signed({36'd0, inverted ? factor : 16'd0});
    weighted_value <= weighted_signed[34:8];
    product_sign <= inverted;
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
