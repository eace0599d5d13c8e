`timescale 1ns/1ps

// Self-checking bench of the bank in attn_slice, driven at the slice ports (+test=bank, +seed=N)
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

  attn_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .fill_we         (fill_we),
    .fill_qwe        (1'b0),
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
    .lane_data       (288'd0),
    .lane_key_valid  (1'b0),
    .lane_val_valid  (1'b0),
    .lane_beat       (2'd0),
    .lane_pos_valid  (1'b0),
    .lane_bank       (3'd0),
    .lane_entry      (4'd0),
    .lane_job_first  (1'b0),
    .lane_job_last   (1'b0),
    .lane_group_last (1'b0),
    .lane_group      (3'd0),
    .tol_score       (32'd0),
    .tol_out         (32'd0),
    .score_flag      (score_flag),
    .score_flag_bank (score_flag_bank),
    .score_flag_group(score_flag_group),
    .out_flag        (out_flag),
    .out_flag_group  (out_flag_group),
    .res_pull        (1'b0),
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
    if (checking && {score_flag, out_flag, res_word_valid, out_loaded, out_busy} !== 5'd0)
      fail($sformatf("lane output active with the lane idle: score_flag %b out_flag %b res_word_valid %b out_loaded %b out_busy %b",
                     score_flag, out_flag, res_word_valid, out_loaded, out_busy));
  end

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
      default: fail({"unknown test ", test_name});
    endcase
    // The read-data checks run at the falling edge at which the test ends, so
    // end half a cycle later, once they have run in any process order
    @(posedge clk);
    finish_run();
  end

endmodule
