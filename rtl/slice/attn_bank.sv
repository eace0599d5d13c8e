// Bank of one slice: every eighth position's keys and values, and their
// checksum tiles. Fill beats reach the data macros through small write buffers
// that drain in cycles without a read. A read takes three edges: the address
// port register, the macro, and the read-data port register, which flips the
// injection bit as it loads.
module attn_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fill_we,
  input  logic         fill_close,
  input  logic [1:0]   fill_beat,
  input  logic [6:0]   fill_index,
  input  logic [255:0] fill_data,
  input  logic         rd_key,
  input  logic         rd_val,
  input  logic [1:0]   rd_beat,
  input  logic [6:0]   rd_key_index,
  input  logic [6:0]   rd_val_index,
  input  logic         rd_inject,
  input  logic [1:0]   inj_field,
  input  logic [6:0]   inj_bit,
  output logic [287:0] bank_rdata
);

  // Address port register
  logic       read_key;
  logic       read_value;
  logic [1:0] read_beat;
  logic [6:0] read_key_index;
  logic [6:0] read_value_index;
  logic       read_inject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_key <= 1'b0;
      read_value <= 1'b0;
      read_beat <= '0;
      read_key_index <= '0;
      read_value_index <= '0;
      read_inject <= 1'b0;
    end else begin
      read_key <= rd_key;
      read_value <= rd_val;
      read_beat <= rd_beat;
      read_key_index <= rd_key_index;
      read_value_index <= rd_val_index;
      read_inject <= rd_inject;
    end
  end

  // Data macros
  // Word w of a position sits in macro w mod 2 of its pair at {index, w/2}.
  logic [127:0] key_word [2];
  logic [127:0] value_word [2];
  logic [1:0]   key_read;
  logic [1:0]   key_write;
  logic [7:0]   key_write_address [2];
  logic [127:0] key_write_data [2];
  logic [1:0]   value_read;
  logic [1:0]   value_write;
  logic [7:0]   value_write_address [2];
  logic [127:0] value_write_data [2];

  for (genvar half = 0; half < 2; half++) begin : g_buffer
    assign key_read[half] = read_key && read_beat[0] == half;
    assign value_read[half] = read_value && read_beat[0] == half;

    bank_write_buffer #(.WIDTH(128)) u_key_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .push         (fill_we && !fill_beat[1]),
      .push_address ({fill_index, fill_beat[0]}),
      .push_data    (fill_data[128*half +: 128]),
      .macro_read   (key_read[half]),
      .write        (key_write[half]),
      .write_address(key_write_address[half]),
      .write_data   (key_write_data[half])
    );

    bank_write_buffer #(.WIDTH(128)) u_value_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .push         (fill_we && fill_beat[1]),
      .push_address ({fill_index, fill_beat[0]}),
      .push_data    (fill_data[128*half +: 128]),
      .macro_read   (value_read[half]),
      .write        (value_write[half]),
      .write_address(value_write_address[half]),
      .write_data   (value_write_data[half])
    );
  end

  sram_256x128 u_key0 (
    .clk       (clk),
    .enable    (key_read[0] || key_write[0]),
    .write     (key_write[0]),
    .address   (key_read[0] ? {read_key_index, read_beat[1]} : key_write_address[0]),
    .write_data(key_write_data[0]),
    .read_data (key_word[0])
  );

  sram_256x128 u_key1 (
    .clk       (clk),
    .enable    (key_read[1] || key_write[1]),
    .write     (key_write[1]),
    .address   (key_read[1] ? {read_key_index, read_beat[1]} : key_write_address[1]),
    .write_data(key_write_data[1]),
    .read_data (key_word[1])
  );

  sram_256x128 u_val0 (
    .clk       (clk),
    .enable    (value_read[0] || value_write[0]),
    .write     (value_write[0]),
    .address   (value_read[0] ? {read_value_index, read_beat[1]} : value_write_address[0]),
    .write_data(value_write_data[0]),
    .read_data (value_word[0])
  );

  sram_256x128 u_val1 (
    .clk       (clk),
    .enable    (value_read[1] || value_write[1]),
    .write     (value_write[1]),
    .address   (value_read[1] ? {read_value_index, read_beat[1]} : value_write_address[1]),
    .write_data(value_write_data[1]),
    .read_data (value_word[1])
  );

  // Checksum macro
  // Beats 0 and 2 read the 64-bit word, and beats 1 and 3 send its upper half.
  logic        check_read;
  logic        check_write;
  logic [7:0]  check_write_address;
  logic [63:0] check_write_data;
  logic [63:0] check_word;

  assign check_read = read_key && !read_beat[0];

  bank_checksum u_checksum (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fill_we      (fill_we),
    .fill_close   (fill_close),
    .fill_beat    (fill_beat),
    .fill_index   (fill_index),
    .fill_data    (fill_data),
    .macro_read   (check_read),
    .write        (check_write),
    .write_address(check_write_address),
    .write_data   (check_write_data)
  );

  sram_256x64 u_check (
    .clk       (clk),
    .enable    (check_read || check_write),
    .write     (check_write),
    .address   (check_read ? {read_key_index, read_beat[1]} : check_write_address),
    .write_data(check_write_data),
    .read_data (check_word)
  );

  // Macro stage
  logic fetch_key;
  logic fetch_value;
  logic fetch_odd;
  logic fetch_inject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_key <= 1'b0;
      fetch_value <= 1'b0;
      fetch_odd <= 1'b0;
      fetch_inject <= 1'b0;
    end else begin
      fetch_key <= read_key;
      fetch_value <= read_value;
      fetch_odd <= read_beat[0];
      fetch_inject <= read_inject;
    end
  end

  // Injection masks
  logic [127:0] key_flip;
  logic [127:0] value_flip;
  logic [31:0]  check_flip;

  assign key_flip = (fetch_inject && inj_field == 2'd0) ? 128'(1) << inj_bit : '0;
  assign value_flip = (fetch_inject && inj_field == 2'd1) ? 128'(1) << inj_bit : '0;
  assign check_flip = (fetch_inject && inj_field == 2'd2) ? 32'(1) << inj_bit[4:0] : '0;

  // Read-data port register
  // Each field loads only after a read of it, since a macro's output is
  // undefined in the cycle after it was idle.
  logic [31:0] check_upper;

  always_ff @(posedge clk) begin
    if (fetch_key) begin
      bank_rdata[127:0] <= (fetch_odd ? key_word[1] : key_word[0]) ^ key_flip;
      bank_rdata[287:256] <= (fetch_odd ? check_upper : check_word[31:0]) ^ check_flip;
    end
    if (fetch_value) begin
      bank_rdata[255:128] <= (fetch_odd ? value_word[1] : value_word[0]) ^ value_flip;
    end
    if (fetch_key && !fetch_odd) begin
      check_upper <= check_word[63:32];
    end
  end

endmodule
