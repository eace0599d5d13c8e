// BF16 rounding of |P| * 2^-(32+k), nearest even, over two cycles.
// The first cycle finds the leading one and the round and sticky bits, the
// second adds the rounding increment and forms the exponent t + 95 - k.
module lane_bf16_round (
  input  logic        clk,
  input  logic [50:0] magnitude,
  input  logic        sign,
  input  logic [3:0]  shift,
  output logic [15:0] result
);

  logic [5:0]  top;
  logic [50:0] normalized;
  logic        round_bit;
  logic        sticky;

  logic        result_sign;
  logic        result_zero;
  logic [5:0]  result_top;
  logic [6:0]  fraction;
  logic        increment;

  logic [8:0]  rounded;
  logic [7:0]  exponent;

  // leading one, round and sticky bits
  always_comb begin
    top = 6'd0;
    for (int i = 1; i < 51; i++) begin
      if (magnitude[i]) begin
        top = 6'(i);
      end
    end
  end

  assign normalized = magnitude << (6'd50 - top);
  assign round_bit = normalized[42];
  assign sticky = |normalized[41:0];

  always_ff @(posedge clk) begin
    result_sign <= sign;
    result_zero <= (magnitude == '0);
    result_top <= top;
    fraction <= normalized[49:43];
    increment <= round_bit & (sticky | normalized[43]);
  end

  // rounding and exponent
  assign rounded = {2'b01, fraction} + {8'd0, increment};
  assign exponent = {2'b00, result_top} + 8'd95 - {4'd0, shift} + {7'd0, rounded[8]};

  always_comb begin
    if (result_zero) begin
      result = 16'h0000;
    end else begin
      result = {result_sign, exponent, rounded[6:0]};
    end
  end

endmodule
