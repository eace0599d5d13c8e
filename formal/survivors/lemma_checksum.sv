// Two checksum products whose inputs agree wherever the lane reads them: the
// beat while key_valid is high and the query while query_load is high
`default_nettype none
module lemma_checksum (
  input logic        clk,
  input logic        reset_choice,
  input logic        key_valid,
  input logic [1:0]  key_beat_gold,
  input logic [1:0]  key_beat_other,
  input logic [31:0] checksum_word,
  input logic        query_load,
  input logic [31:0] query_gold,
  input logic [31:0] query_other
);

  // the beat agrees while key_valid is high and the query while query_load is
  // With DROP_VALID_INPUTS the beat may differ while key_valid is high.
  logic [1:0]  key_beat_mutant;
  logic [31:0] query_mutant;

`ifdef DROP_VALID_INPUTS
  assign key_beat_mutant = key_beat_other;
`else
  assign key_beat_mutant = key_valid ? key_beat_gold : key_beat_other;
`endif
  assign query_mutant = query_load ? query_gold : query_other;

  logic               rst_n;
  logic signed [44:0] product_gold;
  logic signed [44:0] product_mutant;

  initial rst_n = 1'b0;

  always @(posedge clk) begin
    rst_n <= reset_choice;
  end

  lane_checksum_product u_gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .key_valid     (key_valid),
    .key_beat      (key_beat_gold),
    .checksum_word (checksum_word),
    .query_load    (query_load),
    .query         (query_gold),
    .product       (product_gold)
  );

  lane_checksum_product u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .key_valid     (key_valid),
    .key_beat      (key_beat_mutant),
    .checksum_word (checksum_word),
    .query_load    (query_load),
    .query         (query_mutant),
    .product       (product_mutant)
  );

  always @(posedge clk) begin
    assert (product_gold == product_mutant);
  end

  always @(posedge clk) begin
    cover (product_gold != 45'sd0);
  end

endmodule
