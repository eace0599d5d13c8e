// Fill and key read inputs of one slice as the top may drive them, from free
// choices registered at each rising edge
`default_nettype none
module checksum_env (
  input  logic         clk,
  input  logic [2:0]   tracked_tile,
  input  logic         reset_choice,
  input  logic         fill_choice,
  input  logic         query_choice,
  input  logic         close_choice,
  input  logic [1:0]   beat_choice,
  input  logic [6:0]   index_choice,
  input  logic [255:0] data_choice,
  input  logic         read_choice,
  input  logic [6:0]   read_index_choice,
  output logic         rst_n,
  output logic         fill_we,
  output logic         fill_qwe,
  output logic         fill_close,
  output logic [1:0]   fill_beat,
  output logic [6:0]   fill_index,
  output logic [255:0] fill_data,
  output logic         rd_key,
  output logic [1:0]   rd_beat,
  output logic [6:0]   rd_key_index
);

  // reset, low from power-up
  initial rst_n = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= reset_choice;
  end

  // Choices change only at rising edges, as the top's registers do, because
  // a proof that models both clock edges would otherwise let them change at
  // the falling edge too.
  logic         fill_wanted;
  logic         query_wanted;
  logic         close_wanted;
  logic [1:0]   free_beat;
  logic [6:0]   free_index;
  logic         read_wanted;
  logic [6:0]   read_index;

  always_ff @(posedge clk) begin
    fill_wanted <= fill_choice;
    query_wanted <= query_choice;
    close_wanted <= close_choice;
    free_beat <= beat_choice;
    free_index <= index_choice;
    fill_data <= data_choice;
    read_wanted <= read_choice;
    read_index <= read_index_choice;
  end

  // position state: next beat, entry and tile of the open tile
  logic [1:0] beat;
  logic [3:0] entry;
  logic [2:0] tile;
  logic [2:0] fill_tile;
  logic [6:0] since_close;
  logic       closed;
  logic [2:0] closed_tile;
  logic       dropped_close;
  logic       close;
  logic [2:0] close_tile;

  assign fill_tile = (beat == 2'd0 && entry == 4'd0) ? free_index[6:4] : tile;

  // A key beat waits four cycles after a close, until the bank has copied
  // the tile's key sums.
  assign fill_we = rst_n && fill_wanted && (beat != 2'd0 || since_close >= 7'd4);
  assign fill_qwe = rst_n && query_wanted && !fill_we;
  assign fill_beat = fill_we ? beat : free_beat;

  // A close comes between positions and at least 80 cycles after the last one,
  // except for the end-of-job close of a tile that its 16th entry closed
  // already, which the bank drops.
  assign dropped_close = closed && free_index[6:4] == closed_tile;
  assign fill_close = rst_n && close_wanted && !fill_we && beat == 2'd0 && (since_close >= 7'd80 || dropped_close);
  assign fill_index = fill_we ? {fill_tile, entry} : free_index;

  assign close = (fill_we && beat == 2'd3 && entry == 4'd15) || (fill_close && !dropped_close);
  assign close_tile = fill_we ? tile : free_index[6:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      entry <= '0;
      tile <= '0;
      since_close <= '1;
      closed <= 1'b0;
      closed_tile <= '0;
    end else begin
      if (fill_we) begin
        beat <= beat + 2'd1;
        tile <= fill_tile;
        if (beat == 2'd3) begin
          entry <= entry + 4'd1;
        end
      end
      if (fill_close) begin
        entry <= '0;
      end
      if (close) begin
        since_close <= 7'd1;
        closed <= 1'b1;
        closed_tile <= close_tile;
      end else begin
        if (since_close != '1) begin
          since_close <= since_close + 7'd1;
        end
        if (fill_we) begin
          closed <= 1'b0;
        end
      end
    end
  end

  // tracked tile: closed since reset and not filled since, cycles since its last fill beat or close
  logic       readable;
  logic [7:0] since_touch;
  logic       touch;

  assign touch = (fill_we && fill_tile == tracked_tile) || (fill_close && free_index[6:4] == tracked_tile);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readable <= 1'b0;
      since_touch <= '1;
    end else begin
      if (close && close_tile == tracked_tile) begin
        readable <= 1'b1;
      end else if (fill_we && fill_tile == tracked_tile) begin
        readable <= 1'b0;
      end
      if (touch) begin
        since_touch <= 8'd1;
      end else if (since_touch != '1) begin
        since_touch <= since_touch + 8'd1;
      end
    end
  end

  // key reads, one link beat every four cycles
  logic [3:0] phase;
  logic       tile_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // The group's first read, of entry 0, comes at least 10 cycles after its
  // last fill beat or close, and entry j from step 8j of the group on.
`ifdef DROP_READ_GAP
  assign tile_allowed = 1'b1;
`else
  assign tile_allowed = read_index[6:4] != tracked_tile
                     || (readable && since_touch >= (read_index[3:0] == 4'd0 ? 8'd10 : 8'd138));
`endif
  assign rd_key = rst_n && read_wanted && phase[1:0] == 2'd0 && tile_allowed;
  assign rd_beat = phase[3:2];
  assign rd_key_index = read_index;

endmodule
