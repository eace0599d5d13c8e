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

  // The exponent 0 is shifted like 1, without the hidden bit, and the bit
  // shifted in below is dropped, which keeps a decrement off the shift.
  function automatic logic [17:0] magnitude(input logic [6:0] code);
    logic        normal;
    logic [3:0]  shift;
    logic [18:0] shifted;
    normal = (code[6:3] != 4'd0);
    shift = {code[6:4], code[3] | !normal};
    shifted = {15'd0, normal, code[2:0]} << shift;
    return (code == 7'h7F) ? 18'd0 : shifted[18:1];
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
  logic       value_valid;
  logic       beat_valid;

  assign key_write = fill_we && !fill_beat[1];
  assign value_write = fill_we && fill_beat[1];
  assign last_entry_done = fill_we && fill_beat == 2'd3 && fill_index[3:0] == 4'd15;

  // A job whose last tile in this bank filled up has closed it already, so we
  // drop the end-of-job close for that tile rather than write it again empty.
  assign close = last_entry_done || (fill_close && !(closed && fill_index[6:4] == closed_tile));
  // The copy also waits for value beats still in the row pipeline, so that the
  // closing tile's last row sum is in place before its write-out starts.
  assign copy = close_pending && !busy && !value_valid && !beat_valid;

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
  // One adder per dimension serves both key beats. The two halves rotate: a
  // key beat adds into the front sum and swaps it with the back one, so no
  // select sits before the adder. After a whole position the front sum holds
  // dimensions 0 to 31 and the back sum dimensions 32 to 63.
  logic        key_clear;
  logic        key_clk;
  logic [23:0] key_sum_front [32];
  logic [23:0] key_sum_back [32];

  assign key_clear = copy || !rst_n;

  clock_gate u_key_gate (
    .clk      (clk),
    .enable   (key_write || key_clear),
    .scan_en  (scan_en),
    .gated_clk(key_clk)
  );

  for (genvar dimension = 0; dimension < 32; dimension++) begin : g_key_sum
    logic [23:0] sum;

    assign sum = key_sum_front[dimension]
               + {{5{term[dimension][18]}}, term[dimension]}
               + 24'(negative[dimension]);

    always_ff @(posedge key_clk) begin
      if (key_clear) begin
        key_sum_front[dimension] <= '0;
        key_sum_back[dimension] <= '0;
      end else begin
        key_sum_front[dimension] <= key_sum_back[dimension];
        key_sum_back[dimension] <= sum;
      end
    end
  end

  // Row sums, first stage
  // Each pair adds two elements of a value beat.
  logic        pair_clk;
  logic        value_last;
  logic [3:0]  value_entry;
  logic [19:0] pair_sum [16];

  clock_gate u_pair_gate (
    .clk      (clk),
    .enable   (value_write),
    .scan_en  (scan_en),
    .gated_clk(pair_clk)
  );

  for (genvar pair = 0; pair < 16; pair++) begin : g_pair
    always_ff @(posedge pair_clk) begin
      pair_sum[pair] <= {term[2*pair][18], term[2*pair]}
                      + {term[2*pair+1][18], term[2*pair+1]}
                      + 20'(negative[2*pair])
                      + 20'(negative[2*pair+1]);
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
  logic        beat_clk;
  logic        beat_last;
  logic [3:0]  beat_entry;
  logic [23:0] beat_sum;
  logic [23:0] beat_sum_next;

  always_comb begin
    beat_sum_next = '0;
    for (int pair = 0; pair < 16; pair++) begin
      beat_sum_next = beat_sum_next + {{4{pair_sum[pair][19]}}, pair_sum[pair]};
    end
  end

  clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (value_valid),
    .scan_en  (scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_sum <= beat_sum_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_entry <= '0;
    end else begin
      beat_valid <= value_valid;
      beat_last <= value_last;
      beat_entry <= value_entry;
    end
  end

  // Row sums, third stage
  // Beat 2 leaves its sum in row_base and beat 3 completes the row. Beat 3
  // clears row_base again, which keeps a select off the adder's path.
  logic        base_clk;
  logic [23:0] row_base;
  logic [24:0] row_sum;
  logic [15:0] row_load;
  logic [24:0] row_field [16];
  logic [15:0] row_valid;

  assign row_sum = {row_base[23], row_base} + {beat_sum[23], beat_sum};

  clock_gate u_base_gate (
    .clk      (clk),
    .enable   (beat_valid || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!rst_n || beat_last) begin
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
      key_out[dimension] <= key_sum_front[dimension];
      key_out[32+dimension] <= key_sum_back[dimension];
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        field_clk;
    logic [24:0] field;
    logic [31:0] row_word;

    assign row_load[entry] = beat_valid && beat_last && beat_entry == entry;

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
