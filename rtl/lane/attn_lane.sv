// Lane of a slice: one query head against the keys and values that reach it.
// The key side forms each step's exact score, the running maximum, p, alpha and
// l, checks the scores of each tile and passes p and alpha to the value side
// through an eight-step queue. The value side updates o and c, checks each tile
// group and, in the step after a job's last value step, normalizes o into the
// output buffer.
module attn_lane #(
  parameter int LANE_WIDTH = attn_config::LANE_WIDTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         q_we,
  input  logic         q_half,
  input  logic [255:0] q_data,
  input  logic [287:0] lane_data,
  input  logic         lane_key_valid,
  input  logic         lane_val_valid,
  input  logic [1:0]   lane_beat,
  input  logic         lane_pos_valid,
  input  logic [2:0]   lane_bank,
  input  logic [3:0]   lane_entry,
  input  logic         lane_job_first,
  input  logic         lane_job_last,
  input  logic         lane_group_last,
  input  logic [2:0]   lane_group,
  input  logic [31:0]  tol_score,
  input  logic [31:0]  tol_out,
  output logic         score_flag,
  output logic [2:0]   score_flag_bank,
  output logic [2:0]   score_flag_group,
  output logic         out_flag,
  output logic [2:0]   out_flag_group,
  input  logic         res_pull,
  output logic         res_word_valid,
  output logic [31:0]  res_word,
  output logic         out_loaded,
  output logic         out_busy
);

  localparam int STEP_CYCLES = 64 / LANE_WIDTH;
  localparam int BEAT_CYCLES = STEP_CYCLES / 4;
  localparam int SLOT_BITS = $clog2(STEP_CYCLES);
  localparam int CHUNK_BITS = (BEAT_CYCLES > 1) ? $clog2(BEAT_CYCLES) : 1;
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(STEP_CYCLES - 1);
  localparam logic [CHUNK_BITS-1:0] LAST_CHUNK = CHUNK_BITS'(BEAT_CYCLES - 1);

  // lane input register
  logic         key_clk;
  logic         value_clk;
  logic [127:0] key_word;
  logic [31:0]  checksum_word;
  logic [127:0] value_word;

  logic         key_valid;
  logic [1:0]   key_beat;
  logic         key_pos_valid;
  logic [2:0]   key_bank;
  logic [3:0]   key_entry;
  logic         key_job_first;
  logic         key_job_last;
  logic         key_group_last;
  logic [2:0]   key_group;
  logic         value_valid;
  logic [1:0]   value_beat;

  clock_gate u_key_gate (
    .clk       (clk),
    .enable    (lane_key_valid),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  clock_gate u_value_gate (
    .clk       (clk),
    .enable    (lane_val_valid),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge key_clk) begin
    key_word <= lane_data[127:0];
    checksum_word <= lane_data[287:256];
  end

  always_ff @(posedge value_clk) begin
    value_word <= lane_data[255:128];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
      key_beat <= '0;
      key_pos_valid <= 1'b0;
      key_bank <= '0;
      key_entry <= '0;
      key_job_first <= 1'b0;
      key_job_last <= 1'b0;
      key_group_last <= 1'b0;
      key_group <= '0;
      value_valid <= 1'b0;
      value_beat <= '0;
    end else begin
      key_valid <= lane_key_valid;
      value_valid <= lane_val_valid;
      if (lane_key_valid) begin
        key_beat <= lane_beat;
        key_pos_valid <= lane_pos_valid;
        key_bank <= lane_bank;
        key_entry <= lane_entry;
        key_job_first <= lane_job_first;
        key_job_last <= lane_job_last;
        key_group_last <= lane_group_last;
        key_group <= lane_group;
      end
      if (lane_val_valid) begin
        value_beat <= lane_beat;
      end
    end
  end

  // query registers
  logic         next_low_clk;
  logic         next_high_clk;
  logic         active_clk;
  logic [255:0] next_query_low;
  logic [255:0] next_query_high;
  logic [511:0] active_query;
  logic         take_query;

  // We copy once the job's first beat is in the input register, so that cycle's
  // chunk and checksum query read the second register directly.
  assign take_query = key_valid & key_job_first & (key_beat == 2'd0);

  clock_gate u_next_low_gate (
    .clk       (clk),
    .enable    (q_we & !q_half),
    .scan_en   (scan_en),
    .gated_clk (next_low_clk)
  );

  clock_gate u_next_high_gate (
    .clk       (clk),
    .enable    (q_we & q_half),
    .scan_en   (scan_en),
    .gated_clk (next_high_clk)
  );

  clock_gate u_active_gate (
    .clk       (clk),
    .enable    (take_query),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge next_low_clk) begin
    next_query_low <= q_data;
  end

  always_ff @(posedge next_high_clk) begin
    next_query_high <= q_data;
  end

  always_ff @(posedge active_clk) begin
    active_query <= {next_query_high, next_query_low};
  end

  // key chunk sequence
  logic                  key_running;
  logic [CHUNK_BITS-1:0] key_chunk_count;
  logic [CHUNK_BITS-1:0] key_chunk;
  logic                  key_active;
  logic [SLOT_BITS-1:0]  key_slot;
  logic                  key_last;

  assign key_chunk = key_valid ? '0 : key_chunk_count;
  assign key_active = key_valid | key_running;
  assign key_slot = SLOT_BITS'(key_beat) * SLOT_BITS'(BEAT_CYCLES) + SLOT_BITS'(key_chunk);
  assign key_last = key_active & (key_slot == LAST_SLOT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_running <= 1'b0;
      key_chunk_count <= '0;
    end else if (key_active && key_chunk != LAST_CHUNK) begin
      key_running <= 1'b1;
      key_chunk_count <= key_chunk + 1'b1;
    end else begin
      key_running <= 1'b0;
    end
  end

  // raw score
  logic [8*LANE_WIDTH-1:0]                  key_elements;
  logic [STEP_CYCLES-1:0][8*LANE_WIDTH-1:0] query_chunks;
  logic [8*LANE_WIDTH-1:0]                  query_elements;
  logic signed [42:0]                       score;
  logic                                     score_valid;

  if (BEAT_CYCLES == 1) begin : g_whole_key
    assign key_elements = key_word;
  end else begin : g_key_chunk
    logic [BEAT_CYCLES-1:0][8*LANE_WIDTH-1:0] key_chunks;

    assign key_chunks = key_word;
    assign key_elements = key_chunks[key_chunk];
  end

  assign query_chunks = active_query;
  assign query_elements = take_query ? next_query_low[8*LANE_WIDTH-1:0] : query_chunks[key_slot];

  lane_score #(
    .WIDTH (LANE_WIDTH)
  ) u_score (
    .clk         (clk),
    .rst_n       (rst_n),
    .chunk_valid (key_active),
    .chunk_first (key_slot == '0),
    .chunk_last  (key_slot == LAST_SLOT),
    .query       (query_elements),
    .key         (key_elements),
    .score       (score),
    .score_valid (score_valid)
  );

  // checksum word
  logic [31:0]        row_sum;
  logic               checksum_load;
  logic [15:0][31:0]  query_words;
  logic [15:0][31:0]  next_query_words;
  logic [31:0]        checksum_query;
  logic signed [44:0] key_sum_product;

  assign checksum_load = key_valid & (key_beat == 2'd0);
  assign query_words = active_query;
  assign next_query_words = {next_query_high, next_query_low};
  assign checksum_query = take_query ? next_query_words[key_entry] : query_words[key_entry];

  always_ff @(posedge clk) begin
    if (checksum_load) begin
      row_sum <= checksum_word;
    end
  end

  lane_checksum_product u_checksum_product (
    .clk           (clk),
    .rst_n         (rst_n),
    .key_valid     (key_valid),
    .key_beat      (key_beat),
    .checksum_word (checksum_word),
    .query_load    (checksum_load),
    .query         (checksum_query),
    .product       (key_sum_product)
  );

  // markers of the step being scored
  logic       step_pos_valid;
  logic [2:0] step_bank;
  logic [3:0] step_entry;
  logic       step_job_first;
  logic       step_job_last;
  logic [2:0] step_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_pos_valid <= 1'b0;
      step_bank <= '0;
      step_entry <= '0;
      step_job_first <= 1'b0;
      step_job_last <= 1'b0;
      step_group <= '0;
    end else if (key_last) begin
      step_pos_valid <= key_pos_valid;
      step_bank <= key_bank;
      step_entry <= key_entry;
      step_job_first <= key_job_first;
      step_job_last <= key_job_last;
      step_group <= key_group;
    end
  end

  // score check
  lane_score_check u_score_check (
    .clk              (clk),
    .rst_n            (rst_n),
    .score_valid      (score_valid),
    .score            (score),
    .key_sum_product  (key_sum_product),
    .pos_valid        (step_pos_valid),
    .job_first        (step_job_first),
    .bank             (step_bank),
    .entry            (step_entry),
    .group            (step_group),
    .tol_score        (tol_score),
    .score_flag       (score_flag),
    .score_flag_bank  (score_flag_bank),
    .score_flag_group (score_flag_group)
  );

  // running state
  logic        weights_valid;
  logic [15:0] p;
  logic [15:0] alpha;
  logic [25:0] running_sum;
  logic        sum_final;

  lane_running_state u_running_state (
    .clk           (clk),
    .rst_n         (rst_n),
    .score_valid   (score_valid),
    .score         (score),
    .pos_valid     (step_pos_valid),
    .job_first     (step_job_first),
    .job_last      (step_job_last),
    .weights_valid (weights_valid),
    .p             (p),
    .alpha         (alpha),
    .running_sum   (running_sum),
    .sum_final     (sum_final)
  );

  // reciprocal of the job's final l
  logic [15:0] reciprocal;
  logic [3:0]  reciprocal_shift;
  logic        reciprocal_busy;

  lane_reciprocal u_reciprocal (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (sum_final),
    .running_sum (running_sum),
    .reciprocal  (reciprocal),
    .shift       (reciprocal_shift),
    .busy        (reciprocal_busy)
  );

  // queue to the value side
  logic        take_step;
  logic        head_pos_valid;
  logic        head_job_first;
  logic        head_job_last;
  logic        head_group_last;
  logic [2:0]  head_group;
  logic [31:0] head_row_sum;
  logic [15:0] head_p;
  logic [15:0] head_alpha;

  assign take_step = value_valid & (value_beat == 2'd0);

  lane_step_queue u_step_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .marker_write      (key_last),
    .marker_pos_valid  (key_pos_valid),
    .marker_job_first  (key_job_first),
    .marker_job_last   (key_job_last),
    .marker_group_last (key_group_last),
    .marker_group      (key_group),
    .marker_row_sum    (row_sum),
    .weight_write      (weights_valid),
    .weight_p          (p),
    .weight_alpha      (alpha),
    .pop               (take_step),
    .head_pos_valid    (head_pos_valid),
    .head_job_first    (head_job_first),
    .head_job_last     (head_job_last),
    .head_group_last   (head_group_last),
    .head_group        (head_group),
    .head_row_sum      (head_row_sum),
    .head_p            (head_p),
    .head_alpha        (head_alpha)
  );

  // value step
  // The queue's head is taken in the step's first value cycle, so that cycle
  // reads the head directly and the update registers serve the cycles after.
  logic        update_pos_valid;
  logic        update_job_last;
  logic        update_group_last;
  logic [2:0]  update_group;
  logic [31:0] update_row_sum;
  logic [15:0] update_p;
  logic [15:0] update_alpha;
  logic        update_alpha_zero;
  logic        current_pos_valid;
  logic [15:0] current_p;
  logic [15:0] current_alpha;
  logic        current_alpha_zero;
  logic [31:0] job_tolerance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pos_valid <= 1'b0;
      update_job_last <= 1'b0;
      update_group_last <= 1'b0;
      update_group <= '0;
      update_alpha_zero <= 1'b0;
      job_tolerance <= '0;
    end else if (take_step) begin
      update_pos_valid <= head_pos_valid;
      update_job_last <= head_job_last;
      update_group_last <= head_group_last;
      update_group <= head_group;
      update_alpha_zero <= (head_alpha == 16'd0);
      // The top holds tol_out from the job's first key step, eight steps before this sample.
      if (head_job_first) begin
        job_tolerance <= tol_out;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_step) begin
      update_row_sum <= head_row_sum;
      update_p <= head_p;
      update_alpha <= head_alpha;
    end
  end

  assign current_pos_valid = take_step ? head_pos_valid : update_pos_valid;
  assign current_p = take_step ? head_p : update_p;
  assign current_alpha = take_step ? head_alpha : update_alpha;
  assign current_alpha_zero = take_step ? (head_alpha == 16'd0) : update_alpha_zero;

  // value chunk sequence
  logic                  value_running;
  logic [CHUNK_BITS-1:0] value_chunk_count;
  logic [CHUNK_BITS-1:0] value_chunk;
  logic                  value_active;
  logic [SLOT_BITS-1:0]  value_slot;
  logic                  step_end;

  assign value_chunk = value_valid ? '0 : value_chunk_count;
  assign value_active = value_valid | value_running;
  assign value_slot = SLOT_BITS'(value_beat) * SLOT_BITS'(BEAT_CYCLES) + SLOT_BITS'(value_chunk);
  assign step_end = value_active & (value_slot == LAST_SLOT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_running <= 1'b0;
      value_chunk_count <= '0;
    end else if (value_active && value_chunk != LAST_CHUNK) begin
      value_running <= 1'b1;
      value_chunk_count <= value_chunk + 1'b1;
    end else begin
      value_running <= 1'b0;
    end
  end

  // normalization pass
  // A slot's result reaches the output buffer five cycles after its read: two
  // for the product and three for the rounding.
  logic                 norm_start;
  logic                 norm_running;
  logic [SLOT_BITS-1:0] norm_slot;
  logic [4:0]           norm_stage;
  logic [4:0]           norm_stage_last;
  logic                 norm_load;
  logic                 norm_load_last;

  assign norm_start = step_end & update_job_last;
  assign norm_load = norm_stage[4];
  assign norm_load_last = norm_stage_last[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_running <= 1'b0;
      norm_slot <= '0;
      norm_stage <= '0;
      norm_stage_last <= '0;
    end else begin
      if (norm_start) begin
        norm_running <= 1'b1;
        norm_slot <= '0;
      end else if (norm_running) begin
        norm_running <= (norm_slot != LAST_SLOT);
        norm_slot <= norm_slot + 1'b1;
      end
      norm_stage <= {norm_stage[3:0], norm_running};
      norm_stage_last <= {norm_stage_last[3:0], norm_running & (norm_slot == LAST_SLOT)};
    end
  end

  // accumulator write-back
  // A slot is written at the end of the third cycle after its read, just before
  // its next read at a step of four cycles.
  logic                   read_cycle;
  logic [SLOT_BITS-1:0]   read_slot;
  logic                   multiply_write;
  logic [SLOT_BITS-1:0]   multiply_slot;
  logic                   product_write;
  logic [SLOT_BITS-1:0]   product_slot;
  logic                   write_enable;
  logic [SLOT_BITS-1:0]   write_slot;
  logic [STEP_CYCLES-1:0] slot_clk;
  logic [15:0]            unit_factor;
  logic [15:0]            unit_p;

  assign read_cycle = value_active | norm_running;
  assign read_slot = norm_running ? norm_slot : value_slot;
  assign unit_factor = norm_running ? reciprocal : current_alpha;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_write <= 1'b0;
      multiply_slot <= '0;
      product_write <= 1'b0;
      product_slot <= '0;
      write_enable <= 1'b0;
      write_slot <= '0;
    end else begin
      multiply_write <= value_active & current_pos_valid;
      multiply_slot <= value_slot;
      product_write <= multiply_write;
      product_slot <= multiply_slot;
      write_enable <= product_write;
      write_slot <= product_slot;
    end
  end

  always_ff @(posedge clk) begin
    unit_p <= current_p;
  end

  for (genvar s = 0; s < STEP_CYCLES; s++) begin : g_slot_gate
    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (write_enable && write_slot == SLOT_BITS'(s)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[s])
    );
  end

  // update units
  logic [8*LANE_WIDTH-1:0]  value_elements;
  logic [36*LANE_WIDTH-1:0] read_values;
  logic [16*LANE_WIDTH-1:0] results;

  if (BEAT_CYCLES == 1) begin : g_whole_value
    assign value_elements = value_word;
  end else begin : g_value_chunk
    logic [BEAT_CYCLES-1:0][8*LANE_WIDTH-1:0] value_chunks;

    assign value_chunks = value_word;
    assign value_elements = value_chunks[value_chunk];
  end

  for (genvar u = 0; u < LANE_WIDTH; u++) begin : g_unit
    lane_update_unit #(
      .SLOTS (STEP_CYCLES)
    ) u_unit (
      .clk              (clk),
      .slot_clk         (slot_clk),
      .read_slot        (read_slot),
      .normalize        (norm_running),
      .alpha_zero       (current_alpha_zero),
      .value_code       (value_elements[8*u +: 8]),
      .factor           (unit_factor),
      .p                (unit_p),
      .reciprocal_shift (reciprocal_shift),
      .read_value       (read_values[36*u +: 36]),
      .result           (results[16*u +: 16])
    );
  end

  // output check pass
  logic        check_pending;
  logic        summing;
  logic        pass_first;
  logic        sum_valid;
  logic        sum_last;
  logic [2:0]  check_group;
  logic [31:0] check_tolerance;

  assign pass_first = read_cycle & (read_slot == '0) & check_pending;
  assign sum_valid = pass_first | (read_cycle & summing);
  assign sum_last = sum_valid & (read_slot == LAST_SLOT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
      summing <= 1'b0;
      check_group <= '0;
      check_tolerance <= '0;
    end else begin
      // The next job's first value step may replace job_tolerance before this group's check ends.
      if (step_end && update_group_last) begin
        check_pending <= 1'b1;
        check_group <= update_group;
        check_tolerance <= job_tolerance;
      end else if (pass_first) begin
        check_pending <= 1'b0;
      end
      summing <= (summing | pass_first) & !sum_last;
    end
  end

  // update of c, two cycles after the step's last slot
  logic        checksum_pos_valid;
  logic [15:0] checksum_p;
  logic [15:0] checksum_alpha;
  logic        checksum_alpha_zero;
  logic [31:0] checksum_row_sum;
  logic [1:0]  checksum_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checksum_pos_valid <= 1'b0;
      checksum_delay <= '0;
    end else begin
      checksum_delay <= {checksum_delay[0], step_end};
      if (step_end) begin
        checksum_pos_valid <= update_pos_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_end) begin
      checksum_p <= update_p;
      checksum_alpha <= update_alpha;
      checksum_alpha_zero <= update_alpha_zero;
      checksum_row_sum <= update_row_sum;
    end
  end

  lane_output_check #(
    .WIDTH (LANE_WIDTH)
  ) u_output_check (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_values       (read_values),
    .sum_valid         (sum_valid),
    .sum_first         (pass_first),
    .sum_last          (sum_last),
    .update_start      (checksum_delay[1]),
    .update_pos_valid  (checksum_pos_valid),
    .update_p          (checksum_p),
    .update_alpha      (checksum_alpha),
    .update_alpha_zero (checksum_alpha_zero),
    .update_row_sum    (checksum_row_sum),
    .tol_out           (check_tolerance),
    .group             (check_group),
    .out_flag          (out_flag),
    .out_flag_group    (out_flag_group)
  );

  // output buffer
  lane_output_buffer #(
    .WIDTH (LANE_WIDTH)
  ) u_output_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .norm_start     (norm_start),
    .load           (norm_load),
    .load_last      (norm_load_last),
    .load_words     (results),
    .res_pull       (res_pull),
    .res_word_valid (res_word_valid),
    .res_word       (res_word),
    .out_loaded     (out_loaded),
    .out_busy       (out_busy)
  );

  // ordering rules
  passes_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(value_active && norm_running));
  reciprocal_ready : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) norm_start |-> !reciprocal_busy);
  beats_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(key_valid && key_running) && !(value_valid && value_running));

endmodule
