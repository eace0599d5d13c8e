// Predicted output checksum c and the output check at the end of each tile group.
// We sum the accumulators as they are read in the pass that follows the group's
// last update, compare the sum with c and load it into c. The update of c for a
// value step starts two cycles after the step's last slot, so that a step right
// after a group end already sees the new c, and writes c three cycles later.
module lane_output_check #(
  parameter int WIDTH = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [36*WIDTH-1:0] read_values,
  input  logic                sum_valid,
  input  logic                sum_first,
  input  logic                sum_last,
  input  logic                update_start,
  input  logic                update_pos_valid,
  input  logic [15:0]         update_p,
  input  logic [15:0]         update_alpha,
  input  logic                update_alpha_zero,
  input  logic [31:0]         update_row_sum,
  input  logic [31:0]         tol_out,
  input  logic [2:0]          group,
  output logic                out_flag,
  output logic [2:0]          out_flag_group
);

  localparam int GROUPS = WIDTH / 4;

  logic signed [37:0] partial [GROUPS];
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;

  logic signed [41:0] output_sum;
  logic signed [41:0] output_sum_next;
  logic               sum_done;

  logic signed [41:0] checksum;
  logic signed [41:0] checksum_source;
  logic signed [41:0] checksum_operand;
  logic               operand_write;
  logic signed [46:0] checksum_partial [4];
  logic signed [36:0] row_partial [4];
  logic               product_write;
  logic signed [57:0] checksum_product;
  logic signed [47:0] row_product;
  logic               checksum_write;

  logic signed [42:0] difference;
  logic               difference_valid;
  logic signed [43:0] limit;

  // sum of the accumulators
  for (genvar g = 0; g < GROUPS; g++) begin : g_partial
    always_ff @(posedge clk) begin
      partial[g] <= $signed(read_values[36*(4*g) +: 36])
                  + $signed(read_values[36*(4*g+1) +: 36])
                  + $signed(read_values[36*(4*g+2) +: 36])
                  + $signed(read_values[36*(4*g+3) +: 36]);
    end
  end

  always_comb begin
    output_sum_next = partial_first ? 42'sd0 : output_sum;
    for (int g = 0; g < GROUPS; g++) begin
      output_sum_next = output_sum_next + partial[g];
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      output_sum <= output_sum_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      sum_done <= 1'b0;
    end else begin
      partial_valid <= sum_valid;
      partial_first <= sum_valid & sum_first;
      partial_last <= sum_valid & sum_last;
      sum_done <= partial_last;
    end
  end

  // update of c
  // We register the source of c first, so that the select on the pass's sum
  // stays out of the multiplier's cycle.
  assign checksum_source = sum_done ? output_sum : checksum;

  always_ff @(posedge clk) begin
    checksum_operand <= update_alpha_zero ? 42'sd0 : checksum_source;
  end

  // c times alpha and p times VS, by four-bit digits of alpha and p
  for (genvar k = 0; k < 4; k++) begin : g_product
    always_ff @(posedge clk) begin
      checksum_partial[k] <= checksum_operand * $signed({1'b0, update_alpha[4*k +: 4]});
      row_partial[k] <= $signed({1'b0, update_p[4*k +: 4]}) * $signed(update_row_sum);
    end
  end

  always_ff @(posedge clk) begin
    checksum_product <= (checksum_partial[3] <<< 12) + (checksum_partial[2] <<< 8) + (checksum_partial[1] <<< 4) + checksum_partial[0];
    row_product <= (row_partial[3] <<< 12) + (row_partial[2] <<< 8) + (row_partial[1] <<< 4) + row_partial[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_write <= 1'b0;
      product_write <= 1'b0;
      checksum_write <= 1'b0;
      checksum <= '0;
    end else begin
      operand_write <= update_start & update_pos_valid;
      product_write <= operand_write;
      checksum_write <= product_write;
      if (checksum_write) begin
        checksum <= $signed(checksum_product[56:15]) + $signed(row_product[47:8]);
      end else if (sum_done) begin
        checksum <= output_sum;
      end
    end
  end

  // compare with the tolerance
  always_ff @(posedge clk) begin
    difference <= output_sum - checksum;
  end

  assign limit = {12'd0, tol_out};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      out_flag <= 1'b0;
      out_flag_group <= '0;
    end else begin
      difference_valid <= sum_done;
      out_flag <= difference_valid && (difference > limit || difference < -limit);
      if (difference_valid) begin
        out_flag_group <= group;
      end
    end
  end

  no_collision : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(checksum_write && sum_done));

endmodule
