// E4M3 code as sign, four-bit mantissa and left shift, with NaN read as zero
module lane_e4m3_decode (
  input  logic [7:0] code,
  output logic       sign,
  output logic [3:0] mantissa,
  output logic [3:0] shift
);

  logic [3:0] exponent;
  logic       is_nan;

  assign exponent = code[6:3];
  assign is_nan = (code[6:0] == 7'h7F);
  assign sign = code[7];

  always_comb begin
    if (is_nan) begin
      mantissa = 4'd0;
      shift = 4'd0;
    end else if (exponent == 4'd0) begin
      mantissa = {1'b0, code[2:0]};
      shift = 4'd0;
    end else begin
      mantissa = {1'b1, code[2:0]};
      shift = exponent - 4'd1;
    end
  end

endmodule
