// Two-entry write buffer in front of one data macro
module bank_write_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [7:0]       push_address,
  input  logic [WIDTH-1:0] push_data,
  input  logic             macro_read,
  output logic             write,
  output logic [7:0]       write_address,
  output logic [WIDTH-1:0] write_data
);

  logic [1:0]       occupied;
  logic             push_pointer;
  logic             pop_pointer;
  logic [7:0]       entry_address [2];
  logic [WIDTH-1:0] entry_data [2];

  // Drain in any cycle the macro is not read
  assign write = occupied[pop_pointer] && !macro_read;
  assign write_address = entry_address[pop_pointer];
  assign write_data = entry_data[pop_pointer];

  // Entry storage
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic             entry_clk;
    logic [7:0]       address;
    logic [WIDTH-1:0] data;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (push && push_pointer == entry),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address <= push_address;
      data <= push_data;
    end

    assign entry_address[entry] = address;
    assign entry_data[entry] = data;
  end

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      push_pointer <= 1'b0;
      pop_pointer <= 1'b0;
    end else begin
      if (write) begin
        occupied[pop_pointer] <= 1'b0;
        pop_pointer <= !pop_pointer;
      end
      if (push) begin
        occupied[push_pointer] <= 1'b1;
        push_pointer <= !push_pointer;
      end
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> !occupied[push_pointer]);

endmodule
