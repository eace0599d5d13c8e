`timescale 1ns/1ps

// Slice bench: the bank and one lane of attn_slice, checked at its ports
module attn_slice_tb;

  localparam int LANE_WIDTH = attn_config::LANE_WIDTH;
  localparam int STEP_CYCLES = 64 / LANE_WIDTH;
  localparam int BEAT_CYCLES = STEP_CYCLES / 4;
  localparam int VALUE_LAG = 8;
  localparam int FILL_MARGIN = 12;
  localparam int CLOSE_SPACING = 80;
  localparam int RESET_CYCLES = 32;
  localparam int CUT_GAP = 16;
  localparam int BANK = 5;
  localparam int MAX_JOBS = 4;
  localparam int MAX_GROUPS = 16;

  // Clock and reset
  real period_ns = 0.952;
  logic clk = 1'b0;
  // The reset starts high and falls at time 0, as in the top bench
  logic rst_n = 1'b1;

  // Ports
  logic         fill_we = 1'b0;
  logic         fill_close = 1'b0;
  logic [1:0]   fill_beat = '0;
  logic [6:0]   fill_index = '0;
  logic [255:0] fill_data = '0;
  logic         rd_key = 1'b0;
  logic         rd_val = 1'b0;
  logic [1:0]   rd_beat = '0;
  logic [6:0]   rd_key_index = '0;
  logic [6:0]   rd_val_index = '0;
  logic         rd_inject = 1'b0;
  logic [1:0]   inj_field = '0;
  logic [6:0]   inj_bit = '0;
  wire  [287:0] bank_rdata;
  wire  [7:0]   scan_out;
  wire          score_flag;
  wire  [2:0]   score_flag_bank;
  wire  [2:0]   score_flag_group;
  wire          out_flag;
  wire  [2:0]   out_flag_group;
  wire          res_word_valid;
  wire  [31:0]  res_word;
  wire          out_loaded;
  wire          out_busy;
  logic         fill_qwe = 1'b0;
  logic [287:0] lane_data = '0;
  logic         lane_key_valid = 1'b0;
  logic         lane_val_valid = 1'b0;
  logic [1:0]   lane_beat = '0;
  logic         lane_pos_valid = 1'b0;
  logic [2:0]   lane_bank = '0;
  logic [3:0]   lane_entry = '0;
  logic         lane_job_first = 1'b0;
  logic         lane_job_last = 1'b0;
  logic         lane_group_last = 1'b0;
  logic [2:0]   lane_group = '0;
  logic [31:0]  tol_score = '0;
  logic [31:0]  tol_out = '0;
  logic         res_pull = 1'b0;

  attn_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .fill_we         (fill_we),
    .fill_qwe        (fill_qwe),
    .fill_close      (fill_close),
    .fill_beat       (fill_beat),
    .fill_index      (fill_index),
    .fill_data       (fill_data),
    .rd_key          (rd_key),
    .rd_val          (rd_val),
    .rd_beat         (rd_beat),
    .rd_key_index    (rd_key_index),
    .rd_val_index    (rd_val_index),
    .rd_inject       (rd_inject),
    .inj_field       (inj_field),
    .inj_bit         (inj_bit),
    .bank_rdata      (bank_rdata),
    .lane_data       (lane_data),
    .lane_key_valid  (lane_key_valid),
    .lane_val_valid  (lane_val_valid),
    .lane_beat       (lane_beat),
    .lane_pos_valid  (lane_pos_valid),
    .lane_bank       (lane_bank),
    .lane_entry      (lane_entry),
    .lane_job_first  (lane_job_first),
    .lane_job_last   (lane_job_last),
    .lane_group_last (lane_group_last),
    .lane_group      (lane_group),
    .tol_score       (tol_score),
    .tol_out         (tol_out),
    .score_flag      (score_flag),
    .score_flag_bank (score_flag_bank),
    .score_flag_group(score_flag_group),
    .out_flag        (out_flag),
    .out_flag_group  (out_flag_group),
    .res_pull        (res_pull),
    .res_word_valid  (res_word_valid),
    .res_word        (res_word),
    .out_loaded      (out_loaded),
    .out_busy        (out_busy)
  );

  // Bench state
  string test_name = "bank";
  int seed = 1;
  int errors = 0;
  int cycle = 0;
  bit checking = 0;
  longint unsigned rng_state = 64'h9E3779B97F4A7C15;

  int key_checks = 0;
  int value_checks = 0;
  int checksum_checks = 0;
  int hold_cycles = 0;
  int resets_held = 0;

  // Reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("[%0.3f ns] MISMATCH %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("checked %0d key, %0d value and %0d checksum reads, %0d held cycles, %0d resets",
             key_checks, value_checks, checksum_checks, hold_cycles, resets_held);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  // Random numbers
  function automatic int unsigned rng_next();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int rng_below(int limit);
    return int'(rng_next() % limit);
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int word = 0; word < 8; word++)
      beat[32*word +: 32] = rng_next();
    return beat;
  endfunction

  // E4M3 as an integer in units of 2^-9, NaN read as zero
  function automatic int e4m3_value(logic [7:0] code);
    int magnitude;
    if (code[6:0] == 7'h7F)
      return 0;
    if (code[6:3] == 4'd0)
      magnitude = int'(code[2:0]);
    else
      magnitude = (8 + int'(code[2:0])) << (int'(code[6:3]) - 1);
    return code[7] ? -magnitude : magnitude;
  endfunction

  // Bank contents
  logic [255:0] stored [128][4];
  bit           stored_valid [128][4];
  logic [127:0] checksum_word [128];
  bit           checksum_valid [128];
  int           key_sum [64];
  int           row_sum [16];
  bit           row_written [16];
  bit           tile_closed = 0;
  int           closed_tile = 0;

  // A close of the tile that the last close wrote, with no beat in between, is
  // the end-of-job close of a tile that filled up, and leaves its words alone.
  function automatic void close_tile(int tile);
    if (tile_closed && closed_tile == tile)
      return;
    for (int entry = 0; entry < 16; entry++) begin
      logic [127:0] word;
      word[31:0] = row_written[entry] ? row_sum[entry] : 0;
      for (int part = 0; part < 4; part++)
        word[32 + 24*part +: 24] = key_sum[4*entry + part][23:0];
      checksum_word[16*tile + entry] = word;
      checksum_valid[16*tile + entry] = 1;
      row_written[entry] = 0;
      row_sum[entry] = 0;
    end
    for (int dimension = 0; dimension < 64; dimension++)
      key_sum[dimension] = 0;
    tile_closed = 1;
    closed_tile = tile;
  endfunction

  function automatic void record_beat(int index, int beat, logic [255:0] data);
    int entry;
    entry = index % 16;
    stored[index][beat] = data;
    stored_valid[index][beat] = 1;
    tile_closed = 0;
    if (beat < 2) begin
      for (int element = 0; element < 32; element++)
        key_sum[32*beat + element] += e4m3_value(data[8*element +: 8]);
    end else begin
      if (beat == 2)
        row_sum[entry] = 0;
      for (int element = 0; element < 32; element++)
        row_sum[entry] += e4m3_value(data[8*element +: 8]);
      if (beat == 3)
        row_written[entry] = 1;
    end
    if (beat == 3 && entry == 15)
      close_tile(index / 16);
  endfunction

  function automatic void reset_model();
    for (int dimension = 0; dimension < 64; dimension++)
      key_sum[dimension] = 0;
    for (int entry = 0; entry < 16; entry++) begin
      row_sum[entry] = 0;
      row_written[entry] = 0;
    end
    tile_closed = 0;
  endfunction

  // Jobs of one stretch between resets
  int job_length [MAX_JOBS];
  int job_slot [MAX_JOBS];
  int job_groups [MAX_JOBS];
  int job_first_group [MAX_JOBS];
  bit job_armed [MAX_JOBS];
  int job_inject_index [MAX_JOBS];
  int job_inject_beat [MAX_JOBS];
  int job_count = 0;

  int cut_position = -1;
  int cut_index = -1;
  int cut_checks = 0;

  bit group_filled [MAX_GROUPS];
  int group_ready [MAX_GROUPS];
  int compute_group = 0;
  int jobs_started = 0;
  int bank_close_cycle [8];

  function automatic void add_job(int length);
    int job;
    job = job_count++;
    job_length[job] = length;
    job_groups[job] = (length + 127) / 128;
    if (job == 0) begin
      job_slot[job] = 0;
      job_first_group[job] = 0;
    end else begin
      job_slot[job] = (job_slot[job-1] + job_groups[job-1]) % 8;
      job_first_group[job] = job_first_group[job-1] + job_groups[job-1];
    end
    // Armed jobs flip one beat of one entry of this bank
    job_armed[job] = length > BANK && rng_below(2) == 1;
    if (job_armed[job]) begin
      int position;
      position = 8 * rng_below((length - 1 - BANK) / 8 + 1) + BANK;
      job_inject_index[job] = (16 * job_slot[job] + position / 8) % 128;
      job_inject_beat[job] = rng_below(4);
    end
  endfunction

  function automatic void clear_jobs();
    job_count = 0;
    compute_group = 0;
    jobs_started = 0;
    for (int group = 0; group < MAX_GROUPS; group++)
      group_filled[group] = 0;
    for (int bank = 0; bank < 8; bank++)
      bank_close_cycle[bank] = -1000;
  endfunction

  // Fill stream as this slice sees it
  // Every position takes four beat cycles, and only those of this bank
  // (p mod 8 = BANK) raise fill_we, as under a full-rate fill stream.
  task automatic fill_cycle(bit write, int beat, int index, logic [255:0] data);
    @(negedge clk);
    fill_we = write;
    fill_close = 1'b0;
    fill_beat = 2'(beat);
    fill_index = 7'(index);
    fill_data = data;
    if (write)
      record_beat(index, beat, data);
  endtask

  task automatic fill_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      fill_we = 1'b0;
      fill_close = 1'b0;
    end
  endtask

  task automatic fill_job(int job);
    int length;
    length = job_length[job];

    // Query beats wait until the lanes took the previous job's query
    wait (jobs_started >= job);
    fill_idle(16);

    for (int position = 0; position < length; position++) begin
      int group;
      int index;
      bit last;
      bit ours;
      logic [255:0] data;
      group = job_first_group[job] + position / 128;
      index = (16 * job_slot[job] + position / 8) % 128;
      last = position == length - 1;
      ours = position % 8 == BANK;

      // Streaming rule
      if (position % 128 == 0)
        while (group > compute_group + 2)
          fill_idle(1);
      if (rng_below(16) == 0)
        fill_idle(1 + rng_below(6));

      for (int beat = 0; beat < 4; beat++) begin
        if (beat == 3 && position % 128 / 8 == 15)
          while (cycle < bank_close_cycle[position % 8] + CLOSE_SPACING)
            fill_idle(1);
        if (beat == 3 && last && length % 128 != 0)
          for (int bank = 0; bank < 8; bank++)
            while (cycle < bank_close_cycle[bank] + CLOSE_SPACING)
              fill_idle(1);
        // Drawn in a statement of its own: Verilator evaluates a function call
        // in an unselected arm of ?: in the argument of a task that waits, so
        // random_beat() there drew numbers in every cycle under one simulator
        // and only in this bank's under another.
        data = '0;
        if (ours)
          data = random_beat();
        fill_cycle(ours, beat, index, data);
        if (beat == 3 && position % 128 / 8 == 15)
          bank_close_cycle[position % 8] = cycle;
        if (position == cut_position && beat == 2)
          return;
      end

      // Nonblocking, as compute_group below: the two threads wake at the
      // same falling edges, so the other one sees the change from the next
      // edge on in any simulator's process order.
      if (last || position % 128 == 127) begin
        group_ready[group] <= cycle + FILL_MARGIN;
        group_filled[group] <= 1;
      end
    end

    // End-of-job close of a partial last group
    if (length % 128 != 0) begin
      int slot;
      slot = (job_slot[job] + job_groups[job] - 1) % 8;
      @(negedge clk);
      fill_we = 1'b0;
      fill_close = 1'b1;
      fill_index = 7'(16 * slot);
      close_tile(slot);
      for (int bank = 0; bank < 8; bank++)
        bank_close_cycle[bank] = cycle;
    end
    fill_idle(1);
  endtask

  task automatic fill_jobs();
    for (int job = 0; job < job_count; job++)
      fill_job(job);
  endtask

  // Read schedule
  typedef struct {
    bit valid;
    int index;
    int job;
  } step_t;

  task automatic issue_step(step_t key, step_t value);
    for (int beat = 0; beat < 4; beat++) begin
      for (int offset = 0; offset < BEAT_CYCLES; offset++) begin
        @(negedge clk);
        if (offset == 0) begin
          rd_key = key.valid;
          rd_val = value.valid;
          rd_beat = 2'(beat);
          if (key.valid)
            rd_key_index = 7'(key.index);
          if (value.valid)
            rd_val_index = 7'(value.index);
          rd_inject = (key.valid && job_armed[key.job] && inj_field != 2'd1
                       && key.index == job_inject_index[key.job] && beat == job_inject_beat[key.job])
                   || (value.valid && job_armed[value.job] && inj_field == 2'd1
                       && value.index == job_inject_index[value.job] && beat == job_inject_beat[value.job]);
        end else begin
          rd_key = 1'b0;
          rd_val = 1'b0;
          rd_inject = 1'b0;
        end
      end
    end
  endtask

  // Key steps run whole tile groups once their fill is in, one empty
  // normalization step follows each job, and the value stream is the key
  // stream delayed by VALUE_LAG steps. A job's last group waits until the
  // previous normalization step has left the value stream.
  task automatic read_jobs();
    step_t line [$];
    step_t empty;
    int job;
    int step;
    int steps;
    int norm_step;
    bit norm_due;
    empty = '{valid: 0, index: 0, job: 0};
    for (int slot = 0; slot < VALUE_LAG; slot++)
      line.push_back(empty);
    job = 0;
    step = 0;
    steps = 0;
    norm_step = -1000;
    norm_due = 0;

    while (job < job_count || norm_due || steps <= norm_step + VALUE_LAG) begin
      step_t key;
      key = empty;
      if (norm_due) begin
        norm_due = 0;
        norm_step = steps;
      end else if (job < job_count) begin
        int group;
        bit ready;
        group = job_first_group[job] + step / 128;
        ready = 1;
        if (step % 128 == 0) begin
          ready = group_filled[group] && cycle >= group_ready[group];
          if (step / 128 == job_groups[job] - 1 && steps <= norm_step + VALUE_LAG)
            ready = 0;
        end
        if (ready) begin
          if (step == 0)
            jobs_started++;
          compute_group <= group;
          key = '{valid: 1, index: (16 * job_slot[job] + step / 8) % 128, job: job};
          step++;
          if (step % 128 == 0)
            compute_group <= group + 1;
          if (step == 128 * job_groups[job]) begin
            job++;
            step = 0;
            norm_due = 1;
          end
        end
      end
      line.push_back(key);
      issue_step(key, line.pop_front());
      steps++;
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic run_jobs();
    fork
      fill_jobs();
      read_jobs();
    join
  endtask

  // Resets
  task automatic hold_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    fill_we = 1'b0;
    fill_close = 1'b0;
    rd_key = 1'b0;
    rd_val = 1'b0;
    rd_beat = '0;
    rd_key_index = '0;
    rd_val_index = '0;
    rd_inject = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    reset_model();
    clear_jobs();
    repeat (8) @(negedge clk);
  endtask

  // Reset pulse between reads, checked for the words it must leave alone
  task automatic pulse_reset();
    logic [127:0] value_held;
    value_held = bank_rdata[255:128];
    if (stored_valid[0][2] && value_held === stored[0][2][127:0])
      fail("reset pulse set up with the value field equal to the word at address 0");
    hold_reset(RESET_CYCLES + rng_below(9));
    resets_held++;
  endtask

  task automatic set_injection();
    inj_field = 2'(rng_below(3));
    if (inj_field == 2'd2)
      inj_bit = 7'(rng_below(32));
    else
      inj_bit = 7'(rng_below(128));
  endtask

  // Read pipeline model
  // A read sampled at edge 1 is in the read-data port register after edge 3.
  // A read caught by the reset is lost.
  typedef struct {
    bit key;
    bit value;
    int beat;
    int key_index;
    int value_index;
    bit inject;
  } read_t;

  read_t address_stage;
  read_t macro_stage;
  read_t landing;

  initial begin
    address_stage = '{default: 0};
    macro_stage = '{default: 0};
    landing = '{default: 0};
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    landing = macro_stage;
    if (rst_n !== 1'b1) begin
      address_stage = '{default: 0};
      macro_stage = '{default: 0};
    end else begin
      macro_stage = address_stage;
      address_stage = '{key: rd_key, value: rd_val, beat: int'(rd_beat), key_index: int'(rd_key_index),
                        value_index: int'(rd_val_index), inject: rd_inject};
    end
  end

  // Read-data port checks
  // Each field must hold in every cycle but the one after a read of it lands.
  logic [127:0] key_held;
  logic [127:0] value_held;
  logic [31:0]  checksum_held;

  always @(negedge clk) begin
    if (checking) begin
      logic [127:0] key_flip;
      logic [127:0] value_flip;
      logic [31:0]  checksum_flip;
      key_flip = landing.inject && inj_field == 2'd0 ? 128'(1) << inj_bit : '0;
      value_flip = landing.inject && inj_field == 2'd1 ? 128'(1) << inj_bit : '0;
      checksum_flip = landing.inject && inj_field == 2'd2 ? 32'(1) << inj_bit[4:0] : '0;

      if (landing.key) begin
        int index;
        index = landing.key_index;
        if (stored_valid[index][landing.beat / 2]) begin
          logic [127:0] expected;
          expected = stored[index][landing.beat / 2][128 * (landing.beat % 2) +: 128] ^ key_flip;
          key_checks++;
          if (bank_rdata[127:0] !== expected)
            fail($sformatf("key field of entry %0d beat %0d is %h, expected %h", index, landing.beat,
                           bank_rdata[127:0], expected));
        end
        if (checksum_valid[index]) begin
          logic [31:0] expected;
          expected = checksum_word[index][32 * landing.beat +: 32] ^ checksum_flip;
          checksum_checks++;
          if (bank_rdata[287:256] !== expected)
            fail($sformatf("checksum field of entry %0d beat %0d is %h, expected %h", index,
                           landing.beat, bank_rdata[287:256], expected));
        end
      end else begin
        hold_cycles++;
        if (bank_rdata[127:0] !== key_held)
          fail($sformatf("key field changed from %h to %h with no key read (rst_n %b)", key_held,
                         bank_rdata[127:0], rst_n));
        if (bank_rdata[287:256] !== checksum_held)
          fail($sformatf("checksum field changed from %h to %h with no key read (rst_n %b)",
                         checksum_held, bank_rdata[287:256], rst_n));
      end

      if (landing.value) begin
        int index;
        index = landing.value_index;
        if (stored_valid[index][2 + landing.beat / 2]) begin
          logic [127:0] expected;
          expected = stored[index][2 + landing.beat / 2][128 * (landing.beat % 2) +: 128] ^ value_flip;
          value_checks++;
          if (index == cut_index && landing.beat < 2)
            cut_checks++;
          if (bank_rdata[255:128] !== expected)
            fail($sformatf("value field of entry %0d beat %0d is %h, expected %h", index, landing.beat,
                           bank_rdata[255:128], expected));
        end
      end else if (bank_rdata[255:128] !== value_held) begin
        fail($sformatf("value field changed from %h to %h with no value read (rst_n %b)", value_held,
                       bank_rdata[255:128], rst_n));
      end
    end
    key_held = bank_rdata[127:0];
    value_held = bank_rdata[255:128];
    checksum_held = bank_rdata[287:256];
  end

  // Lane outputs stay quiet with the lane idle
  always @(negedge clk) begin
    if (checking && test_name == "bank" && {score_flag, out_flag, res_word_valid, out_loaded, out_busy} !== 5'd0)
      fail($sformatf("lane output active with the lane idle: score_flag %b out_flag %b res_word_valid %b out_loaded %b out_busy %b",
                     score_flag, out_flag, res_word_valid, out_loaded, out_busy));
  end

  // Lane jobs
  // The bench stands in for the top on the lane ports. It plays the
  // scheduler, the crossbar links of all eight banks and the result
  // collection of lane lane_index, which computes that head of the reference.
  localparam int LANE_JOBS = 6;
  localparam int FLAG_DELAY = 1000;
  localparam int BUSY_GUARD = 12;

  int lane_index = 3;
  bit lane_checking = 0;
  bit lane_quiet = 0;

  logic [7:0]   lane_query [LANE_JOBS][64];
  logic [7:0]   lane_key [LANE_JOBS][1024][64];
  logic [7:0]   lane_value [LANE_JOBS][1024][64];
  logic [127:0] lane_checksum [LANE_JOBS][8][8][16];
  logic [31:0]  lane_result [LANE_JOBS][32];
  logic [63:0]  lane_score_expected [LANE_JOBS];
  logic [7:0]   lane_out_expected [LANE_JOBS];
  logic [63:0]  lane_score_seen [LANE_JOBS];
  logic [7:0]   lane_out_seen [LANE_JOBS];
  int           lane_length [LANE_JOBS];
  logic [31:0]  lane_tol_score [LANE_JOBS];
  logic [31:0]  lane_tol_out [LANE_JOBS];
  bit           lane_armed [LANE_JOBS];
  int           lane_field [LANE_JOBS];
  int           lane_inj_beat [LANE_JOBS];
  int           lane_inj_bit [LANE_JOBS];
  int           lane_inj_position [LANE_JOBS];
  bit           lane_query_late [LANE_JOBS];
  int           lane_start_cycle [LANE_JOBS];
  int           lane_job_count = 0;
  int           lane_jobs_started = 0;

  int lane_loaded = 0;
  int lane_words_left = 0;
  int lane_pull_wait = 0;
  int lane_pull_percent = 100;
  int lane_busy_seen = -1000;
  int lane_words_checked = 0;
  int lane_jobs_checked = 0;
  int lane_flags_seen = 0;
  logic [31:0] lane_word_queue [$];
  logic [2:0]  pull_history = '0;

  localparam int STYLE_MODERATE = 0;
  localparam int STYLE_WIDE = 1;
  localparam int STYLE_NAN = 2;
  localparam int STYLE_PEAK = 3;

  function automatic logic [7:0] draw_code(int low_exponent, int high_exponent);
    logic [7:0] code;
    if (rng_below(32) == 0)
      return {rng_below(2) == 0, 4'd0, 3'(rng_below(8))};
    code = {rng_below(2) == 0, 4'(low_exponent + rng_below(high_exponent - low_exponent + 1)), 3'(rng_below(8))};
    if (code[6:0] == 7'h7F)
      code[0] = 1'b0;
    return code;
  endfunction

  // Loop bounds below are variables, not constants, so the simulator keeps
  // the loops that draw numbers or copy wide words as loops. Unrolled, with
  // the draws copied into every pass, the bench took over half an hour to
  // compile.
  int dimensions = 64;
  int banks = 8;
  int entries = 16;
  int row_codes = 16;
  int half_codes = 32;
  int result_words = 32;
  int slot_cycles = STEP_CYCLES;
  int nan_codes = 4;

  int lane_style [LANE_JOBS];

  // Job data and its expected outcome
  // Positions from L up to the end of the last group hold stale codes, as a
  // bank holds there whatever an older job left.
  function automatic void make_lane_job(int job);
    int length, style, groups, low, high, peak;
    int index, head, pos, dimension, bank, group, entry, part, count;
    logic [31:0] inj_ctrl;
    longint key_sums [64];
    longint row;
    logic [127:0] word;

    length = lane_length[job];
    style = lane_style[job];
    groups = (length + 127) / 128;
    low = 1 + rng_below(7);
    high = low + rng_below(6);
    peak = rng_below(length);

    // Query of all heads
    index = 0;
    while (index < 8 * dimensions) begin
      head = index / dimensions;
      dimension = index % dimensions;
      case (style)
        STYLE_WIDE: yorkton_ref_pkg::query_code[head][dimension] = draw_code(0, 4);
        STYLE_PEAK: yorkton_ref_pkg::query_code[head][dimension] = {1'b0, 4'(6 + rng_below(2)), 3'(rng_below(8))};
        default: yorkton_ref_pkg::query_code[head][dimension] = draw_code(low, high);
      endcase
      index++;
    end

    // Keys and values
    index = 0;
    while (index < 128 * groups * dimensions) begin
      pos = index / dimensions;
      dimension = index % dimensions;
      if (pos >= length) begin
        yorkton_ref_pkg::key_code[pos][dimension] = 8'(rng_next());
        yorkton_ref_pkg::value_code[pos][dimension] = 8'(rng_next());
      end else if (style == STYLE_WIDE) begin
        yorkton_ref_pkg::key_code[pos][dimension] = draw_code(0, 15);
        yorkton_ref_pkg::value_code[pos][dimension] = draw_code(0, 15);
      end else if (style == STYLE_PEAK && pos == peak) begin
        yorkton_ref_pkg::key_code[pos][dimension] = {1'b0, 4'd7, 3'(rng_below(8))};
        yorkton_ref_pkg::value_code[pos][dimension] = {1'b0, 4'(8 + rng_below(2)), 3'(rng_below(8))};
      end else if (style == STYLE_PEAK) begin
        yorkton_ref_pkg::key_code[pos][dimension] = draw_code(1, 4);
        yorkton_ref_pkg::value_code[pos][dimension] = draw_code(5, 9);
      end else begin
        yorkton_ref_pkg::key_code[pos][dimension] = draw_code(low, high);
        yorkton_ref_pkg::value_code[pos][dimension] = draw_code(1, 12);
      end
      index++;
    end

    // NaN codes
    if (style == STYLE_NAN) begin
      yorkton_ref_pkg::query_code[lane_index][rng_below(64)] = rng_below(2) == 0 ? 8'h7F : 8'hFF;
      count = 0;
      while (count < nan_codes) begin
        pos = rng_below(length);
        dimension = rng_below(64);
        if (rng_below(2) == 0)
          yorkton_ref_pkg::key_code[pos][dimension] = rng_below(2) == 0 ? 8'h7F : 8'hFF;
        else
          yorkton_ref_pkg::value_code[pos][dimension] = rng_below(2) == 0 ? 8'h7F : 8'hFF;
        count++;
      end
    end

    // Reference
    inj_ctrl = {20'd0, 7'(lane_inj_bit[job]), 2'(lane_inj_beat[job]), 2'(lane_field[job]), lane_armed[job]};
    yorkton_ref_pkg::ref_job(length, lane_tol_score[job], lane_tol_out[job], inj_ctrl,
                             32'(lane_inj_position[job]));

    // Copies for the link and the checks
    dimension = 0;
    while (dimension < dimensions) begin
      lane_query[job][dimension] = yorkton_ref_pkg::query_code[lane_index][dimension];
      dimension++;
    end
    index = 0;
    while (index < 128 * groups * dimensions) begin
      pos = index / dimensions;
      dimension = index % dimensions;
      lane_key[job][pos][dimension] = yorkton_ref_pkg::key_code[pos][dimension];
      lane_value[job][pos][dimension] = yorkton_ref_pkg::value_code[pos][dimension];
      index++;
    end
    index = 0;
    while (index < result_words) begin
      lane_result[job][index] = yorkton_ref_pkg::ref_result[index][32 * lane_index +: 32];
      index++;
    end
    lane_score_expected[job] = yorkton_ref_pkg::ref_score_flags[lane_index];
    lane_out_expected[job] = yorkton_ref_pkg::ref_out_flags[8 * lane_index +: 8];
    lane_score_seen[job] = '0;
    lane_out_seen[job] = '0;

    // Checksum tiles as the fill of this job writes them
    bank = 0;
    while (bank < banks) begin
      group = 0;
      while (group < groups) begin
        dimension = 0;
        while (dimension < dimensions) begin
          key_sums[dimension] = 0;
          dimension++;
        end
        index = 0;
        while (index < entries * dimensions) begin
          pos = 128 * group + 8 * (index / dimensions) + bank;
          dimension = index % dimensions;
          if (pos < length)
            key_sums[dimension] += yorkton_ref_pkg::decode_e4m3(lane_key[job][pos][dimension]);
          index++;
        end
        entry = 0;
        while (entry < entries) begin
          pos = 128 * group + 8 * entry + bank;
          row = 0;
          dimension = 0;
          while (pos < length && dimension < dimensions) begin
            row += yorkton_ref_pkg::decode_e4m3(lane_value[job][pos][dimension]);
            dimension++;
          end
          word[31:0] = 32'(row);
          part = 0;
          while (part < 4) begin
            word[32 + 24 * part +: 24] = 24'(key_sums[4 * entry + part]);
            part++;
          end
          lane_checksum[job][bank][group][entry] = word;
          entry++;
        end
        group++;
      end
      bank++;
    end
  endfunction

  // Jobs are only listed here. Their data is drawn when they run, from one
  // place, because every call of the reference model is a copy of it.
  function automatic void add_lane_job(int length, int style, logic [31:0] score_tolerance,
                                       logic [31:0] out_tolerance);
    add_armed_job(length, style, score_tolerance, out_tolerance, -1, 0, 0, 0);
  endfunction

  function automatic void add_armed_job(int length, int style, logic [31:0] score_tolerance,
                                        logic [31:0] out_tolerance, int field, int beat, int bit_index,
                                        int position);
    int job;
    job = lane_job_count++;
    lane_length[job] = length;
    lane_style[job] = style;
    lane_tol_score[job] = score_tolerance;
    lane_tol_out[job] = out_tolerance;
    lane_armed[job] = field >= 0;
    lane_field[job] = field >= 0 ? field : 0;
    lane_inj_beat[job] = beat;
    lane_inj_bit[job] = bit_index;
    lane_inj_position[job] = position;
    lane_query_late[job] = rng_below(2) == 1;
  endfunction

  // Key step, value step or empty slot
  typedef struct {
    bit valid;
    int job;
    int step;
  } slot_t;

  function automatic int slot_position(slot_t slot);
    return 8 * (slot.step / 8) + ((lane_index - slot.step) & 7);
  endfunction

  function automatic logic [127:0] key_word(slot_t slot, int beat);
    logic [127:0] word;
    int pos;
    int element;
    pos = slot_position(slot);
    element = 0;
    while (element < row_codes) begin
      word[8 * element +: 8] = lane_key[slot.job][pos][16 * beat + element];
      element++;
    end
    if (lane_armed[slot.job] && lane_field[slot.job] == 0 && pos == lane_inj_position[slot.job]
        && beat == lane_inj_beat[slot.job])
      word[lane_inj_bit[slot.job]] = ~word[lane_inj_bit[slot.job]];
    return word;
  endfunction

  function automatic logic [31:0] checksum_beat(slot_t slot, int beat);
    logic [31:0] word;
    int pos;
    pos = slot_position(slot);
    word = lane_checksum[slot.job][pos % 8][slot.step / 128][(slot.step / 8) % 16][32 * beat +: 32];
    if (lane_armed[slot.job] && lane_field[slot.job] == 2 && pos == lane_inj_position[slot.job]
        && beat == lane_inj_beat[slot.job] && lane_inj_bit[slot.job] < 32)
      word[lane_inj_bit[slot.job]] = ~word[lane_inj_bit[slot.job]];
    return word;
  endfunction

  function automatic logic [127:0] value_word(slot_t slot, int beat);
    logic [127:0] word;
    int pos;
    int element;
    pos = slot_position(slot);
    element = 0;
    while (element < row_codes) begin
      word[8 * element +: 8] = lane_value[slot.job][pos][16 * beat + element];
      element++;
    end
    if (lane_armed[slot.job] && lane_field[slot.job] == 1 && pos == lane_inj_position[slot.job]
        && beat == lane_inj_beat[slot.job])
      word[lane_inj_bit[slot.job]] = ~word[lane_inj_bit[slot.job]];
    return word;
  endfunction

  function automatic logic [255:0] query_half(int job, int half);
    logic [255:0] data;
    int element;
    element = 0;
    while (element < half_codes) begin
      data[8 * element +: 8] = lane_query[job][32 * half + element];
      element++;
    end
    return data;
  endfunction

  // One cycle of a slot on the lane ports
  task automatic drive_lane(slot_t key, slot_t value, int phase, int query_job, int query_half_now);
    int beat;
    bit beat_cycle;
    @(negedge clk);
    beat = phase / 4;
    beat_cycle = phase % 4 == 0;
    lane_beat = 2'(beat);
    lane_key_valid = key.valid && beat_cycle;
    lane_val_valid = value.valid && beat_cycle;
    lane_pos_valid = key.valid && beat_cycle && slot_position(key) < lane_length[key.job];
    lane_bank = key.valid ? 3'(lane_index - key.step) : 3'(lane_index);
    lane_entry = key.valid ? 4'(key.step / 8) : 4'd0;
    lane_group = key.valid ? 3'(key.step / 128) : 3'd0;
    lane_job_first = key.valid && beat_cycle && key.step == 0;
    lane_job_last = key.valid && beat_cycle && key.step == 128 * ((lane_length[key.job] + 127) / 128) - 1;
    lane_group_last = key.valid && beat_cycle && key.step % 128 == 127;
    if (key.valid && beat_cycle) begin
      lane_data[127:0] = key_word(key, beat);
      lane_data[287:256] = checksum_beat(key, beat);
    end
    if (value.valid && beat_cycle)
      lane_data[255:128] = value_word(value, beat);
    fill_qwe = query_half_now >= 0;
    if (query_half_now >= 0) begin
      fill_beat = 2'(query_half_now);
      fill_data = query_half(query_job, query_half_now);
    end
  endtask

  task automatic lane_idle(int cycles);
    slot_t empty;
    empty = '{valid: 0, job: 0, step: 0};
    repeat (cycles) drive_lane(empty, empty, 1, 0, -1);
  endtask

  // Scheduler
  // Slots are planned one ahead, so the job settings can change eight
  // cycles before a job's first key beat, as the issue register does it, and
  // a late query can land in the last cycles before that beat. A job's last
  // group waits for the output buffer, as in the top.
  int  plan_job;
  int  plan_step;
  bit  plan_norm;
  bit  norm_in_flight;
  int  gap_percent = 0;

  function automatic slot_t plan_slot(int job_count);
    slot_t slot;
    int groups;
    slot = '{valid: 0, job: 0, step: 0};
    if (plan_norm) begin
      plan_norm = 0;
      norm_in_flight = 1;
      return slot;
    end
    if (plan_job >= job_count)
      return slot;
    groups = (lane_length[plan_job] + 127) / 128;
    if (plan_step % 128 == 0) begin
      if (rng_below(100) < gap_percent)
        return slot;
      if (plan_step / 128 == groups - 1 && (norm_in_flight || cycle < lane_busy_seen + BUSY_GUARD))
        return slot;
    end
    slot = '{valid: 1, job: plan_job, step: plan_step};
    plan_step++;
    if (plan_step == 128 * groups) begin
      plan_job++;
      plan_step = 0;
      plan_norm = 1;
    end
    return slot;
  endfunction

  // Runs the jobs added since the last reset, or stops after stop_cycles
  // and returns with the jobs still running
  task automatic run_lane_jobs(int stop_cycles = -1);
    slot_t line [$];
    slot_t key;
    slot_t next;
    slot_t empty;
    int start;
    int early_job;
    int early_phase [2];
    int phase;

    for (int job = 0; job < lane_job_count; job++)
      make_lane_job(job);

    empty = '{valid: 0, job: 0, step: 0};
    line = {};
    for (int slot = 0; slot < 8; slot++)
      line.push_back(empty);
    plan_job = 0;
    plan_step = 0;
    plan_norm = 0;
    norm_in_flight = 0;
    lane_jobs_started = 0;
    lane_loaded = 0;
    start = cycle;
    early_job = -1;
    lane_query_late[0] = 1;
    next = empty;

    while (lane_loaded < lane_job_count || plan_norm || lane_words_left > 0 || lane_word_queue.size() > 0) begin
      int late_phase [2];
      int query_job;
      key = next;
      next = plan_slot(lane_job_count);
      line.push_back(key);

      if (key.valid && key.step == 0) begin
        lane_start_cycle[key.job] = cycle;
        lane_jobs_started++;
        if (key.job + 1 < lane_job_count && !lane_query_late[key.job + 1]) begin
          early_job = key.job + 1;
          early_phase[0] = 1 + rng_below(7);
          early_phase[1] = 1 + rng_below(7);
          if (early_phase[1] == early_phase[0])
            early_phase[1] = early_phase[0] % 7 + 1;
        end
      end
      late_phase[0] = 8 + rng_below(8);
      late_phase[1] = 8 + rng_below(8);
      if (late_phase[1] == late_phase[0])
        late_phase[1] = late_phase[0] == 15 ? 14 : 15;

      phase = 0;
      while (phase < slot_cycles) begin
        int half;
        half = -1;
        query_job = 0;
        if (next.valid && next.step == 0 && lane_query_late[next.job]) begin
          query_job = next.job;
          if (phase == late_phase[0])
            half = 0;
          else if (phase == late_phase[1])
            half = 1;
        end else if (early_job >= 0 && key.valid && key.step == 0) begin
          query_job = early_job;
          if (phase == early_phase[0])
            half = 0;
          else if (phase == early_phase[1])
            half = 1;
        end
        drive_lane(key, line[0], phase, query_job, half);
        if (next.valid && next.step == 0 && phase == 8) begin
          tol_score = lane_tol_score[next.job];
          tol_out = lane_tol_out[next.job];
          if (lane_armed[next.job]) begin
            inj_field = 2'(lane_field[next.job]);
            inj_bit = 7'(lane_inj_bit[next.job]);
          end
        end
        phase++;
      end
      void'(line.pop_front());

      if (stop_cycles >= 0 && cycle - start >= stop_cycles)
        return;
      if (cycle - start > 400000) begin
        fail("lane jobs did not finish");
        return;
      end
    end
    lane_idle(FLAG_DELAY);
    check_lane_flags();
  endtask

  // Lane runs
  // run_lane_jobs has this process as its only caller, so that it and the
  // reference model inside it are compiled once.
  int  run_stop = -1;
  bit  run_pending = 0;

  initial forever begin
    wait (run_pending);
    run_lane_jobs(run_stop);
    run_pending = 0;
  end

  task automatic run_lanes(int stop_cycles = -1);
    run_stop = stop_cycles;
    run_pending = 1;
    wait (!run_pending);
  endtask

  function automatic void check_lane_flags();
    for (int job = 0; job < lane_job_count; job++) begin
      if (lane_score_seen[job] !== lane_score_expected[job])
        fail($sformatf("job %0d (L %0d): score flags %h, expected %h", job, lane_length[job],
                       lane_score_seen[job], lane_score_expected[job]));
      if (lane_out_seen[job] !== lane_out_expected[job])
        fail($sformatf("job %0d (L %0d): output flags %h, expected %h", job, lane_length[job],
                       lane_out_seen[job], lane_out_expected[job]));
      lane_jobs_checked++;
    end
    lane_job_count = 0;
  endfunction

  // The flags of a job come after its first 120 steps and before the next
  // job's first 120 steps, so each flag is charged to the last job that
  // started FLAG_DELAY cycles before it.
  function automatic int flag_job();
    int job;
    job = -1;
    for (int index = 0; index < lane_jobs_started; index++)
      if (lane_start_cycle[index] <= cycle - FLAG_DELAY)
        job = index;
    return job;
  endfunction

  // Result collection and lane output checks
  always @(negedge clk) begin
    bit pulled;
    if (lane_checking) begin
      int job;
      if (out_busy)
        lane_busy_seen = cycle;
      if (out_busy)
        norm_in_flight = 0;

      if (res_word_valid !== pull_history[1])
        fail($sformatf("res_word_valid is %b, a pull two cycles before was %b", res_word_valid, pull_history[1]));
      else if (res_word_valid) begin
        logic [31:0] expected;
        expected = lane_word_queue.pop_front();
        lane_words_checked++;
        if (res_word !== expected)
          fail($sformatf("result word of job %0d is %h, expected %h", lane_loaded - 1, res_word, expected));
      end

      if (out_loaded === 1'b1) begin
        if (lane_loaded >= lane_jobs_started || lane_words_left > 0)
          fail($sformatf("out_loaded with %0d jobs loaded of %0d started and %0d words unsent",
                         lane_loaded, lane_jobs_started, lane_words_left));
        else begin
          for (int word = 0; word < 32; word++)
            lane_word_queue.push_back(lane_result[lane_loaded][word]);
          lane_words_left = 32;
          lane_pull_wait = 2 + rng_below(4);
        end
        lane_loaded++;
      end else if (out_loaded !== 1'b0) begin
        fail("out_loaded unknown");
      end

      if (lane_words_left > 0 && out_busy !== 1'b1)
        fail($sformatf("out_busy low with %0d words unsent", lane_words_left));

      if (score_flag === 1'b1) begin
        job = flag_job();
        lane_flags_seen++;
        if (job < 0)
          fail($sformatf("score flag of bank %0d group %0d with no job", score_flag_bank, score_flag_group));
        else
          lane_score_seen[job][8 * score_flag_bank + score_flag_group] = 1'b1;
      end else if (score_flag !== 1'b0)
        fail("score_flag unknown");
      if (out_flag === 1'b1) begin
        job = flag_job();
        lane_flags_seen++;
        if (job < 0)
          fail($sformatf("output flag of group %0d with no job", out_flag_group));
        else
          lane_out_seen[job][out_flag_group] = 1'b1;
      end else if (out_flag !== 1'b0)
        fail("out_flag unknown");

      pulled = 0;
      if (lane_words_left > 0) begin
        if (lane_pull_wait > 0)
          lane_pull_wait--;
        else if (rng_below(100) < lane_pull_percent) begin
          pulled = 1;
          lane_words_left--;
        end
      end
      res_pull = pulled;
    end else if (lane_quiet) begin
      if ({score_flag, out_flag, res_word_valid, out_loaded, out_busy} !== 5'd0)
        fail($sformatf("lane output active in or after a reset: score_flag %b out_flag %b res_word_valid %b out_loaded %b out_busy %b",
                       score_flag, out_flag, res_word_valid, out_loaded, out_busy));
    end
    pull_history = {pull_history[1:0], res_pull};
  end

  // Reset in the middle of lane traffic: the lane outputs fall with the
  // first edge of the reset and stay low until new jobs run.
  task automatic lane_reset(int cycles);
    slot_t empty;
    empty = '{valid: 0, job: 0, step: 0};
    @(negedge clk);
    rst_n = 1'b0;
    lane_checking = 0;
    res_pull = 1'b0;
    drive_lane(empty, empty, 1, 0, -1);
    @(negedge clk);
    lane_quiet = 1;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    lane_word_queue = {};
    lane_words_left = 0;
    lane_loaded = 0;
    lane_jobs_started = 0;
    lane_job_count = 0;
    pull_history = '0;
    lane_busy_seen = -1000;
    reset_model();
    clear_jobs();
    lane_idle(16);
    lane_quiet = 0;
    lane_checking = 1;
    resets_held++;
  endtask

  function automatic logic [31:0] draw_tol_out();
    return rng_below(3) == 0 ? 32'(rng_below(3000)) : 32'd32768;
  endfunction

  function automatic int draw_length();
    case (rng_below(6))
      0: return 1 + rng_below(8);
      1: return 120 + rng_below(16);
      2: return 1 + rng_below(128);
      3: return 129 + rng_below(200);
      default: return 1 + rng_below(400);
    endcase
  endfunction

  function automatic void add_random_job();
    if (rng_below(3) == 0) begin
      int length;
      int field;
      length = draw_length();
      field = rng_below(3);
      add_armed_job(length, STYLE_MODERATE, rng_below(2) == 0 ? 0 : 32'(rng_below(1 << 20)), 32'(rng_below(40000)),
                    field, rng_below(4), rng_below(field == 2 ? 32 : 128), rng_below(length + 8));
    end else begin
      add_lane_job(draw_length(), rng_below(4), 0, draw_tol_out());
    end
  endfunction

  // Lane tests
  // The top bench's workload as one slice sees it: three full-context jobs
  // back to back (moderate, wide, moderate scores), no fill gaps and results
  // pulled at full rate, so the slice's power run carries the top's traffic
  task automatic test_workload();
    gap_percent = 0;
    lane_pull_percent = 100;
    for (int job = 0; job < 3; job++)
      add_lane_job(1024, job == 1 ? STYLE_WIDE : STYLE_MODERATE, 0, 32768);
    run_lanes();
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_lengths();
    int lengths [5] = '{1, 7, 129, 1000, 1024};
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 5; index++)
        if ((index < 3) == (round == 0))
          add_lane_job(lengths[index], index % 2 == 0 ? STYLE_MODERATE : STYLE_WIDE, 0, draw_tol_out());
      run_lanes();
    end
  endtask

  task automatic test_random();
    for (int round = 0; round < 3; round++) begin
      gap_percent = rng_below(40);
      lane_pull_percent = 20 + rng_below(81);
      repeat (2 + rng_below(3))
        add_random_job();
      run_lanes();
    end
  endtask

  task automatic test_stalls();
    gap_percent = 50;
    lane_pull_percent = 3;
    add_lane_job(1 + rng_below(100), STYLE_MODERATE, 0, draw_tol_out());
    add_lane_job(1 + rng_below(100), STYLE_WIDE, 0, draw_tol_out());
    add_lane_job(129 + rng_below(100), STYLE_MODERATE, 0, draw_tol_out());
    add_lane_job(1 + rng_below(60), STYLE_PEAK, 0, draw_tol_out());
    run_lanes();
  endtask

  task automatic test_inject();
    lane_pull_percent = 60;
    for (int round = 0; round < 3; round++) begin
      for (int field = 0; field < 3; field++) begin
        int length;
        length = 40 + rng_below(200);
        add_armed_job(length, STYLE_MODERATE, 32'(rng_below(1 << 16)), 32'(rng_below(8000)), field, rng_below(4),
                      rng_below(field == 2 ? 32 : 128), rng_below(length));
      end
      run_lanes();
    end
  endtask

  task automatic test_reset();
    for (int round = 0; round < 4; round++) begin
      repeat (2)
        add_random_job();
      lane_pull_percent = 30 + rng_below(71);
      run_lanes(200 + rng_below(4000));
      lane_reset(RESET_CYCLES + rng_below(9));
    end
    add_random_job();
    add_random_job();
    run_lanes();
  endtask

  task automatic test_handover();
    lane_pull_percent = 100;
    for (int round = 0; round < 2; round++) begin
      for (int job = 0; job < 4; job++) begin
        add_lane_job(job % 2 == 0 ? 128 + rng_below(3) : 1 + rng_below(130), STYLE_MODERATE,
                     32'(rng_below(4)), draw_tol_out());
        lane_query_late[lane_job_count - 1] = (job + round) % 2 == 1;
      end
      run_lanes();
    end
  endtask

  // Jobs of two or more groups whose output tolerance alternates between 0
  // and 0.5, with gaps at most group starts. A gap leaves the value slot
  // after a group's last step empty, and the group's output check must still
  // run and be charged to the right job.
  task automatic test_tolerance();
    gap_percent = 70;
    lane_pull_percent = 100;
    for (int round = 0; round < 2; round++) begin
      for (int job = 0; job < 3; job++) begin
        int length;
        length = 129 + rng_below(500);
        add_armed_job(length, STYLE_MODERATE, 32'(rng_below(1 << 16)), (job + round) % 2 == 0 ? 32'd0 : 32'd32768,
                      1, rng_below(4), rng_below(128), rng_below(length));
      end
      run_lanes();
    end
  endtask

  task automatic start_lane_test();
    lane_index = rng_below(8);
    void'($value$plusargs("lane=%d", lane_index));
    lane_checking = 1;
  endtask

  task automatic finish_lane_test();
    $display("lane %0d: %0d jobs, %0d result words and %0d flags checked", lane_index, lane_jobs_checked,
             lane_words_checked, lane_flags_seen);
    if (lane_jobs_checked == 0 || lane_words_checked < 32 * lane_jobs_checked)
      fail("too few lane jobs or result words were checked");
  endtask

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Bank test
  // Five stretches of jobs with resets between them. With BANK = 5 a last
  // group of 126 or 127 positions fills this bank's tile, so its end-of-job
  // close is dropped, and one of 1 to 5 positions leaves the tile empty, so
  // its close writes zeros.
  task automatic test_bank();
    int entry;

    set_injection();
    add_job(129 + rng_below(120));
    add_job(128);
    run_jobs();
    pulse_reset();

    set_injection();
    add_job(126 + rng_below(2));
    add_job(1 + rng_below(BANK));
    add_job(8 + rng_below(100));
    run_jobs();
    pulse_reset();

    set_injection();
    add_job(1 + rng_below(384));
    add_job(BANK + 1 + rng_below(40));
    run_jobs();
    pulse_reset();

    set_injection();
    add_job(16 + rng_below(112));
    run_jobs();
    pulse_reset();

    // Fill cut by a reset between the two value beats of one of this bank's
    // positions, after a gap in which the first beat's words must reach the
    // macros. The next job is shorter, so it reads that entry past its length.
    entry = 4 + rng_below(11);
    add_job(128);
    cut_position = 8 * entry + BANK;
    fill_job(0);
    cut_position = -1;
    fill_idle(CUT_GAP + rng_below(16));
    pulse_reset();
    cut_index = entry;

    set_injection();
    add_job(1 + rng_below(8 * entry));
    run_jobs();

    if (key_checks < 1000 || value_checks < 1000 || checksum_checks < 1000 || resets_held < 5)
      fail("too few reads or resets were checked");
    if (cut_checks < 2)
      fail("the words written before the cut were not read back");
  endtask

  // Run
  initial begin
    realtime limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state ^= 64'(seed) * 64'h2545F4914F6CDD1D;
    void'(rng_next());
    limit_ns = 200000;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running at %0.1f ns", test_name, $realtime));
        finish_run();
      end
    join_none

    for (int index = 0; index < 128; index++) begin
      for (int beat = 0; beat < 4; beat++)
        stored_valid[index][beat] = 0;
      checksum_valid[index] = 0;
    end
    reset_model();
    clear_jobs();

    // Power-up reset
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    checking = 1;
    repeat (RESET_CYCLES + 8) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    case (test_name)
      "bank": test_bank();
      "workload", "lengths", "random", "stalls", "inject", "reset", "handover", "tolerance": begin
        start_lane_test();
        case (test_name)
          "workload": test_workload();
          "lengths": test_lengths();
          "random": test_random();
          "stalls": test_stalls();
          "inject": test_inject();
          "reset": test_reset();
          "tolerance": test_tolerance();
          default: test_handover();
        endcase
        finish_lane_test();
      end
      default: fail({"unknown test ", test_name});
    endcase
    // The read-data checks run at the falling edge at which the test ends, so
    // end half a cycle later, once they have run in any process order
    @(posedge clk);
    finish_run();
  end

endmodule
