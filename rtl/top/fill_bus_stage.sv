// Mid-spine relay of the fill bus and of compute progress back to the fill path
module fill_bus_stage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   west_we,
  input  logic [7:0]   west_qwe,
  input  logic         west_close,
  input  logic [1:0]   west_beat,
  input  logic [6:0]   west_index,
  input  logic [255:0] west_data,
  input  logic         west_group_done,

  output logic [7:0]   fill_we,
  output logic [7:0]   fill_qwe,
  output logic         fill_close,
  output logic [1:0]   fill_beat,
  output logic [6:0]   fill_index,
  output logic [255:0] fill_data,
  output logic         group_done,

  input  logic [3:0]   compute_group,
  input  logic         query_taken,
  output logic [3:0]   west_compute_group,
  output logic         west_query_taken
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_we            <= '0;
      fill_qwe           <= '0;
      fill_close         <= 1'b0;
      fill_beat          <= '0;
      fill_index         <= '0;
      group_done         <= 1'b0;
      west_compute_group <= '0;
      west_query_taken   <= 1'b0;
    end else begin
      fill_we            <= west_we;
      fill_qwe           <= west_qwe;
      fill_close         <= west_close;
      fill_beat          <= west_beat;
      fill_index         <= west_index;
      group_done         <= west_group_done;
      west_compute_group <= compute_group;
      west_query_taken   <= query_taken;
    end
  end

  always_ff @(posedge clk) begin
    fill_data <= west_data;
  end

endmodule
