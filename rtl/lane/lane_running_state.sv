// Running maximum m, weights p and alpha, and running sum l of the key side.
// We compare each valid score with m, feed the difference to the exponential and
// pick p and alpha from it, then update l with a two-cycle multiply and add.
// An invalid position holds m and l, and its p and alpha are never used.
module lane_running_state (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               score_valid,
  input  logic signed [42:0] score,
  input  logic               pos_valid,
  input  logic               job_first,
  input  logic               job_last,
  output logic               weights_valid,
  output logic [15:0]        p,
  output logic [15:0]        alpha,
  output logic [25:0]        running_sum,
  output logic               sum_final
);

  localparam logic [1:0] MODE_FIRST = 2'd0;
  localparam logic [1:0] MODE_ABOVE = 2'd1;
  localparam logic [1:0] MODE_BELOW = 2'd2;

  logic signed [42:0] running_max;
  logic               max_empty;
  logic               empty;
  logic               above;
  logic signed [43:0] difference;

  logic [13:0] difference_quotient;
  logic        difference_saturate;
  logic [1:0]  mode [4];
  logic        stage_valid [4];
  logic        stage_pos_valid [4];
  logic        stage_job_last [4];

  logic [15:0] exponential;

  logic [41:0] sum_product;
  logic [15:0] sum_p;
  logic        sum_valid;
  logic        sum_pos_valid;
  logic        sum_job_last;

  // compare with the running maximum
  assign empty = job_first | max_empty;
  assign above = score > running_max;
  assign difference = above ? $signed({score[42], score}) - $signed({running_max[42], running_max})
                            : $signed({running_max[42], running_max}) - $signed({score[42], score});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_empty <= 1'b1;
    end else if (score_valid) begin
      max_empty <= empty & !pos_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid && pos_valid && (empty || above)) begin
      running_max <= score;
    end
  end

  always_ff @(posedge clk) begin
    difference_quotient <= difference[24:11];
    difference_saturate <= (difference[43:25] != '0);
    if (empty) begin
      mode[0] <= MODE_FIRST;
    end else if (above) begin
      mode[0] <= MODE_ABOVE;
    end else begin
      mode[0] <= MODE_BELOW;
    end
    for (int i = 1; i < 4; i++) begin
      mode[i] <= mode[i-1];
    end
  end

  // markers alongside the exponential
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        stage_valid[i] <= 1'b0;
        stage_pos_valid[i] <= 1'b0;
        stage_job_last[i] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= score_valid;
      stage_pos_valid[0] <= pos_valid;
      stage_job_last[0] <= job_last;
      for (int i = 1; i < 4; i++) begin
        stage_valid[i] <= stage_valid[i-1];
        stage_pos_valid[i] <= stage_pos_valid[i-1];
        stage_job_last[i] <= stage_job_last[i-1];
      end
    end
  end

  lane_exponential u_exponential (
    .clk        (clk),
    .quotient   (difference_quotient),
    .saturate   (difference_saturate),
    .result     (exponential)
  );

  // p and alpha
  always_comb begin
    case (mode[3])
      MODE_FIRST: begin
        p = 16'd32768;
        alpha = 16'd0;
      end
      MODE_ABOVE: begin
        p = 16'd32768;
        alpha = exponential;
      end
      default: begin
        p = exponential;
        alpha = 16'd32768;
      end
    endcase
  end

  assign weights_valid = stage_valid[3];

  // running sum
  always_ff @(posedge clk) begin
    sum_product <= running_sum * alpha;
    sum_p <= p;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_pos_valid <= 1'b0;
      sum_job_last <= 1'b0;
      running_sum <= '0;
      sum_final <= 1'b0;
    end else begin
      sum_valid <= stage_valid[3];
      sum_pos_valid <= stage_pos_valid[3];
      sum_job_last <= stage_job_last[3];
      if (sum_valid && sum_pos_valid) begin
        running_sum <= sum_product[40:15] + {10'd0, sum_p};
      end
      sum_final <= sum_valid & sum_job_last;
    end
  end

endmodule
