// BF16 rounding of |P| * 2^-(32+k), nearest even, over three cycles.
// The first cycle finds the leading and the trailing one, the second aligns the
// magnitude to the leading one and takes the round and sticky bits, and the
// third adds the rounding increment and forms the exponent t + 95 - k. The
// sticky bit is set when the trailing one lies nine or more places below the
// leading one, which spares the alignment all but its top eight bits.
module lane_bf16_round (
  input  logic        clk,
  input  logic [50:0] magnitude,
  input  logic        sign,
  input  logic [3:0]  shift,
  output logic [15:0] result
);

  logic [5:0]  top;
  logic [5:0]  bottom;
  logic [50:0] leading_magnitude;
  logic [5:0]  leading_top;
  logic [5:0]  leading_bottom;
  logic        leading_sign;
  logic        leading_zero;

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

  // leading and trailing one
  always_comb begin
    top = 6'd0;
    for (int i = 1; i < 51; i++) begin
      if (magnitude[i]) begin
        top = 6'(i);
      end
    end
  end

  always_comb begin
    bottom = 6'd0;
    for (int i = 50; i >= 0; i--) begin
      if (magnitude[i]) begin
        bottom = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    leading_magnitude <= magnitude;
    leading_top <= top;
    leading_bottom <= bottom;
    leading_sign <= sign;
    leading_zero <= (magnitude == '0);
  end

  // alignment, round and sticky bits
  assign normalized = leading_magnitude << (6'd50 - leading_top);
  assign round_bit = normalized[42];
  assign sticky = ({1'b0, leading_bottom} + 7'd9 <= {1'b0, leading_top});

  always_ff @(posedge clk) begin
    result_sign <= leading_sign;
    result_zero <= leading_zero;
    result_top <= leading_top;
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
