// Fixed-point exp(-D * 2^-21) in units of 2^-15, three register stages.
// We scale the quotient by log2(e), look up the two table entries around the
// fraction and interpolate, then shift by the integer part.
module lane_exponential (
  input  logic        clk,
  input  logic [13:0] quotient,
  input  logic        saturate,
  output logic [15:0] result
);

  logic [24:0] scaled;

  logic [4:0]  integer_part;
  logic [4:0]  table_index;
  logic [4:0]  remainder;
  logic        zero_scale;

  logic [16:0] upper;
  logic [10:0] step;
  logic [15:0] step_product;

  logic [16:0] interpolated_upper;
  logic [10:0] interpolated_step;
  logic [4:0]  result_shift;
  logic        zero_result;

  logic [16:0] mantissa;

  // log2(e) in units of 2^-10
  assign scaled = quotient * 11'd1477;

  always_ff @(posedge clk) begin
    integer_part <= scaled[24:20];
    table_index <= scaled[19:15];
    remainder <= scaled[14:10];
    zero_scale <= saturate;
  end

  // T[j] and T[j] - T[j+1]
  always_comb begin
    case (table_index)
      5'd0:    upper = 17'd65536;
      5'd1:    upper = 17'd64132;
      5'd2:    upper = 17'd62757;
      5'd3:    upper = 17'd61413;
      5'd4:    upper = 17'd60097;
      5'd5:    upper = 17'd58809;
      5'd6:    upper = 17'd57549;
      5'd7:    upper = 17'd56316;
      5'd8:    upper = 17'd55109;
      5'd9:    upper = 17'd53928;
      5'd10:   upper = 17'd52773;
      5'd11:   upper = 17'd51642;
      5'd12:   upper = 17'd50535;
      5'd13:   upper = 17'd49452;
      5'd14:   upper = 17'd48393;
      5'd15:   upper = 17'd47356;
      5'd16:   upper = 17'd46341;
      5'd17:   upper = 17'd45348;
      5'd18:   upper = 17'd44376;
      5'd19:   upper = 17'd43425;
      5'd20:   upper = 17'd42495;
      5'd21:   upper = 17'd41584;
      5'd22:   upper = 17'd40693;
      5'd23:   upper = 17'd39821;
      5'd24:   upper = 17'd38968;
      5'd25:   upper = 17'd38133;
      5'd26:   upper = 17'd37316;
      5'd27:   upper = 17'd36516;
      5'd28:   upper = 17'd35734;
      5'd29:   upper = 17'd34968;
      5'd30:   upper = 17'd34219;
      default: upper = 17'd33486;
    endcase
  end

  always_comb begin
    case (table_index)
      5'd0:    step = 11'd1404;
      5'd1:    step = 11'd1375;
      5'd2:    step = 11'd1344;
      5'd3:    step = 11'd1316;
      5'd4:    step = 11'd1288;
      5'd5:    step = 11'd1260;
      5'd6:    step = 11'd1233;
      5'd7:    step = 11'd1207;
      5'd8:    step = 11'd1181;
      5'd9:    step = 11'd1155;
      5'd10:   step = 11'd1131;
      5'd11:   step = 11'd1107;
      5'd12:   step = 11'd1083;
      5'd13:   step = 11'd1059;
      5'd14:   step = 11'd1037;
      5'd15:   step = 11'd1015;
      5'd16:   step = 11'd993;
      5'd17:   step = 11'd972;
      5'd18:   step = 11'd951;
      5'd19:   step = 11'd930;
      5'd20:   step = 11'd911;
      5'd21:   step = 11'd891;
      5'd22:   step = 11'd872;
      5'd23:   step = 11'd853;
      5'd24:   step = 11'd835;
      5'd25:   step = 11'd817;
      5'd26:   step = 11'd800;
      5'd27:   step = 11'd782;
      5'd28:   step = 11'd766;
      5'd29:   step = 11'd749;
      5'd30:   step = 11'd733;
      default: step = 11'd718;
    endcase
  end

  assign step_product = step * remainder;

  always_ff @(posedge clk) begin
    interpolated_upper <= upper;
    interpolated_step <= step_product[15:5];
    result_shift <= integer_part;
    zero_result <= zero_scale;
  end

  // interpolation and scale
  assign mantissa = interpolated_upper - {6'd0, interpolated_step};

  always_ff @(posedge clk) begin
    if (zero_result || result_shift > 5'd15) begin
      result <= 16'd0;
    end else begin
      result <= 16'(mantissa >> (result_shift + 5'd1));
    end
  end

endmodule
