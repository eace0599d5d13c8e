// Running maximum m, weights p and alpha, and running sum l of the key side.
// We compare each valid score with m and form both differences, pick one in the
// next cycle and feed it to the exponential, and pick p and alpha from its
// result. We then register the weights, multiply l by each four-bit digit of
// alpha, and add the four products and p into l.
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
  logic signed [43:0] difference_up;
  logic signed [43:0] difference_down;
  logic               compare_above;
  logic signed [43:0] difference;

  logic [13:0] difference_quotient;
  logic        difference_saturate;
  logic [1:0]  mode [5];
  logic        stage_valid [5];
  logic        stage_pos_valid [5];
  logic        stage_job_last [5];

  logic [15:0] exponential;

  logic [15:0] weight_p;
  logic [15:0] weight_alpha;
  logic        weight_valid;
  logic        weight_pos_valid;
  logic        weight_job_last;
  logic [29:0] sum_partial [4];
  logic [15:0] sum_p;
  logic        sum_valid;
  logic        sum_pos_valid;
  logic        sum_job_last;
  logic [41:0] sum_total;

  // compare with the running maximum
  assign empty = job_first | max_empty;
  assign above = score > running_max;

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
    difference_up <= $signed({score[42], score}) - $signed({running_max[42], running_max});
    difference_down <= $signed({running_max[42], running_max}) - $signed({score[42], score});
    compare_above <= above;
  end

  assign difference = compare_above ? difference_up : difference_down;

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
    for (int i = 1; i < 5; i++) begin
      mode[i] <= mode[i-1];
    end
  end

  // markers alongside the exponential
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        stage_valid[i] <= 1'b0;
        stage_pos_valid[i] <= 1'b0;
        stage_job_last[i] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= score_valid;
      stage_pos_valid[0] <= pos_valid;
      stage_job_last[0] <= job_last;
      for (int i = 1; i < 5; i++) begin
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
    case (mode[4])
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

  assign weights_valid = stage_valid[4];

  // running sum
  always_ff @(posedge clk) begin
    weight_p <= p;
    weight_alpha <= alpha;
  end

  for (genvar k = 0; k < 4; k++) begin : g_partial
    always_ff @(posedge clk) begin
      sum_partial[k] <= running_sum * weight_alpha[4*k +: 4];
    end
  end

  always_ff @(posedge clk) begin
    sum_p <= weight_p;
  end

  // floor(l * alpha / 2^15) + p, as bits 40 to 15
  assign sum_total = {sum_partial[3], 12'd0}
                   + {4'd0, sum_partial[2], 8'd0}
                   + {8'd0, sum_partial[1], 4'd0}
                   + {12'd0, sum_partial[0]}
                   + {11'd0, sum_p, 15'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
      weight_pos_valid <= 1'b0;
      weight_job_last <= 1'b0;
      sum_valid <= 1'b0;
      sum_pos_valid <= 1'b0;
      sum_job_last <= 1'b0;
      running_sum <= '0;
      sum_final <= 1'b0;
    end else begin
      weight_valid <= stage_valid[4];
      weight_pos_valid <= stage_pos_valid[4];
      weight_job_last <= stage_job_last[4];
      sum_valid <= weight_valid;
      sum_pos_valid <= weight_pos_valid;
      sum_job_last <= weight_job_last;
      if (sum_valid && sum_pos_valid) begin
        running_sum <= sum_total[40:15];
      end
      sum_final <= sum_valid & sum_job_last;
    end
  end

endmodule
