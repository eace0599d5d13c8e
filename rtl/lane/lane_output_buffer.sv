// Output buffer of 32 words, loaded by the normalization and sent word by word.
// Loading shifts the buffer down by WIDTH/2 words a cycle with the new words at
// the top, so word 0 sits at the bottom after the last load. A pull shifts it by
// one word.
module lane_output_buffer #(
  parameter int WIDTH = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                norm_start,
  input  logic                load,
  input  logic                load_last,
  input  logic [16*WIDTH-1:0] load_words,
  input  logic                res_pull,
  output logic                res_word_valid,
  output logic [31:0]         res_word,
  output logic                out_loaded,
  output logic                out_busy
);

  localparam int NEW_WORDS = WIDTH / 2;

  logic [31:0] words [32];
  logic        buffer_clk;
  logic        pull;
  logic        send;
  logic [5:0]  count;
  logic [5:0]  count_next;
  logic        loading;
  logic        loading_next;

  assign send = pull & (count != 6'd0);

  // buffer
  clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (load | send),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  for (genvar i = 0; i < 32 - NEW_WORDS; i++) begin : g_shifted
    always_ff @(posedge buffer_clk) begin
      if (load) begin
        words[i] <= words[i + NEW_WORDS];
      end else begin
        words[i] <= words[i + 1];
      end
    end
  end

  for (genvar i = 32 - NEW_WORDS; i < 32; i++) begin : g_loaded
    if (i < 31) begin : g_pulled
      always_ff @(posedge buffer_clk) begin
        if (load) begin
          words[i] <= load_words[32*(i - (32 - NEW_WORDS)) +: 32];
        end else begin
          words[i] <= words[i + 1];
        end
      end
    end else begin : g_top
      always_ff @(posedge buffer_clk) begin
        if (load) begin
          words[i] <= load_words[32*(i - (32 - NEW_WORDS)) +: 32];
        end
      end
    end
  end

  // word count and state
  always_comb begin
    count_next = count;
    if (load && load_last) begin
      count_next = 6'd32;
    end else if (send) begin
      count_next = count - 6'd1;
    end
  end

  assign loading_next = norm_start | (loading & !(load & load_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull <= 1'b0;
      count <= '0;
      loading <= 1'b0;
      res_word_valid <= 1'b0;
      res_word <= '0;
      out_loaded <= 1'b0;
      out_busy <= 1'b0;
    end else begin
      pull <= res_pull;
      count <= count_next;
      loading <= loading_next;
      res_word_valid <= send;
      if (send) begin
        res_word <= words[0];
      end
      out_loaded <= load & load_last;
      out_busy <= loading_next | (count_next != 6'd0);
    end
  end

  load_when_empty : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load |-> count == 6'd0);

endmodule
