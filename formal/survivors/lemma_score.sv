// Two score pipelines whose inputs agree in every cycle in which chunk_valid is high
`default_nettype none
module lemma_score (
  input logic        clk,
  input logic        reset_choice,
  input logic        chunk_valid,
  input logic        chunk_first_gold,
  input logic        chunk_first_other,
  input logic        chunk_last_gold,
  input logic        chunk_last_other,
  input logic [31:0] query_gold,
  input logic [31:0] query_other,
  input logic [31:0] key_gold,
  input logic [31:0] key_other
);

  // inputs of a valid chunk agree, as the lane proof of mutant 25 shows them
  // With DROP_VALID_INPUTS they may differ in a valid chunk.
  logic        chunk_first_mutant;
  logic        chunk_last_mutant;
  logic [31:0] query_mutant;
  logic [31:0] key_mutant;
  logic        same;

`ifdef DROP_VALID_INPUTS
  assign same = 1'b0;
`else
  assign same = chunk_valid;
`endif
  assign chunk_first_mutant = same ? chunk_first_gold : chunk_first_other;
  assign chunk_last_mutant = same ? chunk_last_gold : chunk_last_other;
  assign query_mutant = same ? query_gold : query_other;
  assign key_mutant = same ? key_gold : key_other;

  logic               rst_n;
  logic signed [42:0] score_gold;
  logic signed [42:0] score_mutant;
  logic               score_valid_gold;
  logic               score_valid_mutant;
  logic          product_valid_gold;
  logic          product_valid_mutant;
  logic          group_valid_gold;
  logic          group_valid_mutant;
  logic          product_first_gold;
  logic          product_first_mutant;
  logic          product_last_gold;
  logic          product_last_mutant;
  logic          group_first_gold;
  logic          group_first_mutant;
  logic          group_last_gold;
  logic          group_last_mutant;
  logic [3:0]    product_sign_gold;
  logic [3:0]    product_sign_mutant;
  logic [31:0]   product_mantissa_gold;
  logic [31:0]   product_mantissa_mutant;
  logic [19:0]   product_shift_gold;
  logic [19:0]   product_shift_mutant;
  logic [38:0]   group_sum_gold;
  logic [38:0]   group_sum_mutant;

  initial rst_n = 1'b0;

  always @(posedge clk) begin
    rst_n <= reset_choice;
  end

  lane_score u_gold (
    .clk         (clk),
    .rst_n       (rst_n),
    .chunk_valid (chunk_valid),
    .chunk_first (chunk_first_gold),
    .chunk_last  (chunk_last_gold),
    .query       (query_gold),
    .key         (key_gold),
    .score       (score_gold),
    .score_valid (score_valid_gold),
    .observe_product_valid   (product_valid_gold),
    .observe_group_valid     (group_valid_gold),
    .observe_product_first   (product_first_gold),
    .observe_product_last    (product_last_gold),
    .observe_group_first     (group_first_gold),
    .observe_group_last      (group_last_gold),
    .observe_product_sign    (product_sign_gold),
    .observe_product_mantissa(product_mantissa_gold),
    .observe_product_shift   (product_shift_gold),
    .observe_group_sum       (group_sum_gold)
  );

  lane_score u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .chunk_valid (chunk_valid),
    .chunk_first (chunk_first_mutant),
    .chunk_last  (chunk_last_mutant),
    .query       (query_mutant),
    .key         (key_mutant),
    .score       (score_mutant),
    .score_valid (score_valid_mutant),
    .observe_product_valid   (product_valid_mutant),
    .observe_group_valid     (group_valid_mutant),
    .observe_product_first   (product_first_mutant),
    .observe_product_last    (product_last_mutant),
    .observe_group_first     (group_first_mutant),
    .observe_group_last      (group_last_mutant),
    .observe_product_sign    (product_sign_mutant),
    .observe_product_mantissa(product_mantissa_mutant),
    .observe_product_shift   (product_shift_mutant),
    .observe_group_sum       (group_sum_mutant)
  );

  always @(posedge clk) begin
    assert (score_valid_gold == score_valid_mutant);
    assert (score_gold == score_mutant);
  end

  // pipeline state that agrees while it is valid, so that induction is local
  always @(posedge clk) begin
    assert (product_valid_gold == product_valid_mutant && group_valid_gold == group_valid_mutant);
    assert (product_first_gold == product_first_mutant && product_last_gold == product_last_mutant);
    assert (group_first_gold == group_first_mutant && group_last_gold == group_last_mutant);
    if (product_valid_gold) begin
      assert (product_sign_gold == product_sign_mutant && product_mantissa_gold == product_mantissa_mutant
              && product_shift_gold == product_shift_mutant);
    end
    if (group_valid_gold) begin
      assert (group_sum_gold == group_sum_mutant);
    end
  end

  always @(posedge clk) begin
    cover (score_valid_gold && score_gold != 43'sd0);
  end

endmodule
