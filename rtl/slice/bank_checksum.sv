// Checksum tile generator. We add the fill beats into the 64 key sums of the
// open tile and into each entry's value row sum. A close copies the key sums
// into a write-out register, whose 32 words go to the checksum macro in address
// order whenever the macro is not read. Row sums of the next tile go straight
// into the write-out register, behind the words already written.
module bank_checksum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fill_we,
  input  logic         fill_close,
  input  logic [1:0]   fill_beat,
  input  logic [6:0]   fill_index,
  input  logic [255:0] fill_data,
  input  logic         macro_read,
  output logic         write,
  output logic [7:0]   write_address,
  output logic [63:0]  write_data
);

  function automatic logic [17:0] magnitude(input logic [6:0] code);
    logic [17:0] result;
    if (code[6:0] == 7'h7F) begin
      result = '0;
    end else if (code[6:3] == 4'd0) begin
      result = {15'd0, code[2:0]};
    end else begin
      result = {14'd0, 1'b1, code[2:0]} << (code[6:3] - 4'd1);
    end
    return result;
  endfunction

  // Elements as integers
  // A negative element is its inverted magnitude plus a carry of one.
  logic [18:0] term [32];
  logic [31:0] negative;

  for (genvar element = 0; element < 32; element++) begin : g_element
    assign negative[element] = fill_data[8*element+7];
    assign term[element] = {19{negative[element]}} ^ {1'b0, magnitude(fill_data[8*element +: 7])};
  end

  // Tile closes
  logic       key_write;
  logic       value_write;
  logic       last_entry_done;
  logic       close;
  logic       closed;
  logic [2:0] closed_tile;
  logic       close_pending;
  logic [2:0] pending_tile;
  logic       copy;
  logic       busy;

  assign key_write = fill_we && !fill_beat[1];
  assign value_write = fill_we && fill_beat[1];
  assign last_entry_done = fill_we && fill_beat == 2'd3 && fill_index[3:0] == 4'd15;

  // A job whose last tile in this bank filled up has closed it already, so we
  // drop the end-of-job close for that tile rather than write it again empty.
  assign close = last_entry_done || (fill_close && !(closed && fill_index[6:4] == closed_tile));
  assign copy = close_pending && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= 1'b0;
      closed_tile <= '0;
      close_pending <= 1'b0;
      pending_tile <= '0;
    end else begin
      if (close) begin
        closed <= 1'b1;
        closed_tile <= fill_index[6:4];
        close_pending <= 1'b1;
        pending_tile <= fill_index[6:4];
      end else begin
        if (fill_we) begin
          closed <= 1'b0;
        end
        if (copy) begin
          close_pending <= 1'b0;
        end
      end
    end
  end

  // Key sums
  // One adder per dimension serves both key beats.
  logic        key_clear;
  logic        low_clk;
  logic        high_clk;
  logic [23:0] key_sum_low [32];
  logic [23:0] key_sum_high [32];

  assign key_clear = copy || !rst_n;

  clock_gate u_low_gate (
    .clk      (clk),
    .enable   ((key_write && !fill_beat[0]) || key_clear),
    .scan_en  (scan_en),
    .gated_clk(low_clk)
  );

  clock_gate u_high_gate (
    .clk      (clk),
    .enable   ((key_write && fill_beat[0]) || key_clear),
    .scan_en  (scan_en),
    .gated_clk(high_clk)
  );

  for (genvar dimension = 0; dimension < 32; dimension++) begin : g_key_sum
    logic [23:0] sum;

    assign sum = (fill_beat[0] ? key_sum_high[dimension] : key_sum_low[dimension])
               + {{5{term[dimension][18]}}, term[dimension]}
               + 24'(negative[dimension]);

    always_ff @(posedge low_clk) begin
      key_sum_low[dimension] <= key_clear ? '0 : sum;
    end

    always_ff @(posedge high_clk) begin
      key_sum_high[dimension] <= key_clear ? '0 : sum;
    end
  end

  // Row sums, first stage
  // Each group adds four elements of a value beat.
  logic        group_clk;
  logic        value_valid;
  logic        value_last;
  logic [3:0]  value_entry;
  logic [20:0] group_sum [8];

  clock_gate u_group_gate (
    .clk      (clk),
    .enable   (value_write),
    .scan_en  (scan_en),
    .gated_clk(group_clk)
  );

  for (genvar group = 0; group < 8; group++) begin : g_group
    always_ff @(posedge group_clk) begin
      group_sum[group] <= {{2{term[4*group][18]}}, term[4*group]}
                        + {{2{term[4*group+1][18]}}, term[4*group+1]}
                        + {{2{term[4*group+2][18]}}, term[4*group+2]}
                        + {{2{term[4*group+3][18]}}, term[4*group+3]}
                        + 21'(negative[4*group])
                        + 21'(negative[4*group+1])
                        + 21'(negative[4*group+2])
                        + 21'(negative[4*group+3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
      value_last <= 1'b0;
      value_entry <= '0;
    end else begin
      value_valid <= value_write;
      value_last <= fill_beat[0];
      value_entry <= fill_index[3:0];
    end
  end

  // Row sums, second stage
  // Beat 2 leaves its half in row_base and beat 3 completes the row. Beat 3
  // clears row_base again, which keeps a select off the adder's path.
  logic        base_clk;
  logic [23:0] row_base;
  logic [24:0] row_sum;
  logic [15:0] row_load;
  logic [24:0] row_field [16];
  logic [15:0] row_valid;

  always_comb begin
    row_sum = {row_base[23], row_base};
    for (int group = 0; group < 8; group++) begin
      row_sum = row_sum + {{4{group_sum[group][20]}}, group_sum[group]};
    end
  end

  clock_gate u_base_gate (
    .clk      (clk),
    .enable   (value_valid || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!rst_n || value_last) begin
      row_base <= '0;
    end else begin
      row_base <= row_sum[23:0];
    end
  end

  // Write-out register
  logic        copy_clk;
  logic [23:0] key_out [64];
  logic [4:0]  word;
  logic [2:0]  out_tile;
  logic [63:0] out_word [32];

  clock_gate u_copy_gate (
    .clk      (clk),
    .enable   (copy),
    .scan_en  (scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int dimension = 0; dimension < 32; dimension++) begin
      key_out[dimension] <= key_sum_low[dimension];
      key_out[32+dimension] <= key_sum_high[dimension];
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        field_clk;
    logic [24:0] field;
    logic [31:0] row_word;

    assign row_load[entry] = value_valid && value_last && value_entry == entry;

    clock_gate u_field_gate (
      .clk      (clk),
      .enable   (row_load[entry]),
      .scan_en  (scan_en),
      .gated_clk(field_clk)
    );

    always_ff @(posedge field_clk) begin
      field <= row_sum;
    end

    assign row_field[entry] = field;

    // An entry not written since the last write-out reads as zero
    assign row_word = row_valid[entry] ? {{7{row_field[entry][24]}}, row_field[entry]} : '0;
    assign out_word[2*entry] = {key_out[4*entry+1][7:0], key_out[4*entry], row_word};
    assign out_word[2*entry+1] = {key_out[4*entry+3], key_out[4*entry+2], key_out[4*entry+1][23:8]};

    row_after_write_out: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      row_load[entry] |-> !busy || word > 5'(2*entry));
  end

  // Write-out sequence
  assign write = busy && !macro_read;
  assign write_address = {out_tile, word};
  assign write_data = out_word[word];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      word <= '0;
      out_tile <= '0;
      row_valid <= '0;
    end else begin
      if (copy) begin
        busy <= 1'b1;
        word <= '0;
        out_tile <= pending_tile;
      end else if (write) begin
        word <= word + 5'd1;
        if (word == 5'd31) begin
          busy <= 1'b0;
        end
      end
      for (int entry = 0; entry < 16; entry++) begin
        if (row_load[entry]) begin
          row_valid[entry] <= 1'b1;
        end else if (write && word == 5'(2*entry)) begin
          row_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // Close ordering
  key_sums_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) key_write |-> !close_pending);
  one_close_pending: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) close |-> !close_pending || copy);

endmodule
