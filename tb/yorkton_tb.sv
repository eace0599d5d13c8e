`timescale 1ns/1ps

// Self-checking bench of yorkton_attn, one test per run (+test=NAME, +seed=N).
// We drive the unit through its ports alone and check every result beat against
// the scoreboard package, or against the reference model's case files in the replay.
// Both streams change and are sampled on falling clock edges, so that every
// simulator sees settled values at the rising edges where beats move.
module yorkton_tb;
  import yorkton_ref_pkg::*;

  localparam real REG_PERIOD_NS = 10.0;
  localparam int REG_TIMEOUT = 200;
  localparam int STALL_TIMEOUT = 30000;
  localparam int MAX_CASE_JOBS = 64;
  localparam int MAX_CASE_BEATS = 65536;
  localparam int GROUP_HOLD_CYCLES = 2560;

  localparam int STYLE_MODERATE = 0;
  localparam int STYLE_WIDE = 1;
  localparam int STYLE_NAN = 2;
  localparam int STYLE_PEAK = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;
  localparam int READY_BEAT_DROP = 3;

  // Clocks and resets
  real period_ns = 0.952;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  // Both resets start high and fall at time 0, so that every asynchronous
  // clear sees an edge at power-up, whatever the registers' first values.
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // Ports
  logic fill_valid = 1'b0;
  wire fill_ready;
  beat_t fill_data = '0;
  wire res_valid;
  logic res_ready = 1'b0;
  wire [255:0] res_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_irq;
  wire [8:0] scan_out;

  yorkton_attn dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data (fill_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out)
  );

  // Bench state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  bit started = 0;

  beat_t fill_queue [$];
  bit fill_hold = 0;
  bit fill_moving = 0;
  int fill_gap_percent = 0;
  longint fill_beats_accepted = 0;
  longint fill_limit = -1;  // no beat is offered once this many were accepted

  beat_t expected_queue [$];
  int res_mode = READY_ALWAYS;
  int res_ready_percent = 100;
  int res_wait = 0;
  bit res_moving = 0;
  bit res_seen_valid = 0;
  beat_t res_seen_data = '0;
  int result_beat = 0;
  longint result_beats_accepted = 0;
  longint result_beats_checked = 0;
  int accesses_done = 0;
  longint done_cycle [$];

  int jobs_started = 0;
  int jobs_done = 0;
  logic [63:0] expected_score_flags [HEADS];
  logic [63:0] expected_out_flags = '0;
  bit expected_nan = 0;

  logic [31:0] staged_len = 0;
  logic [31:0] staged_tol_score = 0;
  logic [31:0] staged_tol_out = 0;
  logic [31:0] staged_inj_ctrl = 0;
  logic [31:0] staged_inj_pos = 0;

  bit access_open = 0;
  bit drop_on_ack = 0;
  int ack_count = 0;
  realtime ack_time = 0;
  logic [31:0] ack_data = '0;
  int core_quiet_edges = 0;
  int lane_width = 0;

  // Case files of the reference model
  logic [31:0] case_jobs [1 + 5 * MAX_CASE_JOBS];
  beat_t case_fill [MAX_CASE_BEATS];
  beat_t case_result [RESULT_BEATS * MAX_CASE_JOBS];
  logic [31:0] case_flags [18 * MAX_CASE_JOBS];

  // Reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("[%0.3f ns] MISMATCH %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("checked %0d result beats and %0d register accesses", result_beats_checked,
             accesses_done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(3.3);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Reset assertions
  // The streams and the register port must be closed while their domain is in
  // reset, and the streams for eight cycles after the core reset ends.
  always @(posedge clk) begin
    if (rst_n !== 1'b1 && (fill_ready !== 1'b0 || res_valid !== 1'b0))
      fail("a stream is open while rst_n is low");
  end

  always @(posedge rst_n)
    core_quiet_edges = 8;

  always @(negedge clk) begin
    if (core_quiet_edges > 0) begin
      core_quiet_edges--;
      if (core_quiet_edges < 7 && (fill_ready !== 1'b0 || res_valid !== 1'b0))
        fail("a stream opened within eight cycles of the core reset's release");
    end
  end

  always @(negedge rst_n) begin
    #0.001;
    if (fill_ready !== 1'b0 || res_valid !== 1'b0)
      fail("fill_ready or res_valid did not fall with rst_n");
  end

  always @(posedge reg_clk or negedge reg_clk) begin
    if (reg_rst_n !== 1'b1 && reg_ack !== 1'b0)
      fail("reg_ack is not low while reg_rst_n is low");
  end

  always @(negedge reg_rst_n) begin
    #0.001;
    if (reg_ack !== 1'b0)
      fail("reg_ack did not fall with reg_rst_n");
  end

  // Acknowledges of the accesses that the reset sequences raise by hand are
  // caught here, since one may arrive while the sequence waits out a reset.
  always @(negedge reg_clk) begin
    if (started && reg_rst_n === 1'b1 && reg_ack !== 1'b0) begin
      if (!access_open) begin
        fail("reg_ack without an open access");
      end else if (drop_on_ack) begin
        ack_count++;
        ack_time = $realtime;
        ack_data = reg_rdata;
        drop_request();
      end
    end
  end

  // Stream ports
  always @(negedge clk) begin
    bit moved;
    if (rst_n !== 1'b1) begin
      fill_valid = 1'b0;
      fill_moving = 0;
      res_moving = 0;
      res_seen_valid = 0;
      res_wait = 0;
    end else if (started) begin

      // Beats that moved at the rising edge just passed
      moved = fill_moving;
      if (moved) begin
        void'(fill_queue.pop_front());
        fill_beats_accepted++;
      end
      if (res_moving) begin
        result_beats_accepted++;
        result_beat++;
        if (result_beat == RESULT_BEATS) begin
          result_beat = 0;
          jobs_done++;
          done_cycle.push_back(cycle);
        end
      end

      // Fill
      if (!fill_valid || moved) begin
        if (fill_queue.size() > 0 && !fill_hold &&
            (fill_limit < 0 || fill_beats_accepted < fill_limit) &&
            rng_below(100) >= fill_gap_percent) begin
          fill_valid = 1'b1;
          fill_data = fill_queue[0];
        end else begin
          fill_valid = 1'b0;
          fill_data = {4{rng_next()}};
        end
      end
      if ($isunknown(fill_ready))
        fail("fill_ready is unknown");
      fill_moving = fill_valid && fill_ready === 1'b1;

      // Result
      if ($isunknown(res_valid))
        fail("res_valid is unknown");
      if (res_seen_valid && !res_moving && (res_valid !== 1'b1 || res_data !== res_seen_data))
        fail("a result beat changed or fell before it was taken");
      if (res_valid === 1'b1 && (!res_seen_valid || res_moving))
        res_wait = (res_mode == READY_BEAT_DROP) ? 1 + (result_beat + jobs_done) % 3 : 0;
      case (res_mode)
        READY_ALWAYS: res_ready = 1'b1;
        READY_RANDOM: res_ready = rng_below(100) < res_ready_percent;
        READY_HOLD: res_ready = 1'b0;
        default: begin
          res_ready = res_wait == 0;
          if (res_wait > 0)
            res_wait--;
        end
      endcase
      res_moving = res_valid === 1'b1 && res_ready;
      if (res_moving) begin
        if (expected_queue.size() == 0) begin
          fail($sformatf("unexpected result beat %h", res_data));
        end else begin
          result_beats_checked++;
          if (res_data !== expected_queue[0])
            fail($sformatf("job %0d result beat %0d:\n  got      %h\n  expected %h",
                           jobs_done, result_beat, res_data, expected_queue[0]));
          void'(expected_queue.pop_front());
        end
      end
      res_seen_valid = res_valid === 1'b1;
      res_seen_data = res_data;
    end
  end

  task automatic flush_streams();
    fill_queue.delete();
    expected_queue.delete();
    fill_valid = 1'b0;
    fill_moving = 0;
    res_moving = 0;
    res_seen_valid = 0;
    result_beat = 0;
    jobs_started = 0;
    jobs_done = 0;
    done_cycle.delete();
  endtask

  function automatic void clear_expected_flags();
    for (int h = 0; h < HEADS; h++)
      expected_score_flags[h] = '0;
    expected_out_flags = '0;
  endfunction

  function automatic void forget_core_state();
    clear_expected_flags();
    expected_nan = 0;
    staged_len = 0;
    staged_tol_score = 0;
    staged_tol_out = 0;
    staged_inj_ctrl = 0;
    staged_inj_pos = 0;
  endfunction

  // Register port
  // One process performs every access, and one other scores every job. The
  // simulator copies a task into each of its callers, and a few hundred copies
  // of these two made its build take many minutes.
  bit access_busy = 0;
  bit access_now = 0;       // raise the next request at once, as a reset ends
  bit access_we = 0;
  logic [7:0] access_addr = '0;
  logic [31:0] access_wdata = '0;
  logic [31:0] access_rdata = '0;

  // Requests are raised and lowered on falling edges of reg_clk, and reg_ack
  // is sampled there too.
  always begin
    int waited;
    wait (access_busy);
    if (!access_now)
      @(negedge reg_clk);
    access_now = 0;
    reg_req = 1'b1;
    reg_we = access_we;
    reg_addr = access_addr;
    reg_wdata = access_wdata;
    access_open = 1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for the access to 0x%02h", access_addr));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    access_rdata = reg_rdata;
    if (access_we && access_rdata !== 32'd0)
      fail($sformatf("write to 0x%02h acknowledged with read data %h", access_addr, access_rdata));
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'(rng_below(256));
    reg_wdata = 32'(rng_next());
    @(negedge reg_clk);
    if (reg_ack !== 1'b0)
      fail("reg_ack high for more than one cycle");
    access_open = 0;
    accesses_done++;
    access_busy = 0;
  end

  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    access_we = we;
    access_addr = addr;
    access_wdata = wdata;
    access_busy = 1;
    wait (!access_busy);
    rdata = access_rdata;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    reg_access(1'b1, addr, value, rdata);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, 32'd0, value);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads %h, expected %h", what, addr, value, expected));
  endtask

  function automatic logic [31:0] status_word(bit busy, int queued, bit nan_seen,
                                              bit start_dropped, bit len_error);
    return {25'd0, len_error, start_dropped, nan_seen, 3'(queued), busy};
  endfunction

  task automatic wait_reg_cycles(int count);
    repeat (count) @(negedge reg_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Data of a job
  function automatic logic [7:0] draw_code(int low_exponent, int high_exponent);
    logic [7:0] code;
    if (rng_below(32) == 0)
      return {rng_below(2) == 0, 4'd0, 3'(rng_below(8))};
    code = {rng_below(2) == 0, 4'(rng_range(low_exponent, high_exponent)), 3'(rng_below(8))};
    if (is_nan(code))
      code[0] = 1'b0;
    return code;
  endfunction

  function automatic void generate_job(int len, int style, int peak);
    int low, high;
    low = rng_range(1, 7);
    high = rng_range(low, low + 5);
    for (int h = 0; h < HEADS; h++)
      for (int d = 0; d < DIMS; d++) begin
        case (style)
          STYLE_WIDE: query_code[h][d] = draw_code(0, 4);
          STYLE_PEAK: query_code[h][d] = {1'b0, 4'(rng_range(6, 7)), 3'(rng_below(8))};
          default: query_code[h][d] = draw_code(low, high);
        endcase
      end
    for (int p = 0; p < len; p++)
      for (int d = 0; d < DIMS; d++) begin
        case (style)
          STYLE_WIDE: begin
            key_code[p][d] = draw_code(0, 15);
            value_code[p][d] = draw_code(0, 15);
          end
          STYLE_PEAK: begin
            key_code[p][d] = (p == peak) ? {1'b0, 4'd7, 3'(rng_below(8))} : draw_code(1, 4);
            value_code[p][d] = (p == peak) ? {1'b0, 4'(rng_range(8, 9)), 3'(rng_below(8))}
                                           : draw_code(5, 9);
          end
          default: begin
            key_code[p][d] = draw_code(low, high);
            value_code[p][d] = draw_code(1, 12);
          end
        endcase
      end
    if (style == STYLE_NAN) begin
      if (rng_below(2) == 0)
        query_code[rng_below(HEADS)][rng_below(DIMS)] = rng_below(2) == 0 ? 8'h7F : 8'hFF;
      for (int i = 0; i < 3; i++) begin
        if (rng_below(2) == 0)
          key_code[rng_below(len)][rng_below(DIMS)] = rng_below(2) == 0 ? 8'h7F : 8'hFF;
        else
          value_code[rng_below(len)][rng_below(DIMS)] = rng_below(2) == 0 ? 8'h7F : 8'hFF;
      end
    end
  endfunction

  // Jobs
  task automatic program_job(logic [31:0] len, logic [31:0] tol_score, logic [31:0] tol_out,
                             logic [31:0] inj_ctrl, logic [31:0] inj_pos);
    if (staged_len !== len) begin
      reg_write(ADDR_LEN, len);
      staged_len = len;
    end
    if (staged_tol_score !== tol_score) begin
      reg_write(ADDR_TOL_SCORE, tol_score);
      staged_tol_score = tol_score;
    end
    if (staged_tol_out !== tol_out) begin
      reg_write(ADDR_TOL_OUT, tol_out);
      staged_tol_out = tol_out;
    end
    if (staged_inj_pos !== inj_pos) begin
      reg_write(ADDR_INJ_POS, inj_pos);
      staged_inj_pos = inj_pos;
    end
    if (staged_inj_ctrl !== inj_ctrl) begin
      reg_write(ADDR_INJ_CTRL, inj_ctrl);
      staged_inj_ctrl = inj_ctrl;
    end
  endtask

  task automatic wait_queue_room();
    while (jobs_started - jobs_done >= 4)
      @(negedge clk);
  endtask

  task automatic start_job(int len, logic [31:0] tol_score, logic [31:0] tol_out,
                           logic [31:0] inj_ctrl, logic [31:0] inj_pos);
    program_job(len, tol_score, tol_out, inj_ctrl, inj_pos);
    reg_write(ADDR_CTRL, CTRL_START);
    staged_inj_ctrl[0] = 1'b0;
    jobs_started++;
  endtask

  // Scoreboard
  // The job comes from the generator, or from the package arrays as loaded.
  bit score_busy = 0;
  bit score_generate = 0;
  int score_len = 1;
  int score_style = 0;
  logic [31:0] score_tol_score = 0;
  logic [31:0] score_tol_out = 0;
  logic [31:0] score_inj_ctrl = 0;
  logic [31:0] score_inj_pos = 0;
  beat_t score_beats [$];

  always begin
    wait (score_busy);
    if (score_generate)
      generate_job(score_len, score_style, int'(score_inj_pos));
    ref_job(score_len, score_tol_score, score_tol_out, score_inj_ctrl, score_inj_pos);
    score_beats.delete();
    for (int i = 0; i < job_beats(score_len); i++)
      score_beats.push_back(make_beat(i));
    score_busy = 0;
  end

  task automatic score_job(bit generate_data, int len, int style, logic [31:0] tol_score,
                           logic [31:0] tol_out, logic [31:0] inj_ctrl, logic [31:0] inj_pos);
    score_generate = generate_data;
    score_len = len;
    score_style = style;
    score_tol_score = tol_score;
    score_tol_out = tol_out;
    score_inj_ctrl = inj_ctrl;
    score_inj_pos = inj_pos;
    score_busy = 1;
    wait (!score_busy);
  endtask

  // Generate a job, score it and send it
  task automatic run_job(int len, int style, logic [31:0] tol_score = 0,
                         logic [31:0] tol_out = 32768, logic [31:0] inj_ctrl = 0,
                         logic [31:0] inj_pos = 0);
    wait_queue_room();
    score_job(1, len, style, tol_score, tol_out, inj_ctrl, inj_pos);
    for (int b = 0; b < RESULT_BEATS; b++)
      expected_queue.push_back(ref_result[b]);
    for (int h = 0; h < HEADS; h++)
      expected_score_flags[h] |= ref_score_flags[h];
    expected_out_flags |= ref_out_flags;
    expected_nan |= ref_nan_seen;
    start_job(len, tol_score, tol_out, inj_ctrl, inj_pos);
    fill_queue = {fill_queue, score_beats};
  endtask

  // Wait until every started job has given its results
  task automatic wait_idle();
    longint progress, last_progress;
    int quiet;
    quiet = 0;
    last_progress = -1;
    while (jobs_done < jobs_started || fill_queue.size() > 0) begin
      @(negedge clk);
      progress = fill_beats_accepted + result_beats_accepted;
      if (progress == last_progress && res_mode != READY_HOLD && !fill_hold) begin
        quiet++;
        if (quiet > STALL_TIMEOUT) begin
          fail($sformatf("no progress: %0d of %0d jobs done, %0d fill beats left",
                         jobs_done, jobs_started, fill_queue.size()));
          finish_run();
        end
      end else begin
        quiet = 0;
      end
      last_progress = progress;
    end
    wait_cycles(4);
  endtask

  task automatic check_flags(string what);
    logic [31:0] value;
    reg_read(ADDR_OUT_FLAGS0, value);
    if (value !== expected_out_flags[31:0])
      fail($sformatf("%s: OUT_FLAGS0 %h, expected %h", what, value, expected_out_flags[31:0]));
    reg_read(ADDR_OUT_FLAGS1, value);
    if (value !== expected_out_flags[63:32])
      fail($sformatf("%s: OUT_FLAGS1 %h, expected %h", what, value, expected_out_flags[63:32]));
    for (int h = 0; h < HEADS; h++) begin
      for (int w = 0; w < 2; w++) begin
        reg_read(ADDR_SCORE_FLAGS + 8'(8 * h + 4 * w), value);
        if (value !== expected_score_flags[h][32 * w +: 32])
          fail($sformatf("%s: SCORE_FLAGS lane %0d word %0d %h, expected %h", what, h, w,
                         value, expected_score_flags[h][32 * w +: 32]));
      end
    end
  endtask

  function automatic bit score_flag_expected();
    logic [63:0] tiles;
    tiles = '0;
    for (int h = 0; h < HEADS; h++)
      tiles |= expected_score_flags[h];
    return tiles != 0;
  endfunction

  task automatic check_idle_status(string what);
    reg_expect(ADDR_STATUS, status_word(0, 0, expected_nan, 0, 0), what);
  endtask

  task automatic clear_flags();
    reg_write(ADDR_CTRL, CTRL_CLEAR_FLAGS);
    clear_expected_flags();
  endtask

  // Resets
  task automatic initial_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(40 * period_ns + 0.37);
    rst_n = 1'b1;
    #(2 * REG_PERIOD_NS + 1.1);
    reg_rst_n = 1'b1;
    wait_cycles(12);
    started = 1;
  endtask

  // rst_n alone, for its minimum length, from a random point within a cycle
  task automatic pulse_core_reset();
    #(rng_below(1000) * period_ns / 1000.0);
    rst_n = 1'b0;
    flush_streams();
    forget_core_state();
    #(32 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic check_core_cleared(string what);
    reg_expect(ADDR_STATUS, 0, what);
    reg_expect(ADDR_LEN, 0, what);
    reg_expect(ADDR_TOL_SCORE, 0, what);
    reg_expect(ADDR_TOL_OUT, 0, what);
    reg_expect(ADDR_INJ_CTRL, 0, what);
    reg_expect(ADDR_INJ_POS, 0, what);
    reg_expect(ADDR_IRQ_EN, 0, what);
    reg_expect(ADDR_IRQ_STATUS, 0, what);
    reg_expect(ADDR_JOBS_DONE, 0, what);
    check_flags(what);
  endtask

  // Waits for the reg_clk falling edge of a raised request, then returns the
  // time of the rising edge at which the access starts.
  task automatic raise_request(bit we, logic [7:0] addr, logic [31:0] wdata, output realtime start);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    access_open = 1;
    drop_on_ack = 1;
    ack_count = 0;
    start = $realtime + REG_PERIOD_NS / 2.0;
  endtask

  function automatic void drop_request();
    reg_req = 1'b0;
    reg_we = 1'b0;
    access_open = 0;
    drop_on_ack = 0;
  endfunction

  task automatic wait_ack(int limit);
    for (int waited = 0; waited < limit && ack_count == 0; waited++)
      @(negedge reg_clk);
  endtask

  // Number of reg_clk cycles from a request to its acknowledge
  task automatic measure_access(output int length);
    realtime start;
    raise_request(1'b0, ADDR_ID, 0, start);
    length = 0;
    while (ack_count == 0 && length < REG_TIMEOUT) begin
      @(negedge reg_clk);
      length++;
    end
    if (ack_data !== ID_VALUE)
      fail($sformatf("ID reads %h", ack_data));
    $display("register access: acknowledged %0d reg_clk cycles after the request", length);
  endtask

  // Sequences
  task automatic test_workload();
    logic [31:0] config_word;
    longint steady;
    reg_read(ADDR_CONFIG, config_word);
    lane_width = int'(config_word[4:0]);
    for (int j = 0; j < 3; j++)
      run_job(1024, j == 1 ? STYLE_WIDE : STYLE_MODERATE);
    wait_idle();
    steady = done_cycle[2] - done_cycle[1];
    $display("job completions at cycles %0d %0d %0d", done_cycle[0], done_cycle[1],
             done_cycle[2]);
    $display("FIGURE attention_cycles %0d", steady);
    $display("FIGURE lane_width %0d", lane_width);
    check_flags("workload");
    check_idle_status("workload");
    reg_expect(ADDR_JOBS_DONE, 3, "workload");
  endtask

  task automatic test_lengths();
    int lengths [10] = '{1, 7, 8, 9, 15, 17, 127, 129, 1000, 1024};
    res_mode = READY_RANDOM;
    res_ready_percent = 90;
    for (int j = 0; j < 10; j++)
      run_job(lengths[j], j % 3 == 1 ? STYLE_WIDE : STYLE_MODERATE);
    wait_idle();
    if (score_flag_expected() || expected_out_flags != 0)
      fail("the scoreboard flags a fault-free job");
    check_flags("lengths");
    check_idle_status("lengths");
    reg_expect(ADDR_JOBS_DONE, 10, "lengths");
  endtask

  task automatic test_random();
    int jobs, len, style;
    logic [31:0] tol_out;
    jobs = 14;
    res_mode = READY_RANDOM;
    for (int j = 0; j < jobs; j++) begin
      fill_gap_percent = rng_range(0, 60);
      res_ready_percent = rng_range(20, 100);
      len = rng_below(4) == 0 ? rng_range(129, 400) : rng_range(1, 128);
      style = rng_below(4);
      if (style == STYLE_PEAK)
        style = STYLE_MODERATE;
      tol_out = rng_below(3) == 0 ? rng_range(0, 3000) : 32768;
      run_job(len, style, 0, tol_out);
    end
    wait_idle();
    check_flags("random");
    check_idle_status("random");
    reg_expect(ADDR_JOBS_DONE, jobs, "random");
  endtask

  task automatic test_stalls();
    int lengths [8] = '{128, 1, 64, 128, 17, 128, 100, 128};
    longint hold_start;

    // res_ready dropped before every beat
    res_mode = READY_BEAT_DROP;
    run_job(64, STYLE_MODERATE);
    run_job(100, STYLE_WIDE);
    wait_idle();

    // Long result stall with the next jobs queued behind it
    res_mode = READY_HOLD;
    run_job(128, STYLE_MODERATE);
    run_job(200, STYLE_MODERATE);
    run_job(60, STYLE_WIDE);
    while (res_valid !== 1'b1)
      @(negedge clk);
    hold_start = cycle;
    while (cycle < hold_start + 5000)
      @(negedge clk);
    if (fill_queue.size() == 0)
      $display("stall: the fill stream finished all queued jobs during the result stall");
    res_mode = READY_ALWAYS;
    wait_idle();

    // Short jobs back to back, each in its own tile-group slot
    for (int j = 0; j < 8; j++)
      run_job(lengths[j], j % 2 ? STYLE_WIDE : STYLE_MODERATE);
    wait_idle();
    res_mode = READY_RANDOM;
    res_ready_percent = 40;
    fill_gap_percent = 10;
    for (int j = 0; j < 8; j++)
      run_job(lengths[7 - j], STYLE_MODERATE);
    wait_idle();

    check_flags("stalls");
    check_idle_status("stalls");
    reg_expect(ADDR_JOBS_DONE, 21, "stalls");
  endtask

  // Start a job with an injection behind any job still queued
  task automatic start_inject(string what, int len, int style, int field, int beat,
                              int bit_index, int position, logic [31:0] tol_score,
                              logic [31:0] tol_out);
    logic [31:0] inj_ctrl;
    inj_ctrl = {20'd0, 7'(bit_index), 2'(beat), 2'(field), 1'b1};
    run_job(len, style, tol_score, tol_out, inj_ctrl, position);
    reg_expect(ADDR_INJ_CTRL, inj_ctrl & ~32'd1, {what, ": ARM after START"});
  endtask

  // Flags and interrupt bits of the jobs since the last clear, once they are done
  task automatic check_inject(string what, int min_lanes);
    logic [31:0] value;
    int lanes;
    wait_idle();
    lanes = 0;
    for (int h = 0; h < HEADS; h++)
      lanes += (expected_score_flags[h] != 0 || expected_out_flags[8 * h +: 8] != 0);
    if (lanes < min_lanes)
      fail($sformatf("%s: the data make the flip show in %0d lanes only", what, lanes));
    check_flags(what);
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[IRQ_SCORE] !== score_flag_expected() ||
        value[IRQ_OUTPUT] !== (expected_out_flags != 0) || value[IRQ_DONE] !== 1'b1)
      fail($sformatf("%s: IRQ_STATUS %h", what, value));
  endtask

  // Stop the fill stream once the job's first positions are in, for longer
  // than the lanes take to finish a tile group
  task automatic hold_fill_after(longint first_beat, int positions);
    while (fill_beats_accepted < first_beat + job_beats(positions))
      @(negedge clk);
    fill_hold = 1;
    if (fill_beats_accepted >= first_beat + job_beats(positions + 1))
      fail($sformatf("the fill stream ran past position %0d before the hold", positions));
    wait_cycles(GROUP_HOLD_CYCLES);
    fill_hold = 0;
  endtask

  // One job with an injection, checked on its own
  task automatic inject_job(string what, int len, int style, int field, int beat, int bit_index,
                            int position, logic [31:0] tol_score, logic [31:0] tol_out,
                            int min_lanes, int hold_after = 0);
    longint first_beat;
    clear_flags();
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    first_beat = fill_beats_accepted;
    start_inject(what, len, style, field, beat, bit_index, position, tol_score, tol_out);
    if (hold_after > 0)
      hold_fill_after(first_beat, hold_after);
    check_inject(what, min_lanes);
  endtask

  task automatic test_inject();
    logic [31:0] value;
    logic [63:0] score_tiles;
    int field, lanes;
    reg_write(ADDR_IRQ_EN, 32'h6);

    // Key bit: one tile per lane, bank 5 of group 1
    inject_job("key flip", 256, STYLE_MODERATE, FIELD_KEY, 1, 8 * 5 + 6, 133, 0, 32768, 6);
    for (int h = 0; h < HEADS; h++)
      if (expected_score_flags[h] != 0 && expected_score_flags[h] != 64'd1 << (8 * 5 + 1))
        fail($sformatf("key flip: lane %0d expects tiles %h", h, expected_score_flags[h]));
    wait_reg_cycles(4);
    if (reg_irq !== 1'b1)
      fail("key flip: reg_irq low with SCORE enabled and set");

    // Value bit on the strongest position: one group per lane
    inject_job("value flip", 200, STYLE_PEAK, FIELD_VALUE, 3, 8 * 2 + 5, 77, 0, 32768, 8);
    if (expected_out_flags != 64'h0101_0101_0101_0101)
      fail($sformatf("value flip: expected output flags %h", expected_out_flags));

    // Sign of a value in bank 6, with a fill gap after group 0, so that the
    // lanes' value stream pauses between the group's end and its output check
    inject_job("value flip before a gap", 200, STYLE_PEAK, FIELD_VALUE, 2, 8 * 9 + 7, 70, 0,
               32768, 8, 128);
    if (expected_out_flags != 64'h0101_0101_0101_0101)
      fail($sformatf("value flip before a gap: expected output flags %h", expected_out_flags));

    // Checksum bits: a row sum, then key sums
    inject_job("row sum flip", 130, STYLE_PEAK, FIELD_CHECKSUM, 0, 18, 129, 0, 32768, 8);
    if (expected_out_flags != 64'h0202_0202_0202_0202)
      fail($sformatf("row sum flip: expected output flags %h", expected_out_flags));
    inject_job("key sum flip", 64, STYLE_MODERATE, FIELD_CHECKSUM, 2, 20, 42, 0, 32768, 6);
    inject_job("key sum top bit", 64, STYLE_MODERATE, FIELD_CHECKSUM, 1, 31, 15, 0, 32768, 6);
    for (int h = 0; h < HEADS; h++)
      if (expected_score_flags[h] != 0 && expected_score_flags[h] != 64'd1 << (8 * 7))
        fail($sformatf("key sum top bit: lane %0d expects tiles %h", h, expected_score_flags[h]));

    // A value flip in the job's last row, and an armed key flip queued right
    // behind it: the second setting must wait until the first job's last value
    // reads have passed
    clear_flags();
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    start_inject("value flip at the end", 256, STYLE_PEAK, FIELD_VALUE, 0, 8 * 14 + 6, 253, 0,
                 32768);
    score_tiles = '0;
    for (int h = 0; h < HEADS; h++)
      score_tiles |= ref_score_flags[h];
    if (ref_out_flags != 64'h0202_0202_0202_0202 || score_tiles != 0)
      fail($sformatf("value flip at the end: expected output flags %h and score tiles %h",
                     ref_out_flags, score_tiles));
    start_inject("key flip behind it", 200, STYLE_MODERATE, FIELD_KEY, 2, 8 * 12 + 5, 3, 0,
                 32768);
    if (jobs_done != jobs_started - 2)
      fail("key flip behind it: the value flip's job ended before the next START");
    lanes = 0;
    for (int h = 0; h < HEADS; h++) begin
      lanes += ref_score_flags[h] != 0;
      if (ref_score_flags[h] != 0 && ref_score_flags[h] != 64'd1 << (8 * 3))
        fail($sformatf("key flip behind it: lane %0d expects tiles %h", h, ref_score_flags[h]));
    end
    if (lanes < 6 || ref_out_flags != 0)
      fail($sformatf("key flip behind it: %0d lanes, output flags %h", lanes, ref_out_flags));
    check_inject("value flip and key flip behind it", 8);

    // A flip in an invalid position's checksum, and random flips with random tolerances
    inject_job("invalid position", 100, STYLE_MODERATE, FIELD_CHECKSUM, 3, 5, 120, 0, 32768, 0);
    for (int i = 0; i < 3; i++) begin
      field = rng_below(3);
      inject_job("random flip", rng_range(1, 300), STYLE_MODERATE, field, rng_below(4),
                 rng_below(field == FIELD_CHECKSUM ? 32 : 128), rng_below(300),
                 rng_below(2) ? 0 : rng_range(0, 1 << 20), rng_range(0, 40000), 0);
    end

    // Without ARM nothing is flagged, and the interrupt clears by W1C
    clear_flags();
    reg_write(ADDR_IRQ_STATUS, 32'h6);
    wait_reg_cycles(4);
    if (reg_irq !== 1'b0)
      fail("reg_irq stays high after W1C");
    reg_write(ADDR_INJ_CTRL, 32'h0000_0C0A);
    staged_inj_ctrl = 32'h0000_0C0A;
    run_job(150, STYLE_MODERATE, 0, 32768, 32'h0000_0C0A, 3);
    wait_idle();
    check_flags("not armed");
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[2:1] !== 2'b00)
      fail($sformatf("not armed: IRQ_STATUS %h", value));
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [31:0] bad_lengths [3] = '{32'd0, 32'd1025, 32'd2047};
    logic [7:0] unlisted [10] = '{8'h01, 8'h02, 8'h03, 8'h0D, 8'h0E, 8'h0F, 8'h38, 8'h3C,
                                  8'h80, 8'hFC};

    // Identity and reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_read(ADDR_CONFIG, value);
    if (!(value inside {32'd4, 32'd8, 32'd16}))
      fail($sformatf("CONFIG reads %h", value));
    lane_width = int'(value[4:0]);
    check_core_cleared("reset values");
    reg_expect(ADDR_CTRL, 0, "CTRL reads zero");

    // Read-write registers keep their bits
    for (int i = 0; i < 3; i++) begin
      reg_write(ADDR_LEN, patterns[i]);
      reg_expect(ADDR_LEN, patterns[i] & 32'h7FF, "LEN");
      reg_write(ADDR_TOL_SCORE, patterns[i]);
      reg_expect(ADDR_TOL_SCORE, patterns[i], "TOL_SCORE");
      reg_write(ADDR_TOL_OUT, ~patterns[i]);
      reg_expect(ADDR_TOL_OUT, ~patterns[i], "TOL_OUT");
      reg_write(ADDR_INJ_CTRL, patterns[i]);
      reg_expect(ADDR_INJ_CTRL, patterns[i] & 32'hFFF, "INJ_CTRL");
      reg_write(ADDR_INJ_POS, patterns[i]);
      reg_expect(ADDR_INJ_POS, patterns[i] & 32'h3FF, "INJ_POS");
      reg_write(ADDR_IRQ_EN, patterns[i]);
      reg_expect(ADDR_IRQ_EN, patterns[i] & 32'hF, "IRQ_EN");
    end
    reg_write(ADDR_IRQ_EN, 0);
    reg_write(ADDR_INJ_CTRL, 0);
    reg_write(ADDR_INJ_POS, 0);
    reg_write(ADDR_TOL_SCORE, 0);
    reg_write(ADDR_TOL_OUT, 32768);
    reg_write(ADDR_LEN, 5);
    staged_len = 5;
    staged_tol_out = 32768;

    // Read-only registers, unlisted and unaligned addresses
    for (int a = 0; a < 10; a++) begin
      reg_write(unlisted[a], 32'hFFFF_FFFF);
      reg_expect(unlisted[a], 0, "unlisted address");
    end
    reg_expect(ADDR_LEN, 5, "LEN after writes to unlisted addresses");
    reg_write(ADDR_ID, 0);
    reg_write(ADDR_CONFIG, 0);
    reg_write(ADDR_JOBS_DONE, 32'hFFFF);
    reg_write(ADDR_OUT_FLAGS0, 32'hFFFF_FFFF);
    reg_write(ADDR_SCORE_FLAGS + 8'd4, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_CONFIG, lane_width, "CONFIG after a write");
    reg_expect(ADDR_JOBS_DONE, 0, "JOBS_DONE after a write");
    reg_expect(ADDR_OUT_FLAGS0, 0, "OUT_FLAGS0 after a write");
    reg_expect(ADDR_SCORE_FLAGS + 8'd4, 0, "SCORE_FLAGS after a write");
    reg_expect(ADDR_STATUS, 0, "STATUS after a write");

    // LEN errors
    reg_write(ADDR_IRQ_EN, 32'h8);
    for (int i = 0; i < 3; i++) begin
      reg_write(ADDR_LEN, bad_lengths[i]);
      reg_write(ADDR_CTRL, CTRL_START);
      reg_expect(ADDR_STATUS, status_word(0, 0, 0, 0, 1), "START with a bad LEN");
      reg_expect(ADDR_IRQ_STATUS, 32'h8, "ERROR after a bad LEN");
      wait_reg_cycles(3);
      if (reg_irq !== 1'b1)
        fail("reg_irq low with ERROR set and enabled");
      reg_write(ADDR_CTRL, CTRL_CLEAR_STATUS);
      reg_expect(ADDR_STATUS, 0, "CLEAR_STATUS");
      reg_write(ADDR_IRQ_STATUS, 32'h7);
      reg_expect(ADDR_IRQ_STATUS, 32'h8, "W1C of other bits");
      reg_write(ADDR_IRQ_STATUS, 32'h8);
      reg_expect(ADDR_IRQ_STATUS, 0, "W1C of ERROR");
      wait_reg_cycles(3);
      if (reg_irq !== 1'b0)
        fail("reg_irq high with nothing set");
    end

    // Unaligned START does nothing
    reg_write(ADDR_LEN, 20);
    staged_len = 20;
    reg_write(ADDR_CTRL + 8'd1, CTRL_START);
    reg_write(ADDR_CTRL + 8'd2, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 0, "START at an unaligned address");

    // Four jobs queued, the fifth START dropped
    fill_hold = 1;
    reg_write(ADDR_IRQ_EN, 32'h1);
    for (int j = 0; j < 4; j++)
      run_job(20, STYLE_MODERATE);
    reg_expect(ADDR_STATUS, status_word(1, 4, 0, 0, 0), "four jobs queued");
    reg_write(ADDR_CTRL, CTRL_START);
    reg_expect(ADDR_STATUS, status_word(1, 4, 0, 1, 0), "fifth START");
    reg_expect(ADDR_IRQ_STATUS, 32'h8, "ERROR after the fifth START");
    if (reg_irq !== 1'b0)
      fail("reg_irq high with ERROR set but not enabled");
    fill_hold = 0;
    wait_idle();
    reg_expect(ADDR_JOBS_DONE, 4, "four jobs done");
    reg_expect(ADDR_STATUS, status_word(0, 0, 0, 1, 0), "after four jobs");
    reg_expect(ADDR_IRQ_STATUS, 32'h9, "DONE and ERROR");
    if (reg_irq !== 1'b1)
      fail("reg_irq low with DONE set and enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h9);
    reg_write(ADDR_CTRL, CTRL_CLEAR_STATUS);

    // Busy while a job runs, and writes during it change nothing for it
    fill_gap_percent = 30;
    run_job(300, STYLE_MODERATE);
    reg_expect(ADDR_STATUS, status_word(1, 1, 0, 0, 0), "one job running");
    reg_write(ADDR_LEN, 3);
    reg_write(ADDR_TOL_OUT, 0);
    reg_write(ADDR_INJ_CTRL, 32'h0000_0401);
    reg_write(ADDR_INJ_POS, 1);
    staged_len = 3;
    staged_tol_out = 0;
    staged_inj_ctrl = 32'h0000_0401;
    staged_inj_pos = 1;
    wait_idle();
    fill_gap_percent = 0;
    check_flags("registers written while a job ran");

    // NaN codes, output flags from a zero tolerance, CLEAR_FLAGS
    reg_write(ADDR_IRQ_EN, 32'h4);
    run_job(260, STYLE_NAN, 0, 0);
    wait_idle();
    if (!expected_nan)
      fail("the NaN job holds no NaN");
    reg_expect(ADDR_STATUS, status_word(0, 0, 1, 0, 0), "NAN_SEEN");
    check_flags("zero output tolerance");
    reg_read(ADDR_IRQ_STATUS, value);
    if (value !== {29'd0, expected_out_flags != 0, 2'b01})
      fail($sformatf("IRQ_STATUS %h after a zero output tolerance", value));
    wait_reg_cycles(3);
    if (reg_irq !== (expected_out_flags != 0))
      fail("reg_irq does not follow OUTPUT");
    clear_flags();
    check_flags("CLEAR_FLAGS");
    reg_expect(ADDR_IRQ_STATUS, value, "IRQ_STATUS after CLEAR_FLAGS");
    reg_write(ADDR_CTRL, CTRL_CLEAR_STATUS);
    expected_nan = 0;
    run_job(40, STYLE_MODERATE, 0, 32768);
    wait_idle();
    reg_expect(ADDR_STATUS, 0, "NAN_SEEN stays clear");
    reg_expect(ADDR_JOBS_DONE, 7, "JOBS_DONE");
    check_flags("final");
  endtask

  // rst_n in traffic and around register accesses
  task automatic test_reset_core();
    int access_length;
    realtime start, fall, release_time;
    logic [31:0] expected_len;
    int served_whole, cut;
    bit write;

    // In traffic, at random points
    for (int round = 0; round < 3; round++) begin
      res_mode = round == 1 ? READY_RANDOM : READY_ALWAYS;
      res_ready_percent = 50;
      run_job(rng_range(150, 600), STYLE_MODERATE);
      run_job(rng_range(1, 300), STYLE_WIDE);
      wait_cycles(rng_range(100, 2500));
      pulse_core_reset();
      wait_reg_cycles(1);
      if (round == 0)
        check_core_cleared("after rst_n in traffic");
      else
        reg_expect(ADDR_STATUS, 0, "queue after rst_n in traffic");
      wait_cycles(50);
      if (fill_ready !== 1'b0 || res_valid !== 1'b0)
        fail("a stream opens with no job after rst_n");
      res_mode = READY_ALWAYS;
      run_job(rng_range(1, 200), STYLE_MODERATE);
      wait_idle();
      reg_expect(ADDR_JOBS_DONE, 1, "job after rst_n");
    end

    // In each cycle of an access, reads and writes
    measure_access(access_length);
    served_whole = 0;
    cut = 0;
    for (int c = 0; c <= access_length; c++) begin
      for (int kind = 0; kind < 2; kind++) begin
        write = kind == 1;
        reg_write(ADDR_LEN, 11);
        raise_request(write, write ? ADDR_LEN : ADDR_ID, 32'h155, start);
        repeat (c) @(negedge reg_clk);
        #(rng_below(1000) * REG_PERIOD_NS / 1000.0);
        fall = $realtime;
        rst_n = 1'b0;
        forget_core_state();
        #(32 * period_ns);
        rst_n = 1'b1;
        release_time = $realtime;
        wait_ack(REG_TIMEOUT);
        if (ack_count == 0) begin
          fail($sformatf("access with rst_n in its cycle %0d never acknowledged", c));
          drop_request();
          continue;
        end
        if (ack_time < fall || fall < start) begin
          served_whole++;
          if (!write && ack_data !== ID_VALUE)
            fail($sformatf("read served whole (rst_n in cycle %0d) gives %h", c, ack_data));
          expected_len = (write && fall < start) ? 32'h155 : 32'h0;
        end else begin
          if (!write && ack_data !== 0 && !(ack_data === ID_VALUE && ack_time < release_time))
            fail($sformatf("read cut by rst_n in cycle %0d gives %h", c, ack_data));
          cut++;
          expected_len = 0;
        end
        reg_expect(ADDR_LEN, expected_len,
                   $sformatf("LEN after a write with rst_n in cycle %0d", c));
        staged_len = expected_len;
        reg_expect(ADDR_STATUS, 0, "STATUS after rst_n in an access");
      end
    end

    $display("rst_n in an access: %0d served whole, %0d cut", served_whole, cut);

    // An access, and then a START, in the first reg_clk cycles after release
    pulse_core_reset();
    access_now = 1;
    reg_write(ADDR_LEN, 33);
    reg_expect(ADDR_LEN, 33, "first access after rst_n");
    pulse_core_reset();
    access_now = 1;
    reg_write(ADDR_LEN, 40);
    staged_len = 40;
    run_job(40, STYLE_MODERATE);
    wait_idle();
    check_flags("job started right after rst_n");
  endtask

  // reg_rst_n alone in each cycle of an access, while jobs run
  task automatic test_reset_reg();
    int access_length;
    realtime start;
    logic [31:0] value, again;
    logic [31:0] old_value, new_value;
    bit write;

    reg_write(ADDR_IRQ_EN, 32'h5);
    measure_access(access_length);
    res_mode = READY_RANDOM;
    res_ready_percent = 70;
    run_job(700, STYLE_MODERATE);
    run_job(500, STYLE_WIDE);
    run_job(300, STYLE_MODERATE);

    for (int c = 0; c <= access_length; c++) begin
      for (int kind = 0; kind < 2; kind++) begin
        write = kind == 1;
        old_value = 32'(rng_next());
        new_value = ~old_value;
        reg_write(ADDR_TOL_SCORE, old_value);
        raise_request(write, write ? ADDR_TOL_SCORE : ADDR_JOBS_DONE, new_value, start);
        repeat (c) @(negedge reg_clk);
        #(rng_below(1000) * REG_PERIOD_NS / 1000.0);
        reg_rst_n = 1'b0;
        drop_request();
        #(4 * REG_PERIOD_NS + 0.01);
        reg_rst_n = 1'b1;
        access_now = 1;
        reg_read(ADDR_ID, value);
        if (value !== ID_VALUE)
          fail($sformatf("first read after reg_rst_n in cycle %0d gives %h", c, value));
        reg_read(ADDR_TOL_SCORE, value);
        reg_read(ADDR_TOL_SCORE, again);
        if (!(value === old_value || (write && value === new_value)) || again !== value)
          fail($sformatf("TOL_SCORE %h then %h after a write of %h over %h cut in cycle %0d",
                         value, again, new_value, old_value, c));
      end
    end
    reg_write(ADDR_TOL_SCORE, 0);
    staged_tol_score = 0;

    wait_idle();
    reg_expect(ADDR_IRQ_EN, 32'h5, "IRQ_EN kept through reg_rst_n");
    reg_expect(ADDR_JOBS_DONE, 3, "jobs through reg_rst_n");
    reg_expect(ADDR_IRQ_STATUS, 32'h1, "DONE through reg_rst_n");
    check_flags("reg_rst_n");
    wait_reg_cycles(3);
    if (reg_irq !== 1'b1)
      fail("reg_irq low after reg_rst_n with DONE set and enabled");
  endtask

  // Both resets together
  task automatic both_resets(realtime core_length, realtime reg_length);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    drop_request();
    flush_streams();
    forget_core_state();
    if (core_length < reg_length) begin
      #(core_length);
      rst_n = 1'b1;
      #(reg_length - core_length);
      reg_rst_n = 1'b1;
    end else begin
      #(reg_length);
      reg_rst_n = 1'b1;
      #(core_length - reg_length);
      rst_n = 1'b1;
    end
  endtask

  task automatic test_reset_both();
    int access_length;
    realtime start, longest;
    longest = 4 * REG_PERIOD_NS > 32 * period_ns ? 4 * REG_PERIOD_NS : 32 * period_ns;

    // In traffic
    for (int round = 0; round < 2; round++) begin
      run_job(rng_range(200, 500), STYLE_MODERATE);
      run_job(rng_range(1, 100), STYLE_MODERATE);
      wait_cycles(rng_range(200, 1500));
      #(rng_below(1000) * period_ns / 1000.0);
      if (round == 0)
        both_resets(longest, longest);
      else
        both_resets(32 * period_ns, 4 * REG_PERIOD_NS + 2 * REG_PERIOD_NS);
      access_now = 1;
      reg_expect(ADDR_LEN, 0, "first access after both resets");
      reg_expect(ADDR_STATUS, 0, "queue after both resets");
      reg_expect(ADDR_JOBS_DONE, 0, "JOBS_DONE after both resets");
      run_job(rng_range(1, 150), STYLE_WIDE);
      wait_idle();
    end

    // In each cycle of an access
    measure_access(access_length);
    for (int c = 0; c <= access_length; c++) begin
      reg_write(ADDR_LEN, 12);
      raise_request(1'b1, ADDR_LEN, 32'h2AA, start);
      repeat (c) @(negedge reg_clk);
      #(rng_below(1000) * REG_PERIOD_NS / 1000.0);
      if (c % 2 == 0)
        both_resets(longest, longest);
      else
        both_resets(4 * REG_PERIOD_NS + 25.0, 4 * REG_PERIOD_NS);
      access_now = 1;
      reg_write(ADDR_TOL_OUT, 32'h5);
      reg_expect(ADDR_LEN, 0, $sformatf("LEN after both resets in cycle %0d", c));
      reg_expect(ADDR_TOL_OUT, 32'h5, "first write after both resets");
    end
    reg_write(ADDR_TOL_OUT, 0);
  endtask

  // Jobs handed over back to back with other tolerances, and rst_n between the
  // two value beats of a position
  task automatic test_handover();
    int lanes, entry, cut, len;
    longint first_beat, limit;
    logic [31:0] inj_ctrl;

    // A one-group job whose last score and output checks come just before
    // the next job's settings reach the lanes. Its output tolerance lies
    // above the drift of any one step (at most 2 * 64 + 2 units) and below
    // that of the whole group in most lanes, and a key flip in its last row
    // leaves a score difference above its score tolerance of 0. The job
    // queued behind it has two groups, so its first key step follows the
    // normalization step at once, and tolerances that flag nothing.
    clear_flags();
    res_mode = READY_ALWAYS;
    fill_gap_percent = 0;
    inj_ctrl = {20'd0, 7'(8 * 3 + 1), 2'(2), 2'(FIELD_KEY), 1'b1};
    run_job(128, STYLE_MODERATE, 0, 300, inj_ctrl, 8 * 15 + 6);
    lanes = 0;
    for (int h = 0; h < HEADS; h++)
      lanes += ref_out_flags[8 * h] && ref_score_flags[h] == 64'd1 << (8 * 6);
    if (lanes < 4)
      fail($sformatf("handover: the first job flags both checks in %0d lanes only", lanes));
    run_job(256, STYLE_MODERATE, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    wait_idle();
    check_flags("tolerances handed over");
    reg_expect(ADDR_JOBS_DONE, 2, "tolerances handed over");

    // A fill cut by rst_n between the two value beats of one of bank 0's
    // positions (not its first since the reset, whose words the write buffers
    // pass on at once), after a pause in which the words of the first value
    // beat reach the macros. The entry held other words before, from a job
    // ahead of the reset, and the next job is shorter, so it reads the entry
    // past its length, in the same slot.
    pulse_core_reset();
    run_job(128, STYLE_WIDE);
    wait_idle();
    pulse_core_reset();
    entry = rng_range(1, 14);
    cut = 8 * entry;
    first_beat = fill_beats_accepted;
    limit = first_beat + 16 + 4 * cut + 3;
    fill_limit = limit;
    run_job(128, STYLE_MODERATE);
    for (int waited = 0; fill_beats_accepted < limit; waited++) begin
      @(negedge clk);
      if (waited > STALL_TIMEOUT) begin
        fail("handover: the fill stream stopped before the cut");
        finish_run();
      end
    end
    wait_cycles(rng_range(24, 39));
    if (fill_beats_accepted != limit || fill_valid !== 1'b0)
      fail($sformatf("handover: %0d beats accepted before the cut, expected %0d",
                     fill_beats_accepted - first_beat, limit - first_beat));
    pulse_core_reset();
    fill_limit = -1;
    len = rng_range(1, cut);
    run_job(len, STYLE_MODERATE);
    wait_idle();
    check_flags("job after a cut fill");
    reg_expect(ADDR_JOBS_DONE, 1, "job after a cut fill");
    $display("handover: %0d of 8 lanes flag the first job, cut at position %0d, then %0d positions",
             lanes, cut, len);
  endtask

  // Replay of the reference model's case files
  task automatic replay_case(string case_name);
    int jobs, beat_base, len, mismatches;
    logic [31:0] tol_score, tol_out, inj_ctrl, inj_pos;
    logic [63:0] file_out_flags;
    logic [63:0] file_score_flags [HEADS];
    $readmemh({"tests/cases/", case_name, "_jobs.hex"}, case_jobs);
    $readmemh({"tests/cases/", case_name, "_fill.hex"}, case_fill);
    $readmemh({"tests/cases/", case_name, "_result.hex"}, case_result);
    $readmemh({"tests/cases/", case_name, "_flags.hex"}, case_flags);
    jobs = int'(case_jobs[0]);
    if (jobs < 1 || jobs > MAX_CASE_JOBS) begin
      fail($sformatf("case %s holds %0d jobs", case_name, jobs));
      return;
    end
    clear_flags();
    beat_base = 0;
    for (int j = 0; j < jobs; j++) begin
      len = int'(case_jobs[1 + 5 * j]);
      tol_score = case_jobs[2 + 5 * j];
      tol_out = case_jobs[3 + 5 * j];
      inj_ctrl = case_jobs[4 + 5 * j];
      inj_pos = case_jobs[5 + 5 * j];
      for (int i = 0; i < job_beats(len); i++)
        load_beat(i, case_fill[beat_base + i]);
      beat_base += job_beats(len);

      // The scoreboard against the model
      score_job(0, len, 0, tol_score, tol_out, inj_ctrl, inj_pos);
      mismatches = 0;
      for (int b = 0; b < RESULT_BEATS; b++)
        if (ref_result[b] !== case_result[RESULT_BEATS * j + b])
          mismatches++;
      file_out_flags = {case_flags[18 * j + 1], case_flags[18 * j]};
      for (int h = 0; h < HEADS; h++) begin
        file_score_flags[h] = {case_flags[18 * j + 3 + 2 * h], case_flags[18 * j + 2 + 2 * h]};
        if (file_score_flags[h] !== ref_score_flags[h])
          mismatches++;
      end
      if (file_out_flags !== ref_out_flags)
        mismatches++;
      if (mismatches != 0)
        fail($sformatf("case %s job %0d: scoreboard and model disagree in %0d words",
                       case_name, j, mismatches));

      // The design against the model
      wait_queue_room();
      for (int b = 0; b < RESULT_BEATS; b++)
        expected_queue.push_back(case_result[RESULT_BEATS * j + b]);
      for (int h = 0; h < HEADS; h++)
        expected_score_flags[h] |= file_score_flags[h];
      expected_out_flags |= file_out_flags;
      expected_nan |= ref_nan_seen;
      start_job(len, tol_score, tol_out, inj_ctrl, inj_pos);
      fill_queue = {fill_queue, score_beats};
    end
    wait_idle();
    check_flags({"case ", case_name});
    $display("replayed %0d jobs of case %s", jobs, case_name);
  endtask

  task automatic test_replay();
    string case_name;
    res_mode = READY_RANDOM;
    res_ready_percent = 85;
    fill_gap_percent = 5;
    if ($value$plusargs("case=%s", case_name)) begin
      replay_case(case_name);
    end else begin
      replay_case("mixed");
      replay_case("edges");
    end
  endtask

  // Run
  initial begin
    realtime limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_seed(longint'(seed) + 64'd1000 * test_name.len());
    clear_expected_flags();
    limit_ns = 100000;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running at %0.1f ns", test_name, $realtime));
        finish_run();
      end
    join_none

    initial_reset();
    case (test_name)
      "workload": test_workload();
      "lengths": test_lengths();
      "random": test_random();
      "stalls": test_stalls();
      "inject": test_inject();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "handover": test_handover();
      "replay": test_replay();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
