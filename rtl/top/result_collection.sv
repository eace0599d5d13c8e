// Result collection gathers one 32-bit word from every lane per beat into a
// 16-entry FIFO and presents the head in an output register. Each out_loaded
// pulse grants 32 pulls, and a pull is issued only while the FIFO has room
// for it beside the pulls still in flight, so a stalled stream loses nothing.
module result_collection (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  output logic             pull,
  input  logic             word_valid,
  input  logic [7:0][31:0] word,
  input  logic             loaded,

  output logic             res_valid,
  input  logic             res_ready,
  output logic [255:0]     res_data,

  output logic             job_done
);

  // Words arriving at the east end
  logic         arrived_valid;
  logic         arrived_loaded;
  logic [255:0] arrived_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_valid  <= 1'b0;
      arrived_loaded <= 1'b0;
    end else begin
      arrived_valid  <= word_valid;
      arrived_loaded <= loaded;
    end
  end

  always_ff @(posedge clk) begin
    arrived_beat <= word;
  end

  // Pull credits. A credit is a FIFO row that is neither filled nor awaited.
  // A row is freed when its beat moves to the output register, which depends
  // on res_ready late in the cycle, so that choice comes last.
  logic [5:0] grants;
  logic [4:0] credits;
  logic [4:0] credits_after_pull;
  logic       pull_next;
  logic       unload;
  logic       take;

  assign pull_next          = grants != 6'd0 && credits != 5'd0;
  assign credits_after_pull = credits - {4'd0, pull_next};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grants  <= '0;
      credits <= 5'd16;
      pull    <= 1'b0;
    end else begin
      grants  <= grants + (arrived_loaded ? 6'd32 : 6'd0) - {5'd0, pull_next};
      credits <= unload ? credits_after_pull + 5'd1 : credits_after_pull;
      pull    <= pull_next;
    end
  end

  // FIFO rows
  logic [255:0] row [16];
  logic [4:0]   write_row;
  logic [4:0]   read_row;
  logic [4:0]   read_row_next;
  logic         stored;

  for (genvar index = 0; index < 16; index++) begin : g_row
    logic         row_clk;
    logic [255:0] row_beat;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (arrived_valid && write_row[3:0] == index),
      .scan_en  (scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_beat <= arrived_beat;
    end

    assign row[index] = row_beat;
  end

  // Output register
  assign stored        = write_row != read_row;
  assign read_row_next = read_row + 5'd1;
  assign take          = res_valid && res_ready;
  assign unload        = stored && (!res_valid || res_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row <= '0;
      read_row  <= '0;
      res_valid <= 1'b0;
    end else begin
      if (arrived_valid) begin
        write_row <= write_row + 5'd1;
      end
      if (unload) begin
        read_row <= read_row_next;
      end
      if (unload) begin
        res_valid <= 1'b1;
      end else if (take) begin
        res_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unload) begin
      res_data <= row[read_row[3:0]];
    end
  end

  // End of a job at its 32nd beat
  logic [4:0] beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      job_done   <= 1'b0;
    end else begin
      beat_count <= beat_count + {4'd0, take};
      job_done   <= take && beat_count == 5'd31;
    end
  end

  // Credit invariants
  logic [4:0] rows_filled;

  assign rows_filled = write_row - read_row;

  fifo_never_overflows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) arrived_valid |-> rows_filled < 5'd16);
  credits_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits <= 5'd16);
  grants_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) arrived_loaded |-> grants <= 6'd31);

endmodule
