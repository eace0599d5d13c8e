// Mid-spine relay of the pull to the lanes and of their output words to collection
module result_bus_stage (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            east_pull,
  output logic            res_pull,

  input  logic [7:0]      res_word_valid,
  input  logic [7:0][31:0] res_word,
  input  logic [7:0]      out_loaded,
  output logic            east_word_valid,
  output logic [7:0][31:0] east_word,
  output logic            east_loaded
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_pull        <= 1'b0;
      east_word_valid <= 1'b0;
      east_loaded     <= 1'b0;
    end else begin
      res_pull        <= east_pull;
      east_word_valid <= res_word_valid[0];
      east_loaded     <= out_loaded[0];
    end
  end

  always_ff @(posedge clk) begin
    east_word <= res_word;
  end

  // The lanes load and send in lockstep, so lane 0 speaks for all
  lanes_loaded_together: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) out_loaded == 8'd0 || out_loaded == 8'hFF);
  lanes_send_together: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) res_word_valid == 8'd0 || res_word_valid == 8'hFF);

endmodule
