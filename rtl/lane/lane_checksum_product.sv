// Product of four query elements and the key sums of a checksum entry.
// The key sums straddle link beats 1 to 3, so we take one sum a cycle, at beats
// 1, 2 and 3 and in the cycle after beat 3, keeping the bits that the next beat
// completes. We register each sum with its query element, then multiply it by
// the mantissa and align it, and accumulate it in the third cycle. The four
// query elements are decoded as they are loaded at beat 0.
module lane_checksum_product (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               key_valid,
  input  logic [1:0]         key_beat,
  input  logic [31:0]        checksum_word,
  input  logic               query_load,
  input  logic [31:0]        query,
  output logic signed [44:0] product
);

  logic [23:0]        kept_bits;
  logic               last_pending;
  logic               term_enable;
  logic [1:0]         term_index;
  logic [23:0]        key_sum;

  logic               code_sign [4];
  logic [3:0]         code_mantissa [4];
  logic [3:0]         code_shift [4];
  logic               element_sign [4];
  logic [3:0]         element_mantissa [4];
  logic [3:0]         element_shift [4];

  logic [23:0]        selected_sum;
  logic               selected_sign;
  logic [3:0]         selected_mantissa;
  logic [3:0]         selected_shift;
  logic               selected_valid;
  logic               selected_first;
  logic signed [27:0] scaled;

  logic signed [41:0] term;
  logic               term_sign;
  logic               term_first;
  logic               term_valid;

  // one key sum a cycle
  always_comb begin
    term_enable = last_pending;
    term_index = 2'd3;
    key_sum = kept_bits;
    if (key_valid) begin
      case (key_beat)
        2'd1: begin
          term_enable = 1'b1;
          term_index = 2'd0;
          key_sum = checksum_word[23:0];
        end
        2'd2: begin
          term_enable = 1'b1;
          term_index = 2'd1;
          key_sum = {checksum_word[15:0], kept_bits[7:0]};
        end
        2'd3: begin
          term_enable = 1'b1;
          term_index = 2'd2;
          key_sum = {checksum_word[7:0], kept_bits[15:0]};
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (key_valid && key_beat == 2'd1) begin
      kept_bits <= {16'd0, checksum_word[31:24]};
    end else if (key_valid && key_beat == 2'd2) begin
      kept_bits <= {8'd0, checksum_word[31:16]};
    end else if (key_valid && key_beat == 2'd3) begin
      kept_bits <= checksum_word[31:8];
    end
  end

  // query elements
  for (genvar e = 0; e < 4; e++) begin : g_query
    lane_e4m3_decode u_query (
      .code     (query[8*e +: 8]),
      .sign     (code_sign[e]),
      .mantissa (code_mantissa[e]),
      .shift    (code_shift[e])
    );

    always_ff @(posedge clk) begin
      if (query_load) begin
        element_sign[e] <= code_sign[e];
        element_mantissa[e] <= code_mantissa[e];
        element_shift[e] <= code_shift[e];
      end
    end
  end

  // selected sum and element
  always_ff @(posedge clk) begin
    selected_sum <= key_sum;
    selected_sign <= element_sign[term_index];
    selected_mantissa <= element_mantissa[term_index];
    selected_shift <= element_shift[term_index];
  end

  // aligned term
  assign scaled = $signed(selected_sum) * $signed({1'b0, selected_mantissa});

  always_ff @(posedge clk) begin
    term <= $signed({{14{scaled[27]}}, scaled}) <<< selected_shift;
    term_sign <= selected_sign;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pending <= 1'b0;
      selected_valid <= 1'b0;
      selected_first <= 1'b0;
      term_valid <= 1'b0;
      term_first <= 1'b0;
    end else begin
      last_pending <= key_valid & (key_beat == 2'd3);
      selected_valid <= term_enable;
      selected_first <= term_enable & (term_index == 2'd0);
      term_valid <= selected_valid;
      term_first <= selected_first;
    end
  end

  // accumulation
  always_ff @(posedge clk) begin
    if (term_valid) begin
      product <= (term_first ? 45'sd0 : product) + (term_sign ? -term : term);
    end
  end

endmodule
