// Control mutant 103, key sums: two checksum generators on the same fill beats
// copy the same key sums if no key beat comes while their copies differ
`default_nettype none
module lemma_key_sums (
  input logic clk
);

  // free choices in one vector, as in mutant_103, registered at rising edges
  (* anyseq *) logic [270:0] choices;
  logic         reset_choice;
  logic         fill_we_choice;
  logic         fill_close_choice;
  logic [1:0]   fill_beat_choice;
  logic [6:0]   fill_index_choice;
  logic [255:0] fill_data_choice;
  logic         read_choice;
  logic [1:0]   copy_choice;

  assign {reset_choice, fill_we_choice, fill_close_choice, fill_beat_choice, fill_index_choice,
          fill_data_choice, read_choice, copy_choice} = choices;

  logic         rst_n;
  logic         fill_we;
  logic         fill_close;
  logic [1:0]   fill_beat;
  logic [6:0]   fill_index;
  logic [255:0] fill_data;
  logic         macro_read;
  logic [1:0]   copy;

  initial rst_n = 1'b0;

  // The clock toggles at every solver step, so that the induction cannot
  // hold it and skip the checks at rising edges.
  always @($global_clock) begin
    assume (clk == !$past(clk));
  end

  always_ff @(posedge clk) begin
    rst_n <= reset_choice;
    fill_we <= fill_we_choice;
    fill_close <= fill_close_choice;
    fill_beat <= fill_beat_choice;
    fill_index <= fill_index_choice;
    fill_data <= fill_data_choice;
    macro_read <= read_choice;
    copy <= copy_choice;
  end

  // index 0 stands for the slice's generator and 1 for the mutant's
  logic [1:0][767:0]  front;
  logic [1:0][767:0]  back;
  logic [1:0][1535:0] out;

  for (genvar side = 0; side < 2; side++) begin : g_side
    bank_checksum u_checksum (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .fill_we      (fill_we),
      .fill_close   (fill_close),
      .fill_beat    (fill_beat),
      .fill_index   (fill_index),
      .fill_data    (fill_data),
      .macro_read   (macro_read),
      .copy         (copy[side]),
      .write        (),
      .write_address(),
      .write_data   (),
      .observe_front(front[side]),
      .observe_back (back[side]),
      .observe_out  (out[side])
    );
  end

  // copies as mutant_103 proves them: the mutant's never behind nor two ahead
  logic lag;
  logic key_write;

  assign key_write = fill_we && !fill_beat[1];

  always_ff @(posedge clk) begin
    if (!rst_n || copy[0]) begin
      lag <= 1'b0;
    end else if (copy[1]) begin
      lag <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assume (!copy[1] || !lag);
      assume (!copy[0] || copy[1] || lag);
`ifndef DROP_KEY_ORDER
      assume (!key_write || (!lag && copy[0] == copy[1]));
`endif
    end
  end

  // both have copied since the last reset
  logic loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (copy[0]) begin
      loaded <= 1'b1;
    end
  end

  // Sums agree while the copies do, and while the mutant is ahead its sums
  // are clear and its write-out register holds the slice's sums.
  always @(posedge clk) begin
    if (rst_n) begin
      if (!lag) begin
        assert (front[0] == front[1] && back[0] == back[1]);
      end else begin
        assert (front[1] == '0 && back[1] == '0 && out[1] == {back[0], front[0]});
      end
      if (loaded && !lag) begin
        assert (out[0] == out[1]);
      end
    end
  end

  // the mutant ahead with a key sum other than zero
  always @(posedge clk) begin
    cover (rst_n && lag && out[1] != '0);
  end

endmodule
