`timescale 1ns/1ps

// Scoreboard of Yorkton-ATTN. ref_job() computes a job bit for bit from the codes
// in the job arrays and leaves the expected result beats and flag bitmaps behind.
package yorkton_ref_pkg;

  typedef logic [255:0] beat_t;

  localparam int HEADS = 8;
  localparam int DIMS = 64;
  localparam int MAX_LEN = 1024;
  localparam int RESULT_BEATS = 32;
  localparam int QUERY_BEATS = 16;

  // Register map
  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h04;
  localparam logic [7:0] ADDR_STATUS     = 8'h08;
  localparam logic [7:0] ADDR_LEN        = 8'h0C;
  localparam logic [7:0] ADDR_TOL_SCORE  = 8'h10;
  localparam logic [7:0] ADDR_TOL_OUT    = 8'h14;
  localparam logic [7:0] ADDR_INJ_CTRL   = 8'h18;
  localparam logic [7:0] ADDR_INJ_POS    = 8'h1C;
  localparam logic [7:0] ADDR_IRQ_EN     = 8'h20;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h24;
  localparam logic [7:0] ADDR_JOBS_DONE  = 8'h28;
  localparam logic [7:0] ADDR_OUT_FLAGS0 = 8'h2C;
  localparam logic [7:0] ADDR_OUT_FLAGS1 = 8'h30;
  localparam logic [7:0] ADDR_CONFIG     = 8'h34;
  localparam logic [7:0] ADDR_SCORE_FLAGS = 8'h40;

  localparam logic [31:0] ID_VALUE = 32'h5941_0001;

  localparam logic [31:0] CTRL_START        = 32'h1;
  localparam logic [31:0] CTRL_CLEAR_FLAGS  = 32'h2;
  localparam logic [31:0] CTRL_CLEAR_STATUS = 32'h4;

  localparam int IRQ_DONE = 0;
  localparam int IRQ_SCORE = 1;
  localparam int IRQ_OUTPUT = 2;

  localparam int FIELD_KEY = 0;
  localparam int FIELD_VALUE = 1;
  localparam int FIELD_CHECKSUM = 2;

  // 2^(-j/32) in units of 2^-16, rounded half up
  localparam int EXP_TABLE [33] = '{
    65536, 64132, 62757, 61413, 60097, 58809, 57549, 56316, 55109, 53928, 52773,
    51642, 50535, 49452, 48393, 47356, 46341, 45348, 44376, 43425, 42495, 41584,
    40693, 39821, 38968, 38133, 37316, 36516, 35734, 34968, 34219, 33486, 32768};

  // Random numbers
  // The bench draws from its own generator so that a run repeats in every
  // simulator and is not moved by a reseeded $urandom.
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void rng_seed(longint unsigned seed);
    rng_state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'hD1B5_4A32_D192_ED03;
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic longint unsigned rng_next();
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    return rng_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int rng_below(int n);
    longint unsigned draw;
    draw = rng_next() >> 33;
    return int'(draw % longint'(n));
  endfunction

  function automatic int rng_range(int low, int high);
    return low + rng_below(high - low + 1);
  endfunction

  // Formats
  // The pure helpers below stay out of line. The simulator would otherwise copy
  // them into every unrolled loop, and its build would take many minutes.
  function automatic bit is_nan(logic [7:0] code);
    /*verilator no_inline_task*/
    return code[6:0] == 7'h7F;
  endfunction

  function automatic longint decode_e4m3(logic [7:0] code);
    /*verilator no_inline_task*/
    longint magnitude;
    if (is_nan(code))
      return 0;
    if (code[6:3] == 0)
      magnitude = longint'(code[2:0]);
    else
      magnitude = longint'(8 + code[2:0]) << (code[6:3] - 1);
    return code[7] ? -magnitude : magnitude;
  endfunction

  function automatic longint exp_neg(longint difference);
    /*verilator no_inline_task*/
    longint dq, y, mant;
    int n, f, j, r;
    if (difference >= (longint'(16) << 21))
      return 0;
    dq = difference >> 11;
    y = dq * 1477;
    n = int'(y >> 20);
    f = int'((y >> 10) & 1023);
    j = f >> 5;
    r = f & 31;
    mant = EXP_TABLE[j] - ((EXP_TABLE[j] - EXP_TABLE[j + 1]) * r) / 32;
    return mant >> (n + 1);
  endfunction

  function automatic logic [15:0] to_bf16(longint product, int scale);
    /*verilator no_inline_task*/
    logic sign;
    longint unsigned magnitude, kept, rest, half;
    int msb, exponent, shift;
    if (product == 0)
      return 16'h0000;
    sign = product < 0;
    magnitude = sign ? longint'(-product) : longint'(product);
    msb = 63;
    while (magnitude[msb] == 1'b0)
      msb--;
    exponent = msb - 32 - scale + 127;
    if (msb <= 7) begin
      kept = magnitude << (7 - msb);
    end else begin
      shift = msb - 7;
      kept = magnitude >> shift;
      rest = magnitude & ((64'd1 << shift) - 1);
      half = 64'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0]))
        kept++;
      if (kept == 256) begin
        kept = 128;
        exponent++;
      end
    end
    return {sign, exponent[7:0], kept[6:0]};
  endfunction

  // Job data
  logic [7:0] query_code [HEADS][DIMS];
  logic [7:0] key_code [MAX_LEN][DIMS];
  logic [7:0] value_code [MAX_LEN][DIMS];

  // Working arrays of ref_job(), kept static because of their size
  longint q [HEADS][DIMS];
  longint k [MAX_LEN][DIMS];
  longint v [MAX_LEN][DIMS];
  longint row_sum [MAX_LEN];
  longint key_sum [8][8][DIMS];
  longint score [HEADS][MAX_LEN];

  // Expected outcome of the last ref_job()
  beat_t ref_result [RESULT_BEATS];
  logic [63:0] ref_score_flags [HEADS];
  logic [63:0] ref_out_flags;
  bit ref_nan_seen;

  function automatic int job_beats(int len);
    return QUERY_BEATS + 4 * len;
  endfunction

  // Store beat `index` of a job into the job arrays
  function automatic void load_beat(int index, beat_t beat);
    int position, word;
    if (index < QUERY_BEATS) begin
      for (int e = 0; e < 32; e++)
        query_code[index / 2][32 * (index % 2) + e] = beat[8 * e +: 8];
    end else begin
      position = (index - QUERY_BEATS) / 4;
      word = (index - QUERY_BEATS) % 4;
      for (int e = 0; e < 32; e++) begin
        if (word < 2)
          key_code[position][32 * word + e] = beat[8 * e +: 8];
        else
          value_code[position][32 * (word - 2) + e] = beat[8 * e +: 8];
      end
    end
  endfunction

  function automatic beat_t make_beat(int index);
    beat_t beat;
    int position, word;
    if (index < QUERY_BEATS) begin
      for (int e = 0; e < 32; e++)
        beat[8 * e +: 8] = query_code[index / 2][32 * (index % 2) + e];
    end else begin
      position = (index - QUERY_BEATS) / 4;
      word = (index - QUERY_BEATS) % 4;
      for (int e = 0; e < 32; e++)
        beat[8 * e +: 8] = (word < 2) ? key_code[position][32 * word + e]
                                       : value_code[position][32 * (word - 2) + e];
    end
    return beat;
  endfunction

  // Reference job
  // Lane n sees position 8*floor(s/8) + ((n - s) mod 8) in key step s, so its
  // running state is updated in that order and the floors land as in the lane.
  function automatic void ref_job(int len, logic [31:0] tol_score, logic [31:0] tol_out,
                                  logic [31:0] inj_ctrl, logic [31:0] inj_pos);
    logic [7:0] corrupted;
    longint o [DIMS];
    longint m, l, c, x, alpha, p, osum, diff, lm, recip, sum_r, sum_ks;
    bit m_empty, tile_valid, inj_armed;
    int groups, position, group, entry, inj_field, inj_beat, inj_bit, inj_position;
    int scale, dim, word_bit, sum_index;
    logic [23:0] ks_field;
    logic [31:0] vs_field;

    inj_armed = inj_ctrl[0];
    inj_field = int'(inj_ctrl[2:1]);
    inj_beat = int'(inj_ctrl[4:3]);
    inj_bit = int'(inj_ctrl[11:5]);
    inj_position = int'(inj_pos[9:0]);
    groups = (len + 127) / 128;

    // Decode and checksum sums
    ref_nan_seen = 0;
    for (int h = 0; h < HEADS; h++)
      for (int d = 0; d < DIMS; d++) begin
        q[h][d] = decode_e4m3(query_code[h][d]);
        if (is_nan(query_code[h][d]))
          ref_nan_seen = 1;
      end
    for (int b = 0; b < 8; b++)
      for (int g = 0; g < 8; g++)
        for (int d = 0; d < DIMS; d++)
          key_sum[b][g][d] = 0;
    for (int pos = 0; pos < len; pos++) begin
      row_sum[pos] = 0;
      for (int d = 0; d < DIMS; d++) begin
        k[pos][d] = decode_e4m3(key_code[pos][d]);
        v[pos][d] = decode_e4m3(value_code[pos][d]);
        if (is_nan(key_code[pos][d]) || is_nan(value_code[pos][d]))
          ref_nan_seen = 1;
        row_sum[pos] += v[pos][d];
        key_sum[pos % 8][pos / 128][d] += k[pos][d];
      end
    end

    // Injection, as the lanes see it
    // A checksum flip reaches the lanes with every read of its entry, valid or
    // not, but only bits 31 to 0 of a link beat exist.
    if (inj_armed && inj_position < 128 * groups) begin
      case (inj_field)
        FIELD_KEY: if (inj_position < len) begin
          dim = 16 * inj_beat + inj_bit / 8;
          corrupted = key_code[inj_position][dim] ^ (8'd1 << (inj_bit % 8));
          k[inj_position][dim] = decode_e4m3(corrupted);
        end
        FIELD_VALUE: if (inj_position < len) begin
          dim = 16 * inj_beat + inj_bit / 8;
          corrupted = value_code[inj_position][dim] ^ (8'd1 << (inj_bit % 8));
          v[inj_position][dim] = decode_e4m3(corrupted);
        end
        FIELD_CHECKSUM: if (inj_bit < 32) begin
          word_bit = 32 * inj_beat + inj_bit;
          if (word_bit < 32) begin
            if (inj_position < len) begin
                vs_field = 32'(row_sum[inj_position]);
              vs_field[word_bit] = ~vs_field[word_bit];
              row_sum[inj_position] = longint'(signed'(vs_field));
            end
          end else begin
            entry = (inj_position / 8) % 16;
            sum_index = 4 * entry + (word_bit - 32) / 24;
            ks_field = 24'(key_sum[inj_position % 8][inj_position / 128][sum_index]);
            ks_field[(word_bit - 32) % 24] = ~ks_field[(word_bit - 32) % 24];
            key_sum[inj_position % 8][inj_position / 128][sum_index] = longint'(signed'(ks_field));
          end
        end
        default: ;
      endcase
    end

    // Raw scores
    for (int h = 0; h < HEADS; h++)
      for (int pos = 0; pos < len; pos++) begin
        score[h][pos] = 0;
        for (int d = 0; d < DIMS; d++)
          score[h][pos] += q[h][d] * k[pos][d];
      end

    // Score check
    ref_out_flags = 0;
    for (int h = 0; h < HEADS; h++) begin
      ref_score_flags[h] = 0;
      for (int b = 0; b < 8; b++)
        for (int g = 0; g < groups; g++) begin
          sum_r = 0;
          tile_valid = 0;
          for (int j = 0; j < 16; j++) begin
            position = 128 * g + 8 * j + b;
            if (position < len) begin
              sum_r += score[h][position];
              tile_valid = 1;
            end
          end
          sum_ks = 0;
          for (int d = 0; d < DIMS; d++)
            sum_ks += q[h][d] * key_sum[b][g][d];
          diff = sum_r - sum_ks;
          if (diff < 0)
            diff = -diff;
          if (tile_valid && diff > longint'(tol_score))
            ref_score_flags[h][8 * b + g] = 1'b1;
        end
    end

    // Running state and output check, lane by lane
    for (int h = 0; h < HEADS; h++) begin
      m_empty = 1;
      m = 0;
      l = 0;
      c = 0;
      for (int d = 0; d < DIMS; d++)
        o[d] = 0;

      for (int step = 0; step < 128 * groups; step++) begin
        position = 8 * (step / 8) + ((h - step) & 7);
        if (position < len) begin
          x = score[h][position];
          if (m_empty) begin
            m = x;
            alpha = 0;
            p = 32768;
            m_empty = 0;
          end else if (x > m) begin
            alpha = exp_neg(x - m);
            p = 32768;
            m = x;
          end else begin
            alpha = 32768;
            p = exp_neg(m - x);
          end
          l = ((l * alpha) >>> 15) + p;
          for (int d = 0; d < DIMS; d++)
            o[d] = ((o[d] * alpha) >>> 15) + ((p * v[position][d]) >>> 8);
          c = ((c * alpha) >>> 15) + ((p * row_sum[position]) >>> 8);
        end

        if (step % 128 == 127) begin
          group = step / 128;
          osum = 0;
          for (int d = 0; d < DIMS; d++)
            osum += o[d];
          diff = osum - c;
          if (diff < 0)
            diff = -diff;
          if (diff > longint'(tol_out))
            ref_out_flags[8 * h + group] = 1'b1;
          c = osum;
        end
      end

      // Normalization
      scale = 0;
      while ((l >> (scale + 16)) != 0)
        scale++;
      lm = l >> scale;
      recip = ((longint'(1) << 31) - 1) / lm;
      for (int beat = 0; beat < RESULT_BEATS; beat++) begin
        ref_result[beat][32 * h +: 16] = to_bf16(o[2 * beat] * recip, scale);
        ref_result[beat][32 * h + 16 +: 16] = to_bf16(o[2 * beat + 1] * recip, scale);
      end
    end
  endfunction

endpackage
