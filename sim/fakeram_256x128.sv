// Behavioural model of the 256 x 128 single-port SRAM macro
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // A read in the cycle of a write returns the old word. Without an enable
  // the output is undefined, so we drive X to catch reads of stale data.
  // Unknown controls spoil the output and the words they may have written.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      rd_out <= ce_in === 1'b1 ? memory[addr_in] : 'x;
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (int word = 0; word < 256; word++) begin
            memory[word] <= 'x;
          end
        end else begin
          memory[addr_in] <= ce_in === 1'b1 && we_in === 1'b1 ? wd_in : 'x;
        end
      end
    end
  end

endmodule
