// Serial restoring division R = floor((2^31 - 1) / Lm), one quotient bit a cycle.
// We first cut l to its top sixteen bits Lm and keep the shift k for the
// exponent of the output. The dividend's low sixteen bits are all ones, so each
// step shifts a one into the remainder.
module lane_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [25:0] running_sum,
  output logic [15:0] reciprocal,
  output logic [3:0]  shift,
  output logic        busy
);

  logic [4:0]  top;
  logic [3:0]  start_shift;
  logic [15:0] divisor;
  logic [15:0] remainder;
  logic [16:0] trial;
  logic [16:0] reduced;
  logic [3:0]  count;

  // leading one of l
  always_comb begin
    top = 5'd15;
    for (int i = 16; i < 26; i++) begin
      if (running_sum[i]) begin
        top = 5'(i);
      end
    end
  end

  assign start_shift = 4'(top - 5'd15);

  // quotient bits
  assign trial = {remainder, 1'b1};
  assign reduced = trial - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= 16'(running_sum >> start_shift);
      remainder <= 16'h7FFF;
      shift <= start_shift;
    end else if (busy) begin
      if (!reduced[16]) begin
        remainder <= reduced[15:0];
      end else begin
        remainder <= trial[15:0];
      end
      reciprocal <= {reciprocal[14:0], !reduced[16]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= '0;
    end else if (busy) begin
      busy <= (count != 4'd15);
      count <= count + 4'd1;
    end
  end

endmodule
