// Score check: per bank, the tile's valid scores less the query times the key sums.
// Tiles of the eight banks are visited interleaved, so we keep one running
// difference per bank, restart it at entry 0 and test it at entry 15. A tile
// without a valid position is not flagged. The score waits a cycle for the key
// sum product, which settles one cycle after the score.
module lane_score_check (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               score_valid,
  input  logic signed [42:0] score,
  input  logic signed [44:0] key_sum_product,
  input  logic               pos_valid,
  input  logic               job_first,
  input  logic [2:0]         bank,
  input  logic [3:0]         entry,
  input  logic [2:0]         group,
  input  logic [31:0]        tol_score,
  output logic               score_flag,
  output logic [2:0]         score_flag_bank,
  output logic [2:0]         score_flag_group
);

  logic signed [42:0] held_score;
  logic               held_valid;
  logic               held_pos_valid;
  logic               held_job_first;
  logic [2:0]         held_bank;
  logic [3:0]         held_entry;
  logic [2:0]         held_group;

  logic signed [45:0] term;
  logic               term_valid;
  logic               term_pos_valid;
  logic [2:0]         term_bank;
  logic [3:0]         term_entry;
  logic [2:0]         term_group;
  logic [31:0]        tolerance;

  logic signed [48:0] difference [8];
  logic [7:0]         seen;
  logic signed [48:0] total;
  logic               total_seen;

  logic signed [48:0] check_value;
  logic               check_valid;
  logic [2:0]         check_bank;
  logic [2:0]         check_group;
  logic signed [49:0] check_limit;

  // held score
  always_ff @(posedge clk) begin
    held_score <= score;
    held_pos_valid <= pos_valid;
    held_job_first <= job_first;
    held_bank <= bank;
    held_entry <= entry;
    held_group <= group;
  end

  // score less key sum product
  always_ff @(posedge clk) begin
    term <= (held_pos_valid ? $signed({{3{held_score[42]}}, held_score}) : 46'sd0) - $signed({key_sum_product[44], key_sum_product});
    term_bank <= held_bank;
    term_entry <= held_entry;
    term_group <= held_group;
    term_pos_valid <= held_pos_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      term_valid <= 1'b0;
      tolerance <= '0;
    end else begin
      held_valid <= score_valid;
      term_valid <= held_valid;
      // The last check of the previous job is done by now, and the top still holds tol_score.
      if (held_valid && held_job_first) begin
        tolerance <= tol_score;
      end
    end
  end

  // running difference per bank
  assign total = (term_entry == 4'd0 ? 49'sd0 : difference[term_bank]) + $signed({{3{term[45]}}, term});
  assign total_seen = (term_entry == 4'd0 ? 1'b0 : seen[term_bank]) | term_pos_valid;

  always_ff @(posedge clk) begin
    if (term_valid) begin
      difference[term_bank] <= total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= '0;
      check_valid <= 1'b0;
    end else begin
      if (term_valid) begin
        seen[term_bank] <= total_seen;
      end
      check_valid <= term_valid & (term_entry == 4'd15) & total_seen;
    end
  end

  always_ff @(posedge clk) begin
    check_value <= total;
    check_bank <= term_bank;
    check_group <= term_group;
  end

  // compare with the tolerance
  assign check_limit = {18'd0, tolerance};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_flag <= 1'b0;
      score_flag_bank <= '0;
      score_flag_group <= '0;
    end else begin
      score_flag <= check_valid && (check_value > check_limit || check_value < -check_limit);
      if (check_valid) begin
        score_flag_bank <= check_bank;
        score_flag_group <= check_group;
      end
    end
  end

endmodule
