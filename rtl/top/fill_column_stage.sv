// Fill bus register beside one half of the slice columns
module fill_column_stage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   spine_we,
  input  logic [3:0]   spine_qwe,
  input  logic         spine_close,
  input  logic [1:0]   spine_beat,
  input  logic [6:0]   spine_index,
  input  logic [255:0] spine_data,

  output logic [3:0]   fill_we,
  output logic [3:0]   fill_qwe,
  output logic         fill_close,
  output logic [1:0]   fill_beat,
  output logic [6:0]   fill_index,
  output logic [255:0] fill_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_we    <= '0;
      fill_qwe   <= '0;
      fill_close <= 1'b0;
      fill_beat  <= '0;
      fill_index <= '0;
    end else begin
      fill_we    <= spine_we;
      fill_qwe   <= spine_qwe;
      fill_close <= spine_close;
      fill_beat  <= spine_beat;
      fill_index <= spine_index;
    end
  end

  always_ff @(posedge clk) begin
    fill_data <= spine_data;
  end

endmodule
