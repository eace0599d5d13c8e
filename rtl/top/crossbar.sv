// Eight by eight link crossbar with registered inputs (edge 5) and outputs (edge 6)
module crossbar (
  input  logic              clk,
  input  logic [7:0][287:0] bank_data,
  input  logic [7:0][2:0]   key_select,
  input  logic [7:0][2:0]   value_select,
  output logic [7:0][287:0] lane_data
);

  logic [7:0][287:0] link;

  always_ff @(posedge clk) begin
    link <= bank_data;
  end

  // Keys and checksums follow the key step's rotation, values the value step's
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_data[lane][127:0]   <= link[key_select[lane]][127:0];
      lane_data[lane][255:128] <= link[value_select[lane]][255:128];
      lane_data[lane][287:256] <= link[key_select[lane]][287:256];
    end
  end

endmodule
