// Control mutant 103: value_valid read as 0 in the bank's checksum copy condition
`default_nettype none
module mutant_103 (
  input logic clk
);

  // Free choices come in one vector, because merging equal cells, which
  // shares the logic of both copies, would otherwise tie free inputs of the
  // same width together.
  (* anyconst *) logic [7:0]   tracked_address;
  (* anyseq *)   logic [276:0] choices;
  logic         reset_choice;
  logic         fill_choice;
  logic         query_choice;
  logic         close_choice;
  logic         read_choice;
  logic [1:0]   beat_choice;
  logic [6:0]   index_choice;
  logic [6:0]   read_index_choice;
  logic [255:0] data_choice;

  assign {reset_choice, fill_choice, query_choice, close_choice, read_choice, beat_choice,
          index_choice, read_index_choice, data_choice} = choices;

  // The cover and the failing case look for traces of about 80 cycles, so
  // they fill and read tile 0 alone, with no reset after power-up.
`ifdef DIRECTED
  always @(posedge clk) begin
    assume (tracked_address == 8'd0 && reset_choice && !close_choice && index_choice == 7'd0);
    assume (read_choice && read_index_choice == 7'd0);
  end
`endif

  logic         rst_n;
  logic         fill_we;
  logic         fill_qwe;
  logic         fill_close;
  logic [1:0]   fill_beat;
  logic [6:0]   fill_index;
  logic [255:0] fill_data;
  logic         rd_key;
  logic [1:0]   rd_beat;
  logic [6:0]   rd_key_index;

  checksum_env u_env (
    .clk              (clk),
    .tracked_tile     (tracked_address[7:5]),
    .reset_choice     (reset_choice),
    .fill_choice      (fill_choice),
    .query_choice     (query_choice),
    .close_choice     (close_choice),
    .beat_choice      (beat_choice),
    .index_choice     (index_choice),
    .data_choice      (data_choice),
    .read_choice      (read_choice),
    .read_index_choice(read_index_choice),
    .rst_n            (rst_n),
    .fill_we          (fill_we),
    .fill_qwe         (fill_qwe),
    .fill_close       (fill_close),
    .fill_beat        (fill_beat),
    .fill_index       (fill_index),
    .fill_data        (fill_data),
    .rd_key           (rd_key),
    .rd_beat          (rd_beat),
    .rd_key_index     (rd_key_index)
  );

  // the slice's fill port register
  logic         bank_fill_we;
  logic         bank_fill_close;
  logic [1:0]   bank_fill_beat;
  logic [6:0]   bank_fill_index;
  logic [255:0] bank_fill_data;

  // The slice loads beat, index and data only in cycles with a fill input,
  // and the bank reads them only in the cycle after, so a plain register
  // gives the bank the same values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_fill_we <= 1'b0;
      bank_fill_close <= 1'b0;
    end else begin
      bank_fill_we <= fill_we;
      bank_fill_close <= fill_close;
    end
    bank_fill_beat <= fill_beat;
    bank_fill_index <= fill_index;
    bank_fill_data <= fill_data;
  end

  // both banks, index 0 the slice's and 1 the mutant's, with value reads and injection idle
  logic [1:0]        check_enable;
  logic [1:0]        check_write;
  logic [1:0][7:0] check_address;
  logic [1:0]        check_read;
  logic [1:0]        copy;
  logic [1:0][2:0] copy_tile;
  logic [1:0]        key_write;
  logic [1:0][15:0] row_load;
  logic [1:0][15:0] row_valid;

  attn_bank u_gold (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .fill_we              (bank_fill_we),
    .fill_close           (bank_fill_close),
    .fill_beat            (bank_fill_beat),
    .fill_index           (bank_fill_index),
    .fill_data            (bank_fill_data),
    .rd_key               (rd_key),
    .rd_val               (1'b0),
    .rd_beat              (rd_beat),
    .rd_key_index         (rd_key_index),
    .rd_val_index         (7'd0),
    .rd_inject            (1'b0),
    .inj_field            (2'd0),
    .inj_bit              (7'd0),
    .bank_rdata           (),
    .observe_check_enable (check_enable[0]),
    .observe_check_write  (check_write[0]),
    .observe_check_address(check_address[0]),
    .observe_check_read   (check_read[0]),
    .observe_copy         (copy[0]),
    .observe_copy_tile    (copy_tile[0]),
    .observe_key_write    (key_write[0]),
    .observe_row_load     (row_load[0]),
    .observe_row_valid    (row_valid[0])
  );

  attn_bank_mutant u_mutant (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .fill_we              (bank_fill_we),
    .fill_close           (bank_fill_close),
    .fill_beat            (bank_fill_beat),
    .fill_index           (bank_fill_index),
    .fill_data            (bank_fill_data),
    .rd_key               (rd_key),
    .rd_val               (1'b0),
    .rd_beat              (rd_beat),
    .rd_key_index         (rd_key_index),
    .rd_val_index         (7'd0),
    .rd_inject            (1'b0),
    .inj_field            (2'd0),
    .inj_bit              (7'd0),
    .bank_rdata           (),
    .observe_check_enable (check_enable[1]),
    .observe_check_write  (check_write[1]),
    .observe_check_address(check_address[1]),
    .observe_check_read   (check_read[1]),
    .observe_copy         (copy[1]),
    .observe_copy_tile    (copy_tile[1]),
    .observe_key_write    (key_write[1]),
    .observe_row_load     (row_load[1]),
    .observe_row_valid    (row_valid[1])
  );

  // Copies of each bank, modulo 4. A reset drops the slice's pending copy,
  // so its count then takes the mutant's to keep the two in step.
  logic [1:0][1:0] copies;
  logic       lag;

  always_ff @(posedge clk) begin
    copies[1] <= copies[1] + 2'(copy[1]);
    if (!rst_n) begin
      copies[0] <= copies[1] + 2'(copy[1]);
    end else begin
      copies[0] <= copies[0] + 2'(copy[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || copy[0]) begin
      lag <= 1'b0;
    end else if (copy[1]) begin
      lag <= 1'b1;
    end
  end

  // the tracked word: the copy it was written from and the row's valid bit at the write
  logic [1:0]       tracked_write;
  logic [1:0][1:0] written_copy;
  logic [1:0]       written_row_valid;
  logic       skew;

  for (genvar side = 0; side < 2; side++) begin : g_side
    assign tracked_write[side] = check_enable[side] && check_write[side] && check_address[side] == tracked_address;

    always_ff @(posedge clk) begin
      if (tracked_write[side]) begin
        written_copy[side] <= copies[side];
        written_row_valid[side] <= row_valid[side][tracked_address[4:1]];
      end
    end
  end

  // the mutant has written the tracked word and the slice not yet
  always_ff @(posedge clk) begin
    if (!rst_n || tracked_write[0]) begin
      skew <= 1'b0;
    end else if (tracked_write[1]) begin
      skew <= 1'b1;
    end
  end

  // copies, key sums and row loads
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!copy[1] || !lag);
      assert (!copy[0] || copy[1] || lag);
      assert (!key_write[0] || (!lag && copy[0] == copy[1]));
      if (!tracked_address[0] && row_load[0][tracked_address[4:1]]) begin
        assert (!skew && tracked_write[0] == tracked_write[1]);
      end
    end
  end

  // writes of the tracked word in pairs, the mutant's first
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!tracked_write[1] || !skew);
      assert (!tracked_write[0] || skew || tracked_write[1]);
    end
  end

  // every read of the tracked word
  logic tracked_read;

  assign tracked_read = check_read[0] && check_address[0] == tracked_address;

  always @(posedge clk) begin
    assert (check_read[0] == check_read[1]);
    assert (!check_read[0] || check_address[0] == check_address[1]);
    if (tracked_read) begin
      assert (written_copy[0] == written_copy[1]);
      assert (tracked_address[0] || written_row_valid[0] == written_row_valid[1]);
    end
  end

  // a read of the tracked word after a copy that the mutant made early, while
  // the tile's last value beat was still in the row pipeline
  logic early_copy;

  always @(posedge clk) begin
    if (!rst_n) begin
      early_copy <= 1'b0;
    end else if (copy[1] && !copy[0] && copy_tile[1] == tracked_address[7:5]) begin
      early_copy <= 1'b1;
    end
  end

  always @(posedge clk) begin
    cover (tracked_read && early_copy && written_copy[0] != 2'd0 && written_row_valid[0]);
  end

endmodule
