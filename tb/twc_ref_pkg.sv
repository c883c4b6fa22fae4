package twc_ref_pkg;

  import twc_pkg::*;

  typedef logic [NUM_THRESHOLDS-1:0][THRESHOLD_BITS-1:0] thresholds_t;
  typedef logic [NUM_TOT_BINS-1:0][SLOPE_BITS-1:0]       slopes_t;
  typedef logic [NUM_TOT_BINS-1:0][INTERCEPT_BITS-1:0]   intercepts_t;
  typedef logic [HIST_BINS-1:0][HIST_COUNT_BITS-1:0]     histogram_t;

  localparam longint TIME_MIN = -(longint'(1) << (TIME_BITS - 1));
  localparam longint TIME_MAX = (longint'(1) << (TIME_BITS - 1)) - 1;
  localparam longint INTERCEPT_MIN = -(longint'(1) << (INTERCEPT_BITS - 1));
  localparam longint INTERCEPT_MAX = (longint'(1) << (INTERCEPT_BITS - 1)) - 1;

  // The functions stay out of line, because the benches call them from many places and
  // inlining every call made a bench take minutes to compile.

  // BIN WIDTH
  function automatic logic [WIDTH_BITS-1:0] bin_width(input logic [CODE_BITS-1:0] code);
    /* verilator no_inline_task */
    if (code == '0)
      return '1;
    return WIDTH_BITS'(longint'(DIVIDEND) / longint'(code));
  endfunction

  // TOT BIN
  function automatic logic [BIN_BITS-1:0] tot_bin(input logic [TOT_BITS-1:0] tot,
                                                  input logic [WIDTH_BITS-1:0] width,
                                                  input thresholds_t thresholds);
    /* verilator no_inline_task */
    longint tot_ps_whole;
    int bin;
    tot_ps_whole = (longint'(tot) * longint'(width)) >>> 10;
    bin = 0;
    for (int k = 0; k < NUM_THRESHOLDS; k++)
      if (tot_ps_whole >= longint'(thresholds[k]))
        bin++;
    return BIN_BITS'(bin);
  endfunction

  // CORRECTED TIME
  function automatic logic [TIME_BITS-1:0] corrected_time(input logic [TOA_BITS-1:0] toa,
                                                          input logic [TOT_BITS-1:0] tot,
                                                          input logic [WIDTH_BITS-1:0] width,
                                                          input logic [OFFSET_BITS-1:0] offset,
                                                          input logic [SLOPE_BITS-1:0] slope,
                                                          input logic [INTERCEPT_BITS-1:0] intercept,
                                                          output logic saturated);
    /* verilator no_inline_task */
    longint toa_ps;
    longint tot_ps;
    longint walk;
    longint t;
    longint r;
    toa_ps = longint'(toa) * longint'(width);
    tot_ps = longint'(tot) * longint'(width);
    walk = longint'($signed(slope)) * tot_ps + (longint'($signed(intercept)) <<< 18);
    t = (toa_ps <<< 8) - (longint'($signed(offset)) <<< 18) - walk;
    r = (t + (longint'(1) << 17)) >>> 18;
    saturated = (r < TIME_MIN) || (r > TIME_MAX);
    if (r < TIME_MIN)
      r = TIME_MIN;
    if (r > TIME_MAX)
      r = TIME_MAX;
    return TIME_BITS'(r);
  endfunction

  // OUTPUT WORD
  function automatic logic [31:0] pack_word(input logic hit,
                                            input logic [3:0] pixel,
                                            input logic [TIME_BITS-1:0] time_ps,
                                            input logic [TOT_BITS-1:0] tot,
                                            input logic saturated,
                                            input logic code_zero);
    /* verilator no_inline_task */
    logic [31:0] word;
    if (!hit)
      return '0;
    word = {1'b1, pixel, time_ps, tot, saturated, code_zero, 1'b0};
    word[0] = ^word[31:1];
    return word;
  endfunction

  // WHOLE HIT
  // Output word of one hit, from its pixel word and its pixel's coefficients.
  function automatic logic [31:0] hit_word(input logic [29:0] pix_word,
                                           input logic [3:0] pixel,
                                           input logic [OFFSET_BITS-1:0] offset,
                                           input slopes_t slopes,
                                           input intercepts_t intercepts,
                                           input thresholds_t thresholds);
    /* verilator no_inline_task */
    logic [CODE_BITS-1:0] code;
    logic [TOT_BITS-1:0] tot;
    logic [TOA_BITS-1:0] toa;
    logic [WIDTH_BITS-1:0] width;
    logic [BIN_BITS-1:0] bin;
    logic [TIME_BITS-1:0] time_ps;
    logic saturated;
    code = pix_word[PIX_CODE_LSB +: CODE_BITS];
    tot = pix_word[PIX_TOT_LSB +: TOT_BITS];
    toa = pix_word[PIX_TOA_LSB +: TOA_BITS];
    width = bin_width(code);
    bin = tot_bin(tot, width, thresholds);
    time_ps = corrected_time(toa, tot, width, offset, slopes[bin], intercepts[bin], saturated);
    return pack_word(1'b1, pixel, time_ps, tot, saturated, code == '0);
  endfunction

  // TOT bin of one hit, as the calibration tap shows it
  function automatic logic [BIN_BITS-1:0] hit_bin(input logic [29:0] pix_word,
                                                  input thresholds_t thresholds);
    /* verilator no_inline_task */
    logic [TOT_BITS-1:0] tot;
    tot = pix_word[PIX_TOT_LSB +: TOT_BITS];
    return tot_bin(tot, bin_width(pix_word[PIX_CODE_LSB +: CODE_BITS]), thresholds);
  endfunction

  // RESIDUAL HISTOGRAM BIN
  function automatic logic [4:0] residual_bin(input logic [TIME_BITS-1:0] time_ps,
                                              input logic [TIME_BITS-1:0] reference);
    /* verilator no_inline_task */
    int residual;
    int bin;
    residual = int'($signed(time_ps)) - int'($signed(reference));
    bin = (residual >>> 2) + HIST_BINS / 2;
    if (bin < 0)
      bin = 0;
    if (bin > HIST_BINS - 1)
      bin = HIST_BINS - 1;
    return 5'(bin);
  endfunction

  // LOWER MEDIAN
  // Returns 0 with found low for an empty histogram, which leaves its intercept alone.
  function automatic logic [4:0] lower_median(input histogram_t counts, output logic found);
    /* verilator no_inline_task */
    int total;
    int target;
    int running;
    total = 0;
    for (int k = 0; k < HIST_BINS; k++)
      total += int'(counts[k]);
    found = (total > 0);
    target = (total + 1) / 2;
    running = 0;
    for (int k = 0; k < HIST_BINS; k++) begin
      running += int'(counts[k]);
      if (found && running >= target)
        return 5'(k);
    end
    return '0;
  endfunction

  // DAMPED STEP
  // The full step 4 x (m - 16) ps divided by 2 ** step_shift, rounded toward zero
  function automatic int damped_step(input logic [4:0] median, input logic [1:0] step_shift);
    /* verilator no_inline_task */
    int full;
    int magnitude;
    full = 4 * (int'(median) - HIST_BINS / 2);
    magnitude = ((full < 0) ? -full : full) >> step_shift;
    return (full < 0) ? -magnitude : magnitude;
  endfunction

  // INTERCEPT MOVE
  function automatic logic [INTERCEPT_BITS-1:0] move_intercept(input logic [INTERCEPT_BITS-1:0] intercept,
                                                               input logic [4:0] median,
                                                               input logic [1:0] step_shift = 2'd0);
    /* verilator no_inline_task */
    longint moved;
    moved = longint'($signed(intercept)) + longint'(damped_step(median, step_shift));
    if (moved < INTERCEPT_MIN)
      moved = INTERCEPT_MIN;
    if (moved > INTERCEPT_MAX)
      moved = INTERCEPT_MAX;
    return INTERCEPT_BITS'(moved);
  endfunction

  // SATURATION OF A MOVE
  // A sum that ends exactly on -2048 or +2047 has not saturated.
  function automatic bit move_saturates(input logic [INTERCEPT_BITS-1:0] intercept,
                                        input logic [4:0] median,
                                        input logic [1:0] step_shift);
    /* verilator no_inline_task */
    longint moved;
    moved = longint'($signed(intercept)) + longint'(damped_step(median, step_shift));
    return (moved < INTERCEPT_MIN) || (moved > INTERCEPT_MAX);
  endfunction

  // EVEN PARITY
  function automatic logic parity_ok(input logic [31:0] word);
    /* verilator no_inline_task */
    return ^word == 1'b0;
  endfunction

endpackage
