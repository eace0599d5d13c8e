// Eight-step queue from the key side to the value side.
// A key step writes its markers and row sum when its last beat arrives, and its
// p and alpha some cycles later, so the two halves of an entry have write
// pointers of their own. The value side takes the head at its first value beat.
module lane_step_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        marker_write,
  input  logic        marker_pos_valid,
  input  logic        marker_job_first,
  input  logic        marker_job_last,
  input  logic        marker_group_last,
  input  logic [2:0]  marker_group,
  input  logic [31:0] marker_row_sum,
  input  logic        weight_write,
  input  logic [15:0] weight_p,
  input  logic [15:0] weight_alpha,
  input  logic        pop,
  output logic        head_pos_valid,
  output logic        head_job_first,
  output logic        head_job_last,
  output logic        head_group_last,
  output logic [2:0]  head_group,
  output logic [31:0] head_row_sum,
  output logic [15:0] head_p,
  output logic [15:0] head_alpha
);

  logic [6:0]  markers [8];
  logic [31:0] row_sums [8];
  logic [15:0] p_values [8];
  logic [15:0] alpha_values [8];

  logic [2:0] marker_pointer;
  logic [2:0] weight_pointer;
  logic [2:0] read_pointer;
  logic [3:0] marker_count;
  logic [3:0] weight_count;

  // entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        markers[i] <= '0;
      end
    end else if (marker_write) begin
      markers[marker_pointer] <= {marker_pos_valid, marker_job_first, marker_job_last,
                                  marker_group_last, marker_group};
    end
  end

  always_ff @(posedge clk) begin
    if (marker_write) begin
      row_sums[marker_pointer] <= marker_row_sum;
    end
    if (weight_write) begin
      p_values[weight_pointer] <= weight_p;
      alpha_values[weight_pointer] <= weight_alpha;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_pointer <= '0;
      weight_pointer <= '0;
      read_pointer <= '0;
      marker_count <= '0;
      weight_count <= '0;
    end else begin
      if (marker_write) begin
        marker_pointer <= marker_pointer + 3'd1;
      end
      if (weight_write) begin
        weight_pointer <= weight_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      marker_count <= marker_count + 4'(marker_write) - 4'(pop);
      weight_count <= weight_count + 4'(weight_write) - 4'(pop);
    end
  end

  assign {head_pos_valid, head_job_first, head_job_last, head_group_last, head_group} = markers[read_pointer];
  assign head_row_sum = row_sums[read_pointer];
  assign head_p = p_values[read_pointer];
  assign head_alpha = alpha_values[read_pointer];

  // an entry is taken only once both halves are written
  overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) marker_write |-> marker_count != 4'd8 || pop);
  early_pop : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> weight_count != 4'd0);
  weights_behind : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) weight_write |-> marker_count > weight_count);

endmodule
