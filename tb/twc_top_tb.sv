module twc_top_tb;

  import twc_pkg::*;
  import twc_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // CONSTANTS
  localparam int    OUTPUT_DELAY      = LATENCY + 1;   // pin cycle to lb_data cycle
  localparam int    READ_RANK         = 14;            // a hit reads its coefficients before leaving rank 13
  localparam int    HISTORY           = 64;
  localparam int    RESET_CYCLES      = 16;
  localparam int    CFG_RESET_CYCLES  = 4;
  localparam int    RESET_QUIET       = 7;             // lb_data is 0 from the eighth cycle of a core reset
  localparam int    STROBE_GUARD      = 8;
  localparam int    ACCESS_LIMIT      = 200;           // cfg_clk cycles
  // The longest update of these runs, of all five TOT bins, ended 182 cycles
  // after its last hit at the pins, so ten crossings leave a margin for
  // read-modify-writes that wait for the port.
  localparam int    UPDATE_QUIET      = 10 * SLOTS_PER_CROSSING;
  localparam int    UPDATE_SETTLE     = 10 * SLOTS_PER_CROSSING;
  localparam int    ERROR_LIMIT       = 30;
  localparam real   WATCHDOG_NS       = 1.0e5;
  localparam int    RELEVANT          = 1 + 2 * NUM_TOT_BINS + NUM_THRESHOLDS;

  localparam logic [15:0] CAL_CONTROL   = 16'h0000;
  localparam logic [15:0] CAL_REFERENCE = 16'h0001;
  localparam logic [15:0] STATUS        = 16'h0002;
  localparam logic [15:0] HIT_COUNT     = 16'h0003;
  localparam logic [15:0] HISTOGRAM     = 16'h0100;
  localparam logic [15:0] TILE_SPACE    = 16'h8000;

  // The ECO's design file defines TWC_STEP_SHIFT. Without it the bench
  // stands for release 1.0, where CAL_CONTROL[9:8] reads 0 and is ignored.
`ifdef TWC_STEP_SHIFT
  localparam bit          STEP_SHIFT_FIELD = 1'b1;
  localparam logic [31:0] CONTROL_BITS     = 32'hffff_03f1;
`else
  localparam bit          STEP_SHIFT_FIELD = 1'b0;
  localparam logic [31:0] CONTROL_BITS     = 32'hffff_00f1;
`endif

  // The second ECO's design file defines TWC_SATURATED_FLAG. Without it
  // STATUS[4] reads 0, as in release 2.0.
`ifdef TWC_SATURATED_FLAG
  localparam bit SATURATED_FIELD = 1'b1;
`else
  localparam bit SATURATED_FIELD = 1'b0;
`endif

  localparam int OFFSET_BASE    = 'h000;
  localparam int SLOPE_BASE     = 'h100;
  localparam int INTERCEPT_BASE = 'h200;
  localparam int THRESHOLD_BASE = 'h300;

  typedef logic [15:0] relevant_t [RELEVANT];

  typedef struct {
    int          tile;
    int          address;
    logic [15:0] old_value;
    longint      first_cycle;
    longint      last_cycle;    // -1 while the access is open
  } change_t;

  // PINS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bx_strobe = 1'b0;
  logic [479:0] pix_data = '0;
  logic [511:0] lb_data;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [67:0]  scan_in = '0;
  logic [67:0]  scan_out;

  twc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .bx_strobe (bx_strobe),
    .pix_data  (pix_data),
    .lb_data   (lb_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  logic checks_enabled = 1'b0;

  twc_top_assertions checks (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .enable    (checks_enabled),
    .pix_data  (pix_data),
    .lb_data   (lb_data),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // CLOCKS
  // cfg_clk runs inverted to clk, so that accesses add no time steps of their
  // own and each crossing of the handshake is half a cycle shorter. It runs
  // free at cfg_period_ns in the port run, with +slow_setup, and in a run that
  // names +cfg_period_ns once its test has programmed the tiles. The port run
  // uses the signed-off period only where the crossing's length matters.
  localparam real CFG_SIGNOFF_NS = 10.0;
  localparam real PORT_CFG_NS    = 2.3;

  real period_ns = 0.891;
  real cfg_period_ns = CFG_SIGNOFF_NS;
  bit  cfg_setup = 1'b1;
  bit  cfg_free = 1'b0;
  bit  cfg_follow = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (cfg_follow)
        cfg_clk = ~clk;
    end
  end

  // The free cfg_clk starts at a clk rising edge. With no whole ratio between
  // the periods, its edges then walk through every phase of clk, exact
  // coincidence included.
  initial begin
    wait (cfg_free && !cfg_setup);
    @(posedge clk);
    cfg_follow = 1'b0;
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $error("cycle %0d: %s", cycle, message);
  endfunction

  // STIMULUS CONTROLS
  bit          core_reset_hold = 1'b1;
  longint      core_reset_start = 0;
  longint      core_reset_end = -1000;
  bit          strobe_auto = 1'b1;
  bit          strobe_hold = 1'b0;
  int          strobe_stretch = 0;       // extra cycles on the next strobe
  int          source_jump = 0;          // slots to skip, applied once
  int          source_slot = 0;          // slot that the bench means for the word now at the pins
  int          crossing_cycles = SLOTS_PER_CROSSING;   // fewer makes every strobe early
  bit          traffic = 1'b0;
  logic [15:0] hit_pixels [NUM_TILES];
  bit          idle_junk = 1'b1;
  int          field_style = 0;          // 0 workload, 1 extremes, 2 quiet codes
  int          extreme_index = 0;

  // calibration stream of one pixel
  bit          stream_on = 1'b0;
  int          stream_tile = 0;
  int          stream_pixel = 0;
  logic [29:0] stream_pattern [$];
  int          stream_index = 0;
  bit          stream_pause = 1'b0;
  longint      stream_pause_until = 0;
  int          stream_sent = 0;
  bit          stale_probe = 1'b0;
  logic [29:0] stale_word = '0;
  longint      stale_cycle = -1;

  // COEFFICIENT MODEL
  logic [15:0] tile_words [NUM_TILES][1024];
  bit          word_known [NUM_TILES][1024];
  change_t     changes [$];

  // loose intercepts of one pixel while updates run back to back
  bit          loose_on = 1'b0;
  int          loose_tile = 0;
  int          loose_pixel = 0;
  intercepts_t loose_candidates [$];

  // SEQUENCER MODEL
  bit          seq_strobe_q = 1'b0;
  int          seq_counter = 0;
  bit          seq_aligned = 1'b0;
  logic [4:0]  seq_slot = SLOT_IDLE;
  bit          status_error = 1'b0;

  // CALIBRATION MODEL
  bit          cal_exact = 1'b0;
  logic [31:0] cal_control = '0;
  logic [14:0] cal_reference = '0;
  int          cal_hits = 0;
  logic [NUM_TOT_BINS-1:0][HIST_BINS-1:0][HIST_COUNT_BITS-1:0] histogram = '0;
  logic [NUM_TOT_BINS-1:0][HIST_BINS-1:0][HIST_COUNT_BITS-1:0] last_counts = '0;   // before the last clear of counts
  int          updates = 0;
  bit          updating = 1'b0;
  longint      update_end = 0;
  longint      last_complete = -1;
  bit          update_seen [4][HIST_BINS] = '{default: '{default: 1'b0}};   // step_shift and median of each move
  bit          limit_seen [2] = '{default: 1'b0};   // a damped move saturated low, high
  bit          saturated = 1'b0;                    // STATUS.saturated
  bit          saturated_known = 1'b1;              // low while a cancelled update leaves it open
  bit          saturated_before = 1'b0;             // the flag before the last update
  bit          bin_saturated [NUM_TOT_BINS] = '{default: 1'b0};   // TOT bins whose sum saturated in the last update

  function automatic bit cal_enable();
    return cal_control[0];
  endfunction

  function automatic int cal_tile();
    return int'(cal_control[31:28]);
  endfunction

  function automatic int cal_pixel();
    return int'(cal_control[7:4]);
  endfunction

  function automatic int cal_count();
    return int'(cal_control[27:16]);
  endfunction

  function automatic logic [1:0] cal_step_shift();
    return cal_control[9:8];
  endfunction

  // CAPTURE HISTORY
  longint      capture_cycle [HISTORY];
  logic [29:0] capture_word [HISTORY][NUM_TILES];
  logic [4:0]  capture_label [HISTORY];
  bit          capture_killed [HISTORY];
  bit          maybe_zero [HISTORY];

  // MEASUREMENT
  bit          output_checks = 1'b0;
  bit          measure = 1'b0;
  longint      measure_from = 0;
  longint      measure_to = 0;
  longint      hits_in = 0;
  longint      hits_out = 0;
  longint      hit_words_checked = 0;
  int          latency_min = 1 << 30;
  int          latency_max = -1;

  // TILE WORDS
  function automatic int word_width(int address);
    int index;
    index = address & 'hff;
    case (address >> 8)
      0: return (index < NUM_PIXELS) ? OFFSET_BITS : 0;
      1: return (index < 8 * NUM_PIXELS && index % 8 < NUM_TOT_BINS) ? SLOPE_BITS : 0;
      2: return (index < 8 * NUM_PIXELS && index % 8 < NUM_TOT_BINS) ? INTERCEPT_BITS : 0;
      default: return (index < NUM_THRESHOLDS) ? THRESHOLD_BITS : 0;
    endcase
  endfunction

  function automatic logic [15:0] width_mask(int bits);
    return 16'((32'd1 << bits) - 1);
  endfunction

  function automatic int offset_address(int pixel);
    return OFFSET_BASE + pixel;
  endfunction

  function automatic int slope_address(int pixel, int bin);
    return SLOPE_BASE + 8 * pixel + bin;
  endfunction

  function automatic int intercept_address(int pixel, int bin);
    return INTERCEPT_BASE + 8 * pixel + bin;
  endfunction

  function automatic int threshold_address(int index);
    return THRESHOLD_BASE + index;
  endfunction

  function automatic logic [15:0] tile_address(int tile, int address);
    return TILE_SPACE + 16'(1024 * tile + address);
  endfunction

  // HIT ARITHMETIC
  function automatic void relevant_addresses(int pixel, output int addresses [RELEVANT]);
    addresses[0] = offset_address(pixel);
    for (int b = 0; b < NUM_TOT_BINS; b++) begin
      addresses[1 + b] = slope_address(pixel, b);
      addresses[1 + NUM_TOT_BINS + b] = intercept_address(pixel, b);
    end
    for (int k = 0; k < NUM_THRESHOLDS; k++)
      addresses[1 + 2 * NUM_TOT_BINS + k] = threshold_address(k);
  endfunction

  function automatic logic [31:0] evaluate(logic [29:0] word, int pixel, relevant_t values);
    slopes_t     slopes;
    intercepts_t intercepts;
    thresholds_t thresholds;
    for (int b = 0; b < NUM_TOT_BINS; b++) begin
      slopes[b] = values[1 + b][SLOPE_BITS-1:0];
      intercepts[b] = values[1 + NUM_TOT_BINS + b][INTERCEPT_BITS-1:0];
    end
    for (int k = 0; k < NUM_THRESHOLDS; k++)
      thresholds[k] = values[1 + 2 * NUM_TOT_BINS + k];
    return hit_word(word, 4'(pixel), values[0][OFFSET_BITS-1:0], slopes, intercepts, thresholds);
  endfunction

  function automatic relevant_t current_values(int tile, int pixel);
    int        addresses [RELEVANT];
    relevant_t values;
    relevant_addresses(pixel, addresses);
    for (int i = 0; i < RELEVANT; i++)
      values[i] = tile_words[tile][addresses[i]];
    return values;
  endfunction

  // Output word of a hit with the coefficients that the model holds now.
  function automatic logic [31:0] model_word(int tile, int pixel, logic [29:0] word);
    return evaluate(word, pixel, current_values(tile, pixel));
  endfunction

  function automatic logic [BIN_BITS-1:0] model_bin(int tile, logic [29:0] word);
    thresholds_t thresholds;
    for (int k = 0; k < NUM_THRESHOLDS; k++)
      thresholds[k] = tile_words[tile][threshold_address(k)];
    return hit_bin(word, thresholds);
  endfunction

  function automatic logic [TIME_BITS-1:0] word_time(logic [31:0] output_word);
    return output_word[26:12];
  endfunction

  // A hit reads each word once between ranks 1 and 13, so a write in flight
  // gives it the old or the new value of that word, never a mix.
  function automatic bit hit_output_ok(int tile, int pixel, logic [29:0] word, longint capture,
                                       logic [31:0] actual, output logic [31:0] expected);
    int          addresses [RELEVANT];
    relevant_t   values;
    relevant_t   variant;
    bit          settled [RELEVANT];
    bit          known;
    int          ambiguous [$];
    logic [15:0] alternative [$];
    logic [31:0] mask;
    int          candidates;

    relevant_addresses(pixel, addresses);
    known = 1'b1;
    for (int i = 0; i < RELEVANT; i++) begin
      values[i] = tile_words[tile][addresses[i]];
      known &= word_known[tile][addresses[i]];
      settled[i] = 1'b0;
    end

    // roll back writes that the hit cannot have seen
    for (int c = changes.size() - 1; c >= 0; c--) begin
      if (changes[c].tile != tile)
        continue;
      for (int i = 0; i < RELEVANT; i++) begin
        if (settled[i] || changes[c].address != addresses[i])
          continue;
        if (changes[c].first_cycle > capture + READ_RANK) begin
          values[i] = changes[c].old_value;
        end else if (changes[c].last_cycle < 0 || changes[c].last_cycle > capture) begin
          if (ambiguous.size() < 3) begin
            ambiguous.push_back(i);
            alternative.push_back(changes[c].old_value);
          end
          settled[i] = 1'b1;
        end else begin
          settled[i] = 1'b1;
        end
      end
    end

    // fields that do not depend on coefficients when some word was never written
    mask = known ? 32'hffff_ffff : 32'hf800_0ffa;
    candidates = (loose_on && tile == loose_tile && pixel == loose_pixel) ? loose_candidates.size() : 0;

    for (int v = 0; v < (1 << ambiguous.size()); v++) begin
      variant = values;
      for (int a = 0; a < ambiguous.size(); a++)
        if (v[a])
          variant[ambiguous[a]] = alternative[a];
      if (candidates == 0) begin
        expected = evaluate(word, pixel, variant);
        if ((expected & mask) == (actual & mask))
          return 1'b1;
      end else begin
        for (int j = 0; j < candidates; j++) begin
          for (int b = 0; b < NUM_TOT_BINS; b++)
            variant[1 + NUM_TOT_BINS + b] = 16'(loose_candidates[j][b]);
          expected = evaluate(word, pixel, variant);
          if ((expected & mask) == (actual & mask))
            return 1'b1;
        end
      end
    end
    expected = evaluate(word, pixel, values);
    return 1'b0;
  endfunction

  // OUTPUT CHECK
  function automatic void check_outputs();
    longint      capture;
    int          index;
    int          label;
    logic [31:0] actual;
    logic [31:0] expected;
    logic [29:0] word;
    bit          hit;

    capture = cycle - OUTPUT_DELAY;
    index = int'(capture % HISTORY);
    if (capture < 0 || capture_cycle[index] != capture)
      return;
    label = int'(capture_label[index]);
    for (int t = 0; t < NUM_TILES; t++) begin
      actual = lb_data[32*t +: 32];
      word = capture_word[index][t];
      hit = word[PIX_HIT_BIT] && label < NUM_PIXEL_SLOTS && !capture_killed[index];
      if (maybe_zero[cycle % HISTORY] && actual == '0)
        continue;
      if (!hit) begin
        if (actual != '0)
          fail($sformatf("tile %0d: lb_data %h where no hit is due (pixel word %h of cycle %0d, slot %0d)",
                         t, actual, word, capture, label));
        continue;
      end
      hit_words_checked++;
      if (!hit_output_ok(t, label, word, capture, actual, expected))
        fail($sformatf("tile %0d pixel %0d: lb_data %h, expected %h (pixel word %h of cycle %0d)",
                       t, label, actual, expected, word, capture));
      if (measure && capture >= measure_from && capture < measure_to)
        hits_in++;
    end
  endfunction

  // The latency is counted from the edge that loads the hit into the input
  // register to the edge that loads its output word, found by its pixel index.
  function automatic void measure_latency();
    logic [31:0] actual;
    longint      capture;
    int          index;
    bit          found;
    for (int t = 0; t < NUM_TILES; t++) begin
      actual = lb_data[32*t +: 32];
      if (!actual[31])
        continue;
      found = 1'b0;
      for (int age = OUTPUT_DELAY - 13; age <= OUTPUT_DELAY + 13 && !found; age++) begin
        capture = cycle - age;
        index = int'(capture % HISTORY);
        if (capture < 0 || capture_cycle[index] != capture || capture_killed[index])
          continue;
        if (capture_word[index][t][PIX_HIT_BIT] && capture_label[index] == {1'b0, actual[30:27]}) begin
          found = 1'b1;
          if (age - 1 < latency_min)
            latency_min = age - 1;
          if (age - 1 > latency_max)
            latency_max = age - 1;
          if (capture >= measure_from && capture < measure_to)
            hits_out++;
        end
      end
      if (!found)
        fail($sformatf("tile %0d: hit word %h on lb_data matches no pixel word", t, actual));
    end
  endfunction

  // PIXEL WORDS
  function automatic logic [29:0] pixel_word(bit hit, int code, int tot, int toa);
    return {hit, CODE_BITS'(code), TOT_BITS'(tot), TOA_BITS'(toa)};
  endfunction

  // Codes up to 31 set the reciprocal's first quotient bits, which uniform
  // codes reach too seldom for every tile to see them in a short run.
  function automatic logic [29:0] random_fields(bit hit);
    int code;
    int pick;
    pick = int'($urandom_range(0, 15));
    if (pick == 0)
      code = 0;
    else if (pick == 1)
      code = int'($urandom_range(1, 31));
    else if (pick < 8)
      code = int'($urandom_range(200, 1023));
    else
      code = int'($urandom_range(1, 1023));
    return pixel_word(hit, code, int'($urandom_range(0, 511)), int'($urandom_range(0, 1023)));
  endfunction

  function automatic logic [29:0] extreme_fields();
    int codes [8] = '{0, 1, 2, 3, 1023, 1022, 512, 100};
    int tots [4] = '{0, 511, 1, 256};
    int toas [4] = '{0, 1023, 1, 512};
    int n;
    n = extreme_index++;
    if (n % 5 == 4)
      return random_fields(1'b1);
    return pixel_word(1'b1, codes[n % 8], tots[(n / 8) % 4], toas[(n / 32) % 4]);
  endfunction

  function automatic logic [29:0] make_word(int tile, int slot);
    if (slot >= NUM_PIXEL_SLOTS)
      return idle_junk ? 30'($urandom()) : '0;
    if (stream_on && tile == stream_tile && slot == stream_pixel) begin
      if (cycle == stale_cycle)
        return stale_word;
      if (stream_pause || cycle < stream_pause_until || stream_pattern.size() == 0)
        return random_fields(1'b0);
      stream_sent++;
      return stream_pattern[stream_index++ % stream_pattern.size()];
    end
    if (!traffic || !hit_pixels[tile][slot])
      return random_fields(1'b0);
    if (field_style == 1)
      return extreme_fields();
    return random_fields(1'b1);
  endfunction

  // CALIBRATION MODEL STEPS
  function automatic void cal_clear();
    if (histogram != '0)
      last_counts = histogram;
    histogram = '0;
    cal_hits = 0;
    updating = 1'b0;
  endfunction

  function automatic void cal_update(longint capture);
    histogram_t  counts;
    logic [4:0]  median;
    logic        found;
    int          address;
    int          sum;
    logic [15:0] moved;
    saturated_before = saturated;
    for (int b = 0; b < NUM_TOT_BINS; b++) begin
      counts = histogram[b];
      median = lower_median(counts, found);
      bin_saturated[b] = 1'b0;
      if (!found)
        continue;
      address = intercept_address(cal_pixel(), b);
      moved = 16'(move_intercept(tile_words[cal_tile()][address][INTERCEPT_BITS-1:0], median, cal_step_shift()));
      sum = int'($signed(tile_words[cal_tile()][address][INTERCEPT_BITS-1:0]))
            + damped_step(median, cal_step_shift());
      update_seen[cal_step_shift()][median] = 1'b1;
      if (cal_step_shift() != 0 && sum < INTERCEPT_MIN)
        limit_seen[0] = 1'b1;
      if (cal_step_shift() != 0 && sum > INTERCEPT_MAX)
        limit_seen[1] = 1'b1;
      bin_saturated[b] = SATURATED_FIELD
                         && move_saturates(tile_words[cal_tile()][address][INTERCEPT_BITS-1:0], median, cal_step_shift());
      saturated |= bin_saturated[b];
      changes.push_back('{tile: cal_tile(), address: address, old_value: tile_words[cal_tile()][address],
                          first_cycle: capture, last_cycle: capture + UPDATE_QUIET});
      tile_words[cal_tile()][address] = moved;
    end
    updates = (updates + 1) % 65536;
    cal_clear();
    updating = 1'b1;
    update_end = capture + UPDATE_QUIET;
    last_complete = capture;
    stream_pause_until = capture + UPDATE_QUIET;
    if (stale_probe)
      stale_cycle = capture + SLOTS_PER_CROSSING;
  endfunction

  function automatic void cal_capture(longint capture, logic [29:0] word, int label);
    logic [31:0] output_word;
    logic [4:0]  residual;
    int          bin;
    if (!cal_exact || label >= NUM_PIXEL_SLOTS || !word[PIX_HIT_BIT])
      return;
    if (label != cal_pixel() || !cal_enable())
      return;
    if (updating) begin
      if (capture < update_end)
        return;
      updating = 1'b0;
    end
    output_word = model_word(cal_tile(), label, word);
    residual = residual_bin(word_time(output_word), cal_reference);
    bin = int'(model_bin(cal_tile(), word));
    histogram[bin][residual] = histogram[bin][residual] + 1'b1;
    cal_hits++;
    if (cal_count() != 0 && cal_hits == cal_count())
      cal_update(capture);
  endfunction

  // Slot of the word at the pins in the cycle when the strobe is due
  function automatic int strobe_slot();
    return (crossing_cycles - BX_LEAD % crossing_cycles) % crossing_cycles;
  endfunction

  // PER-CYCLE DRIVER AND MODEL
  always @(negedge clk) begin
    int          index;
    logic [29:0] word;
    bit          strobe;
    bit          falling;

    // OUTPUTS OF THIS CYCLE
    if (output_checks)
      check_outputs();
    if (output_checks && measure)
      measure_latency();
    maybe_zero[cycle % HISTORY] = 1'b0;

    // PINS OF THIS CYCLE
    falling = rst_n && core_reset_hold;
    if (falling)
      core_reset_start = cycle;
    if (!rst_n && !core_reset_hold)
      core_reset_end = cycle;
    rst_n = !core_reset_hold;

    source_slot = (source_slot + 1 + source_jump) % crossing_cycles;
    source_jump = 0;
    strobe = 1'b0;
    if (strobe_auto && !strobe_hold && source_slot == strobe_slot())
      strobe = 1'b1;
    if (bx_strobe && strobe_stretch > 0) begin
      strobe = 1'b1;
      strobe_stretch--;
    end
    if (!rst_n || cycle < core_reset_end + STROBE_GUARD)
      strobe = 1'b0;
    bx_strobe = strobe;

    for (int t = 0; t < NUM_TILES; t++)
      pix_data[30*t +: 30] = make_word(t, source_slot);

    // CAPTURE AT THE EDGE THAT ENDS THIS CYCLE
    index = int'(cycle % HISTORY);
    capture_cycle[index] = cycle;
    capture_label[index] = seq_slot;
    capture_killed[index] = 1'b0;
    for (int t = 0; t < NUM_TILES; t++)
      capture_word[index][t] = pix_data[30*t +: 30];
    if (seq_slot < NUM_PIXEL_SLOTS)
      cal_capture(cycle, pix_data[30*cal_tile() +: 30], int'(seq_slot));

    // A core reset clears the hit flags of every word in the pipeline.
    if (falling) begin
      for (int age = 0; age < HISTORY; age++)
        if (cycle - age >= 0 && cycle - age + OUTPUT_DELAY >= cycle + RESET_QUIET)
          capture_killed[int'((cycle - age) % HISTORY)] = 1'b1;
      for (int age = 1; age < RESET_QUIET; age++)
        maybe_zero[int'((cycle + age) % HISTORY)] = 1'b1;
    end

    // SEQUENCER MODEL TO THE NEXT CYCLE
    if (!rst_n) begin
      seq_strobe_q = 1'b0;
      seq_counter = 0;
      seq_aligned = 1'b0;
      seq_slot = SLOT_IDLE;
      status_error = 1'b0;
      saturated = 1'b0;
      saturated_known = 1'b1;
      cal_control = '0;
      cal_reference = '0;
      updates = 0;
      cal_clear();
    end else begin
      seq_slot = seq_aligned ? 5'(seq_counter) : SLOT_IDLE;
      if (seq_strobe_q) begin
        if (seq_aligned && seq_counter != SLOTS_PER_CROSSING - 1)
          status_error = 1'b1;
        seq_counter = 0;
        seq_aligned = 1'b1;
      end else if (seq_aligned) begin
        seq_counter = (seq_counter + 1) % SLOTS_PER_CROSSING;
      end
      seq_strobe_q = bx_strobe;
    end

    // drop writes that every hit still in flight has seen
    while (changes.size() > 0 && changes[0].last_cycle >= 0 && changes[0].last_cycle < cycle - 2 * HISTORY)
      void'(changes.pop_front());
  end

  // PORT PROBES
  // These checks look inside the design, which the runs on netlists cannot
  // do, so only the project's own RTL runs define TWC_PORT_PROBES.
`ifdef TWC_PORT_PROBES
  // ACCESS TIME
  // Outside resets, reg_ack rises at most four cfg_clk cycles and thirty clk
  // cycles after the edge that accepts the request. An access accepted within
  // that span after either reset is not timed, because the core may still be
  // finishing the access that a register-port reset cut off.
  localparam int ACK_LIMIT_CFG_CYCLES = 4;
  localparam int ACK_LIMIT_CLK_CYCLES = 30;

  realtime     accept_time = 0;
  realtime     reset_time = 0;        // last edge with a reset low at the pins or inside the block
  realtime     longest_access = 0;
  realtime     longest_limit = 0;
  realtime     least_margin = 1.0e9;
  logic [15:0] accept_address = '0;
  logic [15:0] longest_address = '0;
  bit          access_open = 1'b0;
  bit          access_late = 1'b0;
  int          accesses_timed = 0;

  function automatic realtime ack_limit();
    return ACK_LIMIT_CFG_CYCLES * (cfg_follow ? period_ns : cfg_period_ns) + ACK_LIMIT_CLK_CYCLES * period_ns;
  endfunction

  function automatic bit access_timed();
    return reset_time < accept_time - ack_limit();
  endfunction

  always @(posedge clk or posedge cfg_clk)
    if (!rst_n || !cfg_rst_n || !dut.top_rst_n || !dut.cfg_rst_n_sync)
      reset_time = $realtime;

  always @(posedge dut.u_reg_frontend.request_level) begin
    accept_time = $realtime;
    accept_address = reg_addr;
    access_open = 1'b1;
    access_late = 1'b0;
  end

  always @(posedge cfg_clk)
    if (access_open && !access_late && access_timed() && $realtime - accept_time > ack_limit() + 0.001) begin
      access_late = 1'b1;
      fail($sformatf("no reg_ack for the access to %h %0.3f ns after it was accepted", accept_address,
                     ack_limit()));
    end

  always @(posedge reg_ack) begin
    realtime length;
    if (access_open && access_timed()) begin
      length = $realtime - accept_time;
      accesses_timed++;
      if (length > longest_access) begin
        longest_access = length;
        longest_limit = ack_limit();
        longest_address = accept_address;
      end
      if (ack_limit() - length < least_margin)
        least_margin = ack_limit() - length;
      if (length > ack_limit() + 0.001 && !access_late)
        fail($sformatf("reg_ack for the access to %h %0.3f ns after it was accepted, limit %0.3f ns",
                       accept_address, length, ack_limit()));
    end
    access_open = 1'b0;
  end

  // READ DATA CROSSING
  // The core's read data must be stable for one clk period before the
  // cfg_clk edge that loads it into reg_rdata, the edge that raises reg_ack.
  realtime read_data_changes [$];
  realtime ack_edge = 0;

  always @(dut.u_reg_core.read_data) begin
    read_data_changes.push_back($realtime);
    if (read_data_changes.size() > 4)
      void'(read_data_changes.pop_front());
  end

  always @(posedge reg_ack)
    ack_edge = $realtime;

  always @(negedge cfg_clk)
    if (checks_enabled && reg_ack)
      foreach (read_data_changes[i])
        if (read_data_changes[i] <= ack_edge && read_data_changes[i] > ack_edge - period_ns)
          fail($sformatf("core read data changed %0.3f ns before the cfg_clk edge that loads reg_rdata %h",
                         ack_edge - read_data_changes[i], reg_rdata));

  // UNREQUESTED ACCESS
  // Once both resets have been low together, the core starts no access until
  // the master raises reg_req. A core that leaves reset before the front end
  // has been reset must not act on the front end's words.
  localparam logic [2:0] CORE_IDLE        = 3'd0;   // first state of the core's access sequence
  localparam int         CORE_RESET_DEPTH = 4;      // synchroniser and reset tree

  bit         requested = 1'b0;
  bit         core_reset_seen = 1'b0;
  logic [2:0] core_state_before = CORE_IDLE;

  always @(posedge cfg_clk)
    if (reg_req && cfg_rst_n)
      requested = 1'b1;

  always @(negedge clk) begin
    if (!rst_n && !cfg_rst_n && !reg_req)
      requested = 1'b0;
    if (!rst_n && cycle >= core_reset_start + CORE_RESET_DEPTH)
      core_reset_seen = 1'b1;
    if (core_reset_seen && dut.top_rst_n && !requested
        && ((dut.u_reg_core.state != CORE_IDLE && core_state_before == CORE_IDLE) || dut.u_reg_core.port_issue))
      fail($sformatf("core left idle for an access to %h with no request since the resets",
                     dut.u_reg_core.access_addr));
    core_state_before = dut.u_reg_core.state;
  end
`endif

  // REGISTER PORT MASTER
  longint access_first = 0;
  longint access_last = 0;
  bit     port_hold = 1'b0;         // reg_req stays high into the next access
  bit     port_continuing = 1'b0;   // reg_req is still high from the last access

  task automatic port_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] rdata, output bit acked);
    int waited;
    if (!port_continuing)
      @(negedge cfg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= write ? data : $urandom();
    access_first = cycle;
    acked = 1'b0;
    waited = 0;
    while (!acked && waited < ACCESS_LIMIT) begin
      @(negedge cfg_clk);
      waited++;
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
      end
    end
    access_last = cycle;
    if (!acked) begin
      rdata = '0;
      fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", address));
    end else if (write && rdata != '0) begin
      fail($sformatf("reg_rdata %h with the acknowledge of a write to %h", rdata, address));
    end
    @(negedge cfg_clk);
    port_continuing = port_hold;
    if (!port_hold)
      reg_req <= 1'b0;
  endtask

  // Call in the cycle after the last held access, or the port repeats it.
  task automatic port_release();
    port_hold = 1'b0;
    if (port_continuing)
      reg_req <= 1'b0;
    port_continuing = 1'b0;
  endtask

  // One process owns the port and the model of its registers, so that code
  // is built once and every call site only hands over its request.
  localparam int PORT_READ = 0;
  localparam int PORT_WRITE = 1;
  localparam int PORT_EXPECT_MODEL = 2;
  localparam int PORT_EXPECT_VALUE = 3;

  bit          port_busy = 1'b0;
  int          port_kind = PORT_READ;
  logic [15:0] port_address = '0;
  logic [31:0] port_data = '0;
  logic [31:0] port_mask = '0;
  logic [31:0] port_rdata = '0;
  bit          port_acked = 1'b0;

  initial
    forever begin
      int          open_tile;
      int          open_word;
      logic [31:0] expected;
      wait (port_busy);
      open_tile = -1;
      open_word = 0;
      expected = port_data;
      if (port_kind == PORT_WRITE)
        model_write(port_address, port_data, open_tile, open_word);
      if (port_kind == PORT_EXPECT_MODEL)
        expected = model_register(port_address);
      port_access(port_kind == PORT_WRITE, port_address, port_data, port_rdata, port_acked);
      if (open_tile >= 0)
        close_change(open_tile, open_word);
      if (port_kind >= PORT_EXPECT_MODEL && (port_rdata & port_mask) != (expected & port_mask))
        fail($sformatf("register %h reads %h, expected %h (mask %h)", port_address, port_rdata, expected,
                       port_mask));
      port_busy = 1'b0;
    end

  task automatic port_request(int kind, logic [15:0] address, logic [31:0] data, logic [31:0] mask);
    port_kind = kind;
    port_address = address;
    port_data = data;
    port_mask = mask;
    port_busy = 1'b1;
    wait (!port_busy);
  endtask

  // Writes change the model when the request is raised, and a write in flight
  // stays open in the change list until its acknowledge.
  function automatic void model_write(logic [15:0] address, logic [31:0] data, output int open_tile,
                                      output int open_word);
    int tile;
    int word;
    int width;
    open_tile = -1;
    open_word = 0;
    if (address[15:14] == 2'b10) begin
      tile = int'(address[13:10]);
      word = int'(address[9:0]);
      width = word_width(word);
      if (width > 0) begin
        changes.push_back('{tile: tile, address: word, old_value: tile_words[tile][word],
                            first_cycle: cycle, last_cycle: -1});
        open_tile = tile;
        open_word = word;
        tile_words[tile][word] = data[15:0] & width_mask(width);
        word_known[tile][word] = 1'b1;
        if (tile == cal_tile() && (word >> 8 == 3 || (word >> 8 == 0 && word == cal_pixel())
                                   || (word >> 8 != 0 && (word & 'hff) / 8 == cal_pixel())))
          cal_clear();
      end
    end else if (address == CAL_CONTROL) begin
      cal_control = data & CONTROL_BITS;
      cal_clear();
    end else if (address == CAL_REFERENCE) begin
      cal_reference = data[14:0];
      cal_clear();
    end else if (address == STATUS) begin
      if (data[1])
        status_error = 1'b0;
      if (data[4]) begin
        saturated = 1'b0;
        saturated_known = 1'b1;
      end
    end
  endfunction

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    port_request(PORT_WRITE, address, data, '0);
  endtask

  function automatic void close_change(int tile, int word);
    for (int c = changes.size() - 1; c >= 0; c--)
      if (changes[c].tile == tile && changes[c].address == word && changes[c].last_cycle < 0) begin
        changes[c].last_cycle = cycle;
        return;
      end
  endfunction

  task automatic write_tile(int tile, int address, logic [15:0] value);
    write_register(tile_address(tile, address), {16'($urandom()), value});
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] rdata);
    port_request(PORT_READ, address, '0, '0);
    rdata = port_rdata;
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hffff_ffff);
    port_request(PORT_EXPECT_VALUE, address, expected, mask);
  endtask

  function automatic logic [31:0] model_register(logic [15:0] address);
    int bin;
    if (address[15:14] == 2'b10)
      return {16'd0, tile_words[address[13:10]][address[9:0]]};
    if (address == CAL_CONTROL)
      return cal_control;
    if (address == CAL_REFERENCE)
      return {17'd0, cal_reference};
    if (address == STATUS)
      return {16'(updates), 11'd0, saturated, 1'b0, cal_enable(), status_error, seq_aligned};
    if (address == HIT_COUNT)
      return 32'(cal_hits);
    if (address >= HISTOGRAM && address < HISTOGRAM + 16'(HIST_BINS * NUM_TOT_BINS)) begin
      bin = int'(address - HISTOGRAM);
      return {20'd0, histogram[bin / HIST_BINS][bin % HIST_BINS]};
    end
    return '0;
  endfunction

  task automatic expect_model(input logic [15:0] address, input logic [31:0] mask = 32'hffff_ffff);
    port_request(PORT_EXPECT_MODEL, address, '0, mask);
  endtask

  task automatic expect_tile(int tile, int address);
    expect_model(tile_address(tile, address));
  endtask

  // STATUS read with the bits that are settled at the time of the read
  task automatic expect_status();
    logic [31:0] mask;
    mask = 32'hffff_ffff;
    if (last_complete >= 0 && cycle < last_complete + UPDATE_SETTLE)
      mask = 32'h0000_0003;
    if (!saturated_known)
      mask[4] = 1'b0;
    expect_model(STATUS, mask);
  endtask

  // A cancelled update moves its TOT bins in order up to some point, and the
  // flag takes only the bins that moved. A bin that was already on the limit
  // reads the same whether it moved or not, so its saturated sum leaves the
  // flag open until the next clear.
  function automatic void cancelled_bin(bit sum_saturated, logic [15:0] saved, logic [15:0] moved_value,
                                        logic [15:0] rdata);
    if (!sum_saturated)
      return;
    if (rdata != saved)
      saturated = 1'b1;
    else if (saved == moved_value && !saturated)
      saturated_known = 1'b0;
  endfunction

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_crossings(int count);
    wait_cycles(count * SLOTS_PER_CROSSING);
  endtask

  task automatic wait_slot(int slot);
    do @(posedge clk); while (source_slot != slot);
  endtask

  // RESETS
  task automatic core_reset(int length = RESET_CYCLES);
    @(posedge clk);
    core_reset_hold = 1'b1;
    wait_cycles(length);
    core_reset_hold = 1'b0;
    @(posedge clk);
  endtask

  task automatic cfg_reset(int length = CFG_RESET_CYCLES);
    @(negedge cfg_clk);
    cfg_rst_n <= 1'b0;
    reg_req <= 1'b0;
    repeat (length) @(negedge cfg_clk);
    cfg_rst_n <= 1'b1;
  endtask

  // With +minimum_resets both resets start together at power-up, each lasts
  // from its minimum length to a few cycles more, and cfg_clk runs at its
  // signed-off period. The core can then leave reset before the front end has
  // been reset.
  localparam int START_RESET_LONGEST     = 27;
  localparam int START_CFG_RESET_LONGEST = 6;

  bit minimum_resets = 1'b0;

  task automatic start_up();
    for (int t = 0; t < NUM_TILES; t++) begin
      hit_pixels[t] = '0;
      for (int a = 0; a < 1024; a++) begin
        tile_words[t][a] = '0;
        word_known[t][a] = (word_width(a) == 0);
      end
    end
    for (int i = 0; i < HISTORY; i++) begin
      capture_cycle[i] = -1;
      maybe_zero[i] = 1'b0;
    end
    cal_clear();
    core_reset_hold = 1'b1;
    cfg_rst_n = 1'b0;
    if (minimum_resets) begin
      fork
        begin
          wait_cycles(int'($urandom_range(RESET_CYCLES, START_RESET_LONGEST)));
          core_reset_hold = 1'b0;
        end
        begin
          repeat ($urandom_range(CFG_RESET_CYCLES, START_CFG_RESET_LONGEST)) @(negedge cfg_clk);
          cfg_rst_n <= 1'b1;
        end
      join
      wait (rst_n);
    end else begin
      wait_cycles(RESET_CYCLES + 4);
      repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
      cfg_rst_n <= 1'b1;
      core_reset_hold = 1'b0;
    end
    wait_cycles(2);
    output_checks = 1'b1;
    checks_enabled = 1'b1;
  endtask

  // PROGRAMMING
  // Style 0 is random, 1 takes the extreme values and 2 keeps the walk small.
  function automatic logic [15:0] program_value(int address, int style);
    int pixel;
    int bin;
    pixel = (address & 'hff) / ((address >> 8 == 0) ? 1 : 8);
    bin = address % 8;
    case (address >> 8)
      0: return (style == 1) ? ((pixel % 2 == 1) ? 16'h0fff : 16'h1000) : 16'($urandom());
      1: return (style == 1) ? ((pixel % 4 < 2) ? 16'h00ff : 16'h0100)
              : (style == 2) ? 16'($urandom_range(0, 64)) - 16'd32 : 16'($urandom());
      default: return (style == 1) ? ((pixel % 3 == 0) ? 16'h07ff : (pixel % 3 == 1) ? 16'h0800 : 16'($urandom()))
                    : (style == 2) ? 16'($urandom_range(0, 400)) - 16'd200 : 16'($urandom());
    endcase
  endfunction

  // Word k of a pixel, in the order that the tile writes them. Odd tiles take
  // their pixels from 15 down, each pixel starts at another bin and half of
  // them write intercepts first, so that a decode that also loads a
  // neighbouring word leaves it wrong in most tiles.
  function automatic int pixel_word_address(int tile, int pixel, int k);
    int bin;
    bit slopes_first;
    if (k == 0)
      return offset_address(pixel);
    bin = (k - 1 + pixel + tile) % NUM_TOT_BINS;
    slopes_first = (pixel + tile) % 2 == 0;
    if ((k <= NUM_TOT_BINS) == slopes_first)
      return slope_address(pixel, bin);
    return intercept_address(pixel, bin);
  endfunction

  task automatic program_pixel(int tile, int pixel, int style);
    int address;
    for (int k = 0; k < 1 + 2 * NUM_TOT_BINS; k++) begin
      address = pixel_word_address(tile, pixel, k);
      write_tile(tile, address, program_value(address, style));
    end
  endtask

  // Thresholds not given are set to the top of the range, so they are never reached.
  task automatic program_thresholds(int tile, logic [15:0] first, logic [15:0] second, logic [15:0] third,
                                    logic [15:0] fourth = 16'hffff);
    for (int k = 0; k < NUM_THRESHOLDS; k++)
      write_tile(tile, threshold_address(k), (k == 0) ? first : (k == 1) ? second : (k == 2) ? third
                                           : (k == 3) ? fourth : 16'hffff);
  endtask

  task automatic program_tile(int tile, int style, logic [15:0] pixels = 16'hffff);
    int spread;
    spread = int'($urandom_range(0, 3));
    // The thresholds split the TOT times of random codes so that every bin is hit.
    program_thresholds(tile, 16'(300 + 100 * spread), 16'(800 + 150 * spread), 16'(1500 + 200 * spread),
                       16'(2600 + 300 * spread));
    for (int i = 0; i < NUM_PIXELS; i++)
      if (pixels[(tile % 2 == 0) ? i : NUM_PIXELS - 1 - i])
        program_pixel(tile, (tile % 2 == 0) ? i : NUM_PIXELS - 1 - i, style);
  endtask

  // TESTS
  // WORKLOAD
  int measure_crossings = 0;
  bit measure_request = 1'b0;

  always @(negedge clk)
    if (measure_request && source_slot == 0 && seq_aligned) begin
      measure_request = 1'b0;
      measure_from = cycle;
      measure_to = cycle + measure_crossings * SLOTS_PER_CROSSING;
    end

  // Outer offsets, every threshold, and every bin of both word kinds for
  // pixels t and 15 - t, whose indices differ in every bit. Over the sixteen
  // tiles the reads also put every pixel and bin on the bus after
  // programming, which a decode that loads a word on its address alone then
  // shows in the hits.
  task automatic check_table_sample(int tile);
    int pixels [2] = '{tile, NUM_PIXELS - 1 - tile};
    expect_tile(tile, offset_address(0));
    expect_tile(tile, offset_address(NUM_PIXELS - 1));
    foreach (pixels[i])
      for (int b = 0; b < NUM_TOT_BINS; b++) begin
        expect_tile(tile, slope_address(pixels[i], b));
        expect_tile(tile, intercept_address(pixels[i], b));
      end
    for (int k = 0; k < NUM_THRESHOLDS; k++)
      expect_tile(tile, threshold_address(k));
  endtask

  // A hit of code 1000 or lower whose TOT falls in the given bin of the tile
  function automatic logic [29:0] word_in_bin(int tile, int bin);
    logic [29:0] word;
    for (int code = 1000; code > 0; code -= 300)
      for (int tot = 0; tot < 512; tot += 3) begin
        word = pixel_word(1'b1, code, tot, 500);
        if (int'(model_bin(tile, word)) == bin)
          return word;
      end
    fail($sformatf("no TOT code reaches bin %0d of tile %0d", bin, tile));
    return word;
  endfunction

  // Each tile's tap takes two hits of one pixel, in TOT bins 3 and 4, so that
  // every bit of the tap's bin is seen at 0 and at 1. The tile's table sample
  // is read while those hits pass, so that the port is not idle in the
  // crossings around them.
  task automatic check_taps();
    stream_pause = 1'b1;
    stream_on = 1'b1;
    cal_exact = 1'b1;
    for (int t = 0; t < NUM_TILES; t++) begin
      stream_tile = t;
      stream_pixel = (7 * t + 3) % NUM_PIXELS;
      stream_pattern = '{word_in_bin(t, 3), word_in_bin(t, 4)};
      stream_index = 0;
      write_register(CAL_CONTROL, control_word(t, 0, stream_pixel, 1'b1));
      fork
        send_hits(2);
        check_table_sample(t);
      join
      expect_model(HIT_COUNT);
      for (int b = 0; b < NUM_TOT_BINS; b++)
        for (int k = 0; k < HIST_BINS; k++)
          if (histogram[b][k] != '0)
            expect_model(HISTOGRAM + 16'(HIST_BINS * b + k));
    end
    write_register(CAL_CONTROL, '0);
    stream_on = 1'b0;
    cal_exact = 1'b0;
  endtask

  task automatic test_workload();
    for (int t = 0; t < NUM_TILES; t++)
      program_tile(t, 0);
    check_taps();
    cfg_setup = 1'b0;
    for (int t = 0; t < NUM_TILES; t++)
      hit_pixels[t] = 16'hffff;
    traffic = 1'b1;
    wait_crossings(2);

    // Activity for power is taken from here on, with both clocks at their
    // signed-off periods.
    $display("FIGURE traffic_from_ns %0d", int'($realtime));
    expect_status();

    // Hits in TOT bin 4 mostly come from low codes and saturate, which hides
    // that bin's words. Forty-eight crossings give every pixel a few that do not.
    measure = 1'b1;
    measure_crossings = 48;
    measure_request = 1'b1;
    wait (!measure_request);
    wait (cycle > measure_to + OUTPUT_DELAY + 16);

    $display("FIGURE hits_per_crossing %0d", hits_out / measure_crossings);
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    if (hits_in != hits_out || hits_in != longint'(measure_crossings) * NUM_TILES * NUM_PIXELS)
      fail($sformatf("%0d hits at the pins and %0d on lb_data over %0d crossings", hits_in, hits_out,
                     measure_crossings));
    if (latency_min != LATENCY || latency_max != LATENCY)
      fail($sformatf("latency %0d to %0d cycles", latency_min, latency_max));
    expect_status();
  endtask

  // EXTREMES
  int saturated_high = 0;
  int saturated_low = 0;
  int code_zero_hits = 0;

  always @(negedge clk)
    if (field_style == 1)
      for (int t = 0; t < NUM_TILES; t++)
        if (lb_data[32*t + 31]) begin
          if (lb_data[32*t + 2] && !lb_data[32*t + 26])
            saturated_high++;
          if (lb_data[32*t + 2] && lb_data[32*t + 26])
            saturated_low++;
          if (lb_data[32*t + 1])
            code_zero_hits++;
        end

  // Pixels 0 to 5 take every extreme word of program_value, and twelve
  // crossings of their hits take the 128 field settings of extreme_fields.
  localparam logic [15:0] EXTREME_PIXELS    = 16'h003f;
  localparam int          EXTREME_CROSSINGS = 12;

  task automatic test_extremes();
    program_tile(0, 1, EXTREME_PIXELS);
    program_tile(1, 1, EXTREME_PIXELS);
    program_thresholds(0, 16'd1000, 16'd1000, 16'd1000);
    program_thresholds(1, 16'd30000, 16'd500, 16'd8000);
    cfg_setup = 1'b0;
    hit_pixels[0] = EXTREME_PIXELS;
    hit_pixels[1] = EXTREME_PIXELS;
    field_style = 1;
    traffic = 1'b1;
    wait_crossings(EXTREME_CROSSINGS);

    // every threshold reached, then none
    program_thresholds(0, 16'd0, 16'd0, 16'd0, 16'd0);
    program_thresholds(1, 16'hffff, 16'hffff, 16'hffff);
    wait_crossings(EXTREME_CROSSINGS);

    // thresholds moved while hits use them
    program_thresholds(1, 16'd200, 16'd200, 16'd0);
    program_thresholds(0, 16'hffff, 16'd0, 16'd1500);
    wait_crossings(EXTREME_CROSSINGS);
    traffic = 1'b0;
    wait_crossings(2);
    if (saturated_high == 0 || saturated_low == 0 || code_zero_hits == 0)
      fail($sformatf("extremes reached %0d high and %0d low saturations and %0d zero codes",
                     saturated_high, saturated_low, code_zero_hits));
  endtask

  // REGISTERS
  localparam logic [15:0] REGISTER_PIXELS = 16'h1248;   // 3, 6, 9 and 12

  task automatic test_registers();
    logic [15:0] unmapped [17] = '{16'h0004, 16'h0005, 16'h00ff, 16'h0180, 16'h01ff, 16'h0200, 16'h1000,
                                   16'h2002, 16'h3fff, 16'h4000, 16'h4001, 16'h4003, 16'h7fff, 16'hc000,
                                   16'hc001, 16'hc200, 16'hffff};
    int tile_unmapped [7] = '{'h010, 'h0ff, SLOPE_BASE + NUM_TOT_BINS, 'h17f, INTERCEPT_BASE + 8 + NUM_TOT_BINS,
                              THRESHOLD_BASE + NUM_THRESHOLDS, 'h3ff};
    int pixel;
    int bin;

    program_tile(5, 0, REGISTER_PIXELS);
    cfg_setup = 1'b0;
    hit_pixels[5] = REGISTER_PIXELS;
    traffic = 1'b1;

    // top registers, every bit
    write_register(CAL_CONTROL, 32'hffff_fffe);
    expect_model(CAL_CONTROL);
    write_register(CAL_CONTROL, 32'h5a5a_5a5a);
    expect_model(CAL_CONTROL);
    write_register(CAL_CONTROL, 32'ha5a5_a5a5);
    expect_model(CAL_CONTROL);
    write_register(CAL_REFERENCE, 32'hffff_ffff);
    expect_model(CAL_REFERENCE);
    write_register(CAL_REFERENCE, 32'h1234_4321);
    expect_model(CAL_REFERENCE);
    write_register(CAL_REFERENCE, 32'h0000_2aaa);
    expect_model(CAL_REFERENCE);

    // STATUS and its sticky bit
    expect_status();
    write_register(STATUS, 32'hffff_ffff);
    expect_status();
    source_jump = 9;
    wait_crossings(2);
    expect_status();
    write_register(STATUS, 32'hffff_fffd);
    expect_status();
    write_register(STATUS, 32'h0000_0002);
    expect_status();

    // counted hits read back, and writes that must not touch them
    write_tile(5, offset_address(3), 16'h0000);
    stream_tile = 5;
    stream_pixel = 3;
    stream_pattern = '{pixel_word(1'b1, 1000, 20, 300), pixel_word(1'b1, 1000, 500, 700),
                       pixel_word(1'b1, 1000, 250, 100)};
    stream_pause = 1'b1;
    stream_on = 1'b1;
    cal_exact = 1'b1;
    write_register(CAL_REFERENCE, 32'(16'(word_time(model_word(5, 3, stream_pattern[0])))));
    write_register(CAL_CONTROL, {4'd5, 12'd100, 8'd0, 4'd3, 4'd1});
    send_hits(5);
    expect_model(HIT_COUNT);
    expect_status();
    for (int a = 0; a < HIST_BINS * NUM_TOT_BINS; a++)
      expect_model(HISTOGRAM + 16'(a));
    write_register(HIT_COUNT, 32'hffff_ffff);
    write_register(HISTOGRAM + 16'(HIST_BINS + 16), 32'h0000_0fff);
    write_register(HISTOGRAM, 32'hffff_ffff);
    write_register(STATUS, 32'hffff_fffd);
    write_tile(6, offset_address(3), 16'h0040);
    expect_model(HIT_COUNT);
    expect_model(HISTOGRAM + 16'(HIST_BINS + 16));
    expect_model(HISTOGRAM);
    send_hits(2);
    expect_model(HIT_COUNT);
    write_register(CAL_CONTROL, 32'h0000_0000);
    expect_model(HIT_COUNT);
    expect_status();
    stream_on = 1'b0;

    // unmapped addresses read 0 and ignore writes
    write_register(CAL_CONTROL, 32'h3123_0050);
    write_register(CAL_REFERENCE, 32'h0000_0aaa);
    write_tile(0, offset_address(0), 16'h0123);
    write_tile(0, offset_address(1), 16'h0456);
    write_tile(0, intercept_address(0, 0), 16'h0321);
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hffff_ffff);
      expect_register(unmapped[i], 32'h0);
    end
    expect_model(CAL_CONTROL);
    expect_model(CAL_REFERENCE);
    expect_status();
    expect_model(HIT_COUNT);
    expect_tile(0, offset_address(0));
    expect_tile(0, offset_address(1));
    expect_tile(0, intercept_address(0, 0));
    foreach (tile_unmapped[i])
      for (int t = 0; t < NUM_TILES; t += 7) begin
        write_register(tile_address(t, tile_unmapped[i]), 32'hffff_ffff);
        expect_register(tile_address(t, tile_unmapped[i]), 32'h0);
      end
    expect_tile(0, offset_address(0));

    // words of every tile, every region, with bits above their widths
    for (int t = 0; t < NUM_TILES; t++) begin
      pixel = (3 * t + 1) % NUM_PIXELS;
      bin = t % NUM_TOT_BINS;
      write_register(tile_address(t, offset_address(pixel)), $urandom());
      write_register(tile_address(t, slope_address(pixel, bin)), $urandom());
      write_register(tile_address(t, intercept_address(pixel, bin)), $urandom());
      write_register(tile_address(t, threshold_address(t % NUM_THRESHOLDS)), $urandom());
    end
    for (int t = 0; t < NUM_TILES; t++) begin
      pixel = (3 * t + 1) % NUM_PIXELS;
      bin = t % NUM_TOT_BINS;
      expect_tile(t, offset_address(pixel));
      expect_tile(t, slope_address(pixel, bin));
      expect_tile(t, intercept_address(pixel, bin));
      expect_tile(t, threshold_address(t % NUM_THRESHOLDS));
    end

    // back-to-back intercept and slope
    // A tile's bus registers keep the last access after it ends, so a decode
    // fault can still load a word from them later. Each intercept write is
    // followed at once by the slope write of the same pixel and bin, and the
    // intercept is read twice. Every tile takes another pixel.
    for (int t = 0; t < NUM_TILES; t++) begin
      pixel = (5 * t + 10) % NUM_PIXELS;
      bin = (t + 2) % NUM_TOT_BINS;
      write_tile(t, intercept_address(pixel, bin), 16'($urandom()));
      write_tile(t, slope_address(pixel, bin), 16'($urandom()));
      expect_tile(t, intercept_address(pixel, bin));
      expect_tile(t, intercept_address(pixel, bin));
      expect_tile(t, slope_address(pixel, bin));
    end

    // coefficients written while their pixels are in flight
    for (int i = 0; i < 48; i++) begin
      pixel = 3 * int'($urandom_range(1, 4));
      bin = int'($urandom_range(0, NUM_TOT_BINS - 1));
      case (i % 4)
        0: write_tile(5, offset_address(pixel), 16'($urandom()));
        1: write_tile(5, slope_address(pixel, bin), 16'($urandom()));
        2: write_tile(5, intercept_address(pixel, bin), 16'($urandom()));
        default: write_tile(5, threshold_address(i % NUM_THRESHOLDS), 16'($urandom_range(0, 3000)));
      endcase
    end

    // two writes to one word, the last stands
    write_tile(5, offset_address(2), 16'h0111);
    write_tile(5, offset_address(2), 16'h0222);
    expect_tile(5, offset_address(2));
    for (int p = 0; p < NUM_PIXELS; p++)
      if (word_known[5][offset_address(p)])
        expect_tile(5, offset_address(p));
  endtask

  // STROBE
  task automatic test_strobe();
    program_tile(0, 0, 16'h1111);
    program_tile(15, 0, 16'h8888);
    cfg_setup = 1'b0;
    hit_pixels[0] = 16'h5555;
    hit_pixels[15] = 16'haaaa;
    traffic = 1'b1;

    // hits before the first strobe are dropped
    wait_crossings(3);
    expect_status();
    strobe_hold = 1'b0;
    wait_crossings(3);
    expect_status();

    // early strobe
    source_jump = 5;
    wait_crossings(3);
    expect_status();
    write_register(STATUS, 32'h0000_0002);
    expect_status();

    // late strobe, after the due one is missing
    source_jump = SLOTS_PER_CROSSING - 3;
    wait_crossings(3);
    expect_status();
    write_register(STATUS, 32'h0000_0002);

    // one cycle early and one cycle late
    source_jump = 1;
    wait_crossings(2);
    source_jump = SLOTS_PER_CROSSING - 1;
    wait_crossings(2);
    expect_status();
    write_register(STATUS, 32'h0000_0002);
    expect_status();

    // missing strobes leave the count running
    strobe_auto = 1'b0;
    wait_crossings(4);
    strobe_auto = 1'b1;
    wait_crossings(2);
    expect_status();

    // a strobe of two and of four cycles
    strobe_stretch = 1;
    wait_crossings(3);
    expect_status();
    write_register(STATUS, 32'h0000_0002);
    strobe_stretch = 3;
    wait_crossings(3);
    write_register(STATUS, 32'h0000_0002);
    expect_status();

    // strobe in a pixel slot
    source_jump = 13;
    wait_crossings(2);
    expect_status();
    write_register(STATUS, 32'h0000_0002);

    // core reset released at every slot phase
    for (int phase = 0; phase < SLOTS_PER_CROSSING; phase++) begin
      wait_slot(phase);
      strobe_hold = (phase % 2 == 0);
      core_reset();
      if (strobe_hold) begin
        wait_crossings(1);
        expect_status();
        strobe_hold = 1'b0;
      end
      wait_crossings(2);
      expect_status();
    end
  endtask

  // RESETS
  task automatic cfg_reset_during_write(int start, bit hold_request);
    int          word;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [31:0] rdata;
    bit          acked;
    bit          drop;
    bit          done;
    int          age;
    int          acked_at;

    word = offset_address(7);
    old_value = tile_words[0][word];
    new_value = (old_value ^ 16'(1 + start)) & width_mask(OFFSET_BITS);
    changes.push_back('{tile: 0, address: word, old_value: old_value, first_cycle: cycle, last_cycle: -1});
    tile_words[0][word] = new_value;

    @(negedge cfg_clk);
    reg_req <= 1'b1;
    reg_we <= 1'b1;
    reg_addr <= tile_address(0, word);
    reg_wdata <= {16'h0, new_value};
    acked = 1'b0;
    drop = 1'b0;
    done = 1'b0;
    acked_at = -1;
    age = 0;
    while (!done && age < ACCESS_LIMIT) begin
      @(negedge cfg_clk);
      age++;
      if (reg_ack) begin
        if (age > start + 2 && age <= start + CFG_RESET_CYCLES)
          fail($sformatf("reg_ack in cfg_clk cycle %0d of a register-port reset", age - start));
        acked = 1'b1;
        acked_at = age;
        drop = 1'b1;
      end else if (drop) begin
        reg_req <= 1'b0;
        drop = 1'b0;
      end
      if (age == start) begin
        cfg_rst_n <= 1'b0;
        if (!hold_request) begin
          reg_req <= 1'b0;
          drop = 1'b0;
        end
      end
      if (age == start + CFG_RESET_CYCLES)
        cfg_rst_n <= 1'b1;
      done = age > start + CFG_RESET_CYCLES + 2 && !drop && (!hold_request || acked);
    end
    reg_req <= 1'b0;
    if (!done)
      fail($sformatf("write with a register-port reset at cycle %0d never ended", start));

    read_register(tile_address(0, word), rdata);
    if (hold_request || (acked_at > 0 && acked_at < start)) begin
      if (rdata[15:0] != new_value)
        fail($sformatf("offset reads %h after a held write of %h and a reset at cycle %0d", rdata, new_value, start));
    end else if (rdata[15:0] != new_value && rdata[15:0] != old_value) begin
      fail($sformatf("offset reads %h, neither %h nor %h, after a reset at cycle %0d", rdata, old_value,
                     new_value, start));
    end
    tile_words[0][word] = rdata[15:0];
    close_change(0, word);
  endtask

  task automatic core_reset_during_access(int start, bit write);
    int          word;
    logic [15:0] address;
    logic [15:0] value;
    logic [31:0] rdata;

    word = offset_address(9);
    value = 16'($urandom()) & width_mask(OFFSET_BITS);
    address = tile_address(15, word);

    fork
      if (write)
        write_register(address, {16'($urandom()), value});
      else
        read_register(address, rdata);
      begin
        wait_cycles(start);
        core_reset();
      end
    join
    if (!write && rdata != {16'h0, tile_words[15][word]})
      fail($sformatf("read of %h with a core reset at cycle %0d gave %h", address, start, rdata));

    read_register(address, rdata);
    if (write && rdata != {16'h0, value})
      fail($sformatf("tile word reads %h after a write of %h across a core reset at cycle %0d", rdata,
                     value, start));
  endtask

  // CORE RESET INTO A TOP-REGISTER WRITE
  localparam int RESET_REACH = 6;   // rst_n passes four registers before it holds the core

  bit ack_watch = 1'b0;
  int acks_seen = 0;

  always @(negedge cfg_clk)
    if (ack_watch && reg_ack)
      acks_seen++;

  // A write with a minimum core reset whose rst_n falls start cycles after the
  // request rises, then a read. A write acknowledged before the reset must be
  // cleared by it and one acknowledged after it must stand. Between the two,
  // either value may stand. A read raised during the reset must wait for it.
  task automatic reset_into_write(input logic [15:0] address, input logic [31:0] value, input int start,
                                  output bit kept);
    logic [31:0] mask;
    logic [31:0] rdata;
    longint      raised;
    longint      acked_at;
    bit          raised_flag;
    bit          reset_begun;
    bit          reset_over;
    bit          read_held;
    bit          acked;
    int          waited;

    mask = (address == CAL_CONTROL) ? CONTROL_BITS : 32'h0000_7fff;
    write_register(address, ~value & mask);
    acks_seen = 0;
    ack_watch = 1'b1;
    raised = -1;
    raised_flag = 1'b0;
    acked_at = -1;
    acked = 1'b0;
    reset_begun = 1'b0;
    reset_over = 1'b0;
    read_held = 1'b0;

    fork
      begin
        if (start >= 0) begin
          wait (raised_flag);
          repeat (start) @(posedge clk);
        end
        core_reset_hold = 1'b1;
        reset_begun = 1'b1;
        wait_cycles(RESET_CYCLES);
        core_reset_hold = 1'b0;
        wait (rst_n);
        reset_over = 1'b1;
      end
      begin
        if (start < 0) begin
          wait (!rst_n);
          repeat (-start - 1) @(posedge clk);
        end
        @(negedge cfg_clk);
        reg_req <= 1'b1;
        reg_we <= 1'b1;
        reg_addr <= address;
        reg_wdata <= value;
        raised = cycle;
        raised_flag = 1'b1;
        waited = 0;
        while (!acked && waited < ACCESS_LIMIT) begin
          @(negedge cfg_clk);
          waited++;
          if (reg_ack) begin
            acked = 1'b1;
            acked_at = cycle;
            if (reg_rdata != '0)
              fail($sformatf("reg_rdata %h with the acknowledge of a write to %h", reg_rdata, address));
          end
        end
        @(negedge cfg_clk);
        reg_req <= 1'b0;

        wait (reset_begun);
        if (!reset_over) begin
          wait (!rst_n);
          wait (cycle >= core_reset_start + RESET_REACH);
          read_held = !rst_n;
        end
        if (!read_held)
          wait (reset_over);
        port_access(1'b0, address, '0, rdata, acked);
      end
    join
    wait_cycles(RESET_REACH);
    ack_watch = 1'b0;

    kept = rdata == (value & mask);
    if (acked_at < 0)
      fail($sformatf("write of %h with a core reset at cycle %0d was never acknowledged", address, start));
    else if (acks_seen != 2)
      fail($sformatf("%0d acknowledges for a write and a read of %h with a core reset at cycle %0d", acks_seen,
                     address, start));
    if (raised >= core_reset_start + RESET_REACH && raised <= core_reset_end && acked_at <= core_reset_end)
      fail($sformatf("write of %h raised in a core reset was acknowledged before the reset ended", address));
    if (read_held && access_last <= core_reset_end)
      fail($sformatf("read of %h raised in a core reset was acknowledged before the reset ended", address));
    if (!kept && rdata != '0)
      fail($sformatf("%h reads %h after a write of %h and a core reset at cycle %0d, neither the written nor the reset value",
                     address, rdata, value & mask, start));
    else if (acked_at >= 0 && acked_at < core_reset_start && kept)
      fail($sformatf("%h keeps the written %h through a core reset in cycles %0d to %0d after the write's acknowledge in cycle %0d",
                     address, rdata, core_reset_start, core_reset_end, acked_at));
    else if (acked_at > core_reset_end && !kept)
      fail($sformatf("%h reads 0 after a write of %h acknowledged in cycle %0d, after the core reset in cycles %0d to %0d",
                     address, value & mask, acked_at, core_reset_start, core_reset_end));
    if (address == CAL_CONTROL)
      cal_control = rdata;
    else
      cal_reference = rdata[14:0];
  endtask

  // The reset starts from before the request to after the handshake is idle.
  task automatic reset_sweep(logic [15:0] address);
    int          span;
    int          outcomes [2];
    bit          kept;
    logic [31:0] value;

    write_register(address, '0);
    span = int'(access_last - access_first);
    outcomes = '{0, 0};
    for (int start = -RESET_REACH - 2; start <= span + 8; start++) begin
      value = $urandom();
      if (address == CAL_CONTROL)
        value[31:28] = 4'(1 + (start + RESET_REACH + 2) % 14);   // no tile with traffic, for both values
      else if (value[14:0] == '0 || value[14:0] == '1)
        value[14:0] = 15'h2a55;
      reset_into_write(address, value, start, kept);
      outcomes[kept]++;
    end
    if (outcomes[0] == 0)
      fail($sformatf("core resets into writes of %h never left the reset value", address));
    if (outcomes[1] == 0)
      fail($sformatf("core resets into writes of %h never left the written value", address));
    $display("core reset into a write of %h at cycles %0d to %0d of a %0d-cycle access: %0d cleared, %0d written",
             address, -RESET_REACH - 2, span + 8, span, outcomes[0], outcomes[1]);
  endtask

  // Only the offsets that the run reads back are written, so hits are checked
  // in the fields that do not depend on coefficients.
  localparam int RESET_OFFSETS [5] = '{2, 4, 5, 7, 9};

  task automatic test_resets();
    logic [31:0] rdata;

    foreach (RESET_OFFSETS[i]) begin
      write_tile(0, offset_address(RESET_OFFSETS[i]), 16'($urandom()));
      write_tile(15, offset_address(RESET_OFFSETS[i]), 16'($urandom()));
    end
    cfg_setup = 1'b0;
    hit_pixels[0] = 16'hffff;
    hit_pixels[15] = 16'h5aa5;
    traffic = 1'b1;
    write_register(CAL_REFERENCE, 32'h0000_1234);
    write_register(CAL_CONTROL, 32'h3007_0020);
    expect_model(CAL_CONTROL);

    // core reset alone
    core_reset();
    expect_model(CAL_CONTROL);
    expect_model(CAL_REFERENCE);
    wait_crossings(2);
    expect_status();
    expect_tile(0, offset_address(4));

    // register-port reset alone
    write_register(CAL_REFERENCE, 32'h0000_0555);
    cfg_reset();
    expect_model(CAL_REFERENCE);
    expect_status();
    wait_crossings(1);

    // both together, then longer than the minimum
    write_register(CAL_CONTROL, 32'h5006_0031);
    fork
      core_reset();
      cfg_reset();
    join
    expect_model(CAL_CONTROL);
    wait_crossings(2);
    expect_status();
    fork
      core_reset(3 * RESET_CYCLES);
      cfg_reset(2 * CFG_RESET_CYCLES + 1);
    join
    expect_tile(15, offset_address(2));
    wait_crossings(2);
    expect_status();

    // register-port reset in every cycle of a write
    for (int start = 1; start <= 24; start++) begin
      cfg_reset_during_write(start, 1'b0);
      cfg_reset_during_write(start, 1'b1);
    end
    expect_tile(0, offset_address(7));

    // core reset in every cycle of a tile access
    for (int start = 0; start < 30; start++) begin
      core_reset_during_access(start, 1'b1);
      core_reset_during_access(start, 1'b0);
    end

    // core reset in every cycle of a top-register write
    reset_sweep(CAL_CONTROL);
    reset_sweep(CAL_REFERENCE);
    wait_crossings(2);
    expect_status();

    // an access in the first cycle after each reset ends
    fork
      core_reset();
      begin
        wait (!rst_n);
        wait (rst_n);
        read_register(tile_address(15, offset_address(5)), rdata);
        if (rdata != {16'h0, tile_words[15][offset_address(5)]})
          fail($sformatf("first read after a core reset gave %h", rdata));
      end
    join
    cfg_reset();
    expect_tile(0, offset_address(5));
    wait_crossings(2);
    expect_status();
  endtask

  // CALIBRATION
  localparam int CAL_TILE   = 6;
  localparam int CAL_PIXEL  = 5;
  localparam int CAL_CODE   = 1000;    // 3.125 ps a TOA step

  // Hits start a crossing after the last register write. A clearing write
  // lands at an edge that the ports cannot tell, so no hit of the selected
  // pixel is sent near it and the model's count stays exact.
  task automatic send_hits(int count);
    int target;
    wait_crossings(1);
    target = stream_sent + count;
    stream_pause = 1'b0;
    wait (stream_sent >= target);
    stream_pause = 1'b1;
    wait_crossings(1);
  endtask

  // TOA code of a hit of the pixel whose corrected time is nearest to the target
  function automatic int find_toa(int tile, int pixel, int tot, int target);
    int best;
    int best_error;
    int error;
    best = 0;
    best_error = 1 << 30;
    for (int toa = 0; toa < 1024; toa++) begin
      error = int'($signed(word_time(model_word(tile, pixel, pixel_word(1'b1, CAL_CODE, tot, toa))))) - target;
      if (error < 0)
        error = -error;
      if (error < best_error) begin
        best = toa;
        best_error = error;
      end
    end
    return best;
  endfunction

  // One pattern hit in TOT bin 1 (tot 100) or 3 (tot 450) with a residual near the given one.
  function automatic logic [29:0] residual_word(int tot, int residual, int pixel = CAL_PIXEL);
    return pixel_word(1'b1, CAL_CODE, tot,
                      find_toa(CAL_TILE, pixel, tot, int'($signed(cal_reference)) + residual));
  endfunction

  function automatic logic [31:0] control_word(int tile, int count, int pixel, bit enable, int shift = 0);
    return {4'(tile), 12'(count), 6'd0, 2'(shift), 4'(pixel), 3'd0, enable};
  endfunction

  task automatic settle_update();
    wait (cycle > last_complete + UPDATE_SETTLE);
  endtask

  task automatic expect_intercepts(int tile, int pixel);
    for (int b = 0; b < NUM_TOT_BINS; b++)
      expect_tile(tile, intercept_address(pixel, b));
  endtask

  task automatic expect_histogram(int bin);
    for (int k = 0; k < HIST_BINS; k++)
      expect_model(HISTOGRAM + 16'(HIST_BINS * bin + k));
  endtask

  // Bins with counts now or before the last clear, the only ones that can show
  // a failed clear
  task automatic expect_counted_bins();
    for (int b = 0; b < NUM_TOT_BINS; b++)
      for (int k = 0; k < HIST_BINS; k++)
        if (histogram[b][k] != '0 || last_counts[b][k] != '0)
          expect_model(HISTOGRAM + 16'(HIST_BINS * b + k));
  endtask

  // The other pixels of the tile send hits whose coefficients the model need
  // not know, because the tap must drop them whatever they hold.
  task automatic calibration_setup();
    program_tile(CAL_TILE, 2, 16'h7 << CAL_PIXEL);
    program_thresholds(CAL_TILE, 16'd200, 16'd600, 16'd1200);
    program_thresholds(9, 16'd200, 16'd600, 16'd1200);
    program_pixel(9, CAL_PIXEL, 2);
    write_tile(CAL_TILE, offset_address(CAL_PIXEL), 16'h0000);
    hit_pixels[CAL_TILE] = 16'hffff & ~(16'd1 << CAL_PIXEL);
    hit_pixels[9] = 16'd1 << CAL_PIXEL;
    cfg_setup = 1'b0;
    traffic = 1'b1;
    stream_tile = CAL_TILE;
    stream_pixel = CAL_PIXEL;
    stream_pause = 1'b1;
    stream_on = 1'b1;
    cal_exact = 1'b1;
  endtask

  // A tile's tap is checked on one pixel with hits in two TOT bins, so that a
  // TOT bin lost on its way to the tap leaves an expected histogram bin empty.
  // The TOT bin 2 hit is aimed at residual bin 6, so that bin's own write is
  // covered as well.
  task automatic check_tap(int tile, int pixel);
    int reference;

    program_thresholds(tile, 16'd200, 16'd600, 16'd1200);
    program_pixel(tile, pixel, 2);
    write_tile(tile, offset_address(pixel), 16'h0000);
    reference = 1200;
    write_register(CAL_REFERENCE, 32'(reference));

    stream_tile = tile;
    stream_pixel = pixel;
    stream_pattern = '{pixel_word(1'b1, CAL_CODE, 250, find_toa(tile, pixel, 250, reference - 39)),
                       pixel_word(1'b1, CAL_CODE, 450, find_toa(tile, pixel, 450, reference + 10))};
    stream_pause = 1'b1;
    stream_on = 1'b1;
    cal_exact = 1'b1;
    write_register(CAL_CONTROL, control_word(tile, 0, pixel, 1'b1));
    send_hits(2);

    if (histogram[2][6] == '0 || histogram[3] == '0)
      fail($sformatf("tap hits of tile %0d missed TOT bin 2 residual bin 6 or TOT bin 3", tile));
    expect_model(HIT_COUNT);
    for (int b = 0; b < NUM_TOT_BINS; b++)
      for (int k = 0; k < HIST_BINS; k++)
        if (histogram[b][k] != '0)
          expect_model(HISTOGRAM + 16'(HIST_BINS * b + k));

    write_register(CAL_CONTROL, control_word(tile, 0, pixel, 1'b0));
    stream_on = 1'b0;
  endtask

  task automatic test_calibration();
    int          previous;
    int          position;
    int          moved;
    int          nonempty;
    bit          stopped;
    logic [15:0] predicted;
    logic [15:0] saved [NUM_TOT_BINS];
    logic [31:0] rdata;
    logic [31:0] status_before;
    logic [31:0] status_after;
    intercepts_t sequence_value;
    int          residual;
    int          tap_tiles [2] = '{8, 10};
    int          tap_pixels [2] = '{0, 15};

    // taps of tiles that the loop below never selects
    foreach (tap_tiles[i])
      check_tap(tap_tiles[i], tap_pixels[i]);

    calibration_setup();
    write_tile(CAL_TILE, intercept_address(CAL_PIXEL, 1), 16'h0000);
    write_tile(CAL_TILE, intercept_address(CAL_PIXEL, 3), 16'h0000);
    write_register(CAL_REFERENCE, 32'd1200);
    stream_pattern = '{residual_word(100, -6), residual_word(450, 9), residual_word(100, -2),
                       residual_word(450, 3), residual_word(100, 1), residual_word(450, -11),
                       residual_word(100, 5), residual_word(450, 20)};

    // loop disabled, then a count of 0
    send_hits(3);
    expect_model(HIT_COUNT);
    expect_status();
    write_register(CAL_CONTROL, control_word(CAL_TILE, 0, CAL_PIXEL, 1'b1));
    wait_crossings(2);
    send_hits(3);
    expect_model(HIT_COUNT);
    expect_status();
    expect_counted_bins();

    // far-off start, then convergence
    write_tile(CAL_TILE, intercept_address(CAL_PIXEL, 1), 16'(-180));
    write_tile(CAL_TILE, intercept_address(CAL_PIXEL, 3), 16'(200));
    write_register(CAL_CONTROL, control_word(CAL_TILE, 8, CAL_PIXEL, 1'b1));
    wait_crossings(2);
    stale_probe = 1'b1;
    stale_word = pixel_word(1'b1, CAL_CODE, 100, 0);
    send_hits(4);
    expect_model(HIT_COUNT);
    expect_status();
    expect_histogram(1);
    expect_histogram(3);
    for (int u = 0; u < 6; u++) begin
      previous = updates;
      stream_pause = 1'b0;
      wait (updates != previous);
      settle_update();
      stream_pause = 1'b1;
      expect_status();
      expect_model(HIT_COUNT);
      expect_intercepts(CAL_TILE, CAL_PIXEL);
      if (u == 0)
        expect_counted_bins();
      wait (cycle > stream_pause_until);
    end
    stale_probe = 1'b0;
    for (int b = 0; b < NUM_TOT_BINS; b++)
      saved[b] = tile_words[CAL_TILE][intercept_address(CAL_PIXEL, b)];
    previous = updates;
    stream_pause = 1'b0;
    wait (updates != previous);
    settle_update();
    stream_pause = 1'b1;
    for (int b = 0; b < NUM_TOT_BINS; b++)
      if (tile_words[CAL_TILE][intercept_address(CAL_PIXEL, b)] != saved[b])
        fail($sformatf("loop has not converged in TOT bin %0d", b));
    expect_intercepts(CAL_TILE, CAL_PIXEL);
    wait (cycle > stream_pause_until);

    // histogram reads while hits arrive
    stream_pause = 1'b0;
    for (int i = 0; i < 3; i++) begin
      previous = cal_hits;
      status_before = updates;
      read_register(HIT_COUNT, rdata);
      if (updates == status_before && (int'(rdata) < previous - 1 || int'(rdata) > cal_hits))
        fail($sformatf("HIT_COUNT %0d read while hits arrive, model %0d to %0d", rdata, previous, cal_hits));
    end
    wait (cycle > stream_pause_until + SLOTS_PER_CROSSING);
    stream_pause = 1'b1;
    wait_crossings(2);

    // every residual +1 ps leaves the intercept, every residual -1 ps moves it by -4 ps
    write_register(CAL_CONTROL, control_word(CAL_TILE, 5, CAL_PIXEL, 1'b1));
    write_register(CAL_REFERENCE, 32'(16'(word_time(model_word(CAL_TILE, CAL_PIXEL,
                                                              pixel_word(1'b1, CAL_CODE, 100, 500)))) - 16'd1));
    stream_pattern = '{pixel_word(1'b1, CAL_CODE, 100, 500)};
    wait_crossings(2);
    for (int i = 0; i < 2; i++) begin
      previous = updates;
      stream_pause = 1'b0;
      wait (updates != previous);
      settle_update();
      stream_pause = 1'b1;
      expect_intercepts(CAL_TILE, CAL_PIXEL);
      wait (cycle > stream_pause_until);
      write_register(CAL_REFERENCE, 32'(cal_reference + 15'd2));
      wait_crossings(2);
    end

    // pixel change in mid-run
    stream_pattern = '{residual_word(100, 40), residual_word(450, -30)};
    write_register(CAL_CONTROL, control_word(CAL_TILE, 6, CAL_PIXEL, 1'b1));
    wait_crossings(2);
    send_hits(3);
    expect_model(HIT_COUNT);

    // The new pixel's own traffic stops a crossing ahead of the write, because
    // the cycle of the clear cannot be seen from the ports.
    stream_pixel = CAL_PIXEL + 2;
    hit_pixels[CAL_TILE][CAL_PIXEL + 2] = 1'b0;
    wait_crossings(1);
    write_register(CAL_CONTROL, control_word(CAL_TILE, 6, CAL_PIXEL + 2, 1'b1));
    expect_model(HIT_COUNT);
    hit_pixels[CAL_TILE][CAL_PIXEL] = 1'b1;
    wait_crossings(2);
    previous = updates;
    stream_pause = 1'b0;
    wait (updates != previous);
    settle_update();
    stream_pause = 1'b1;
    expect_intercepts(CAL_TILE, CAL_PIXEL + 2);
    expect_intercepts(CAL_TILE, CAL_PIXEL);
    wait (cycle > stream_pause_until);
    stream_pixel = CAL_PIXEL;
    hit_pixels[CAL_TILE][CAL_PIXEL] = 1'b0;
    hit_pixels[CAL_TILE][CAL_PIXEL + 2] = 1'b1;

    // coefficient writes in mid-run: the selected pixel clears, others do not
    write_register(CAL_CONTROL, control_word(CAL_TILE, 6, CAL_PIXEL, 1'b1));
    stream_pattern = '{residual_word(100, 30), residual_word(100, 34)};
    wait_crossings(2);
    send_hits(2);
    write_tile(9, intercept_address(CAL_PIXEL, 1), 16'h0010);
    write_tile(CAL_TILE, intercept_address(CAL_PIXEL + 1, 1), 16'h0010);
    write_tile(8, threshold_address(0), 16'd200);
    expect_model(HIT_COUNT);
    send_hits(2);
    write_tile(CAL_TILE, intercept_address(CAL_PIXEL, 1), 16'(-100));
    expect_model(HIT_COUNT);
    wait_crossings(2);
    previous = updates;
    stream_pause = 1'b0;
    wait (updates != previous);
    settle_update();
    stream_pause = 1'b1;
    expect_intercepts(CAL_TILE, CAL_PIXEL);
    wait (cycle > stream_pause_until);
    send_hits(2);
    write_tile(CAL_TILE, threshold_address(2), 16'd1200);
    expect_model(HIT_COUNT);
    send_hits(1);
    write_tile(CAL_TILE, offset_address(CAL_PIXEL), 16'h0000);
    expect_model(HIT_COUNT);
    write_tile(CAL_TILE, slope_address(CAL_PIXEL, 3), tile_words[CAL_TILE][slope_address(CAL_PIXEL, 3)]);
    expect_model(HIT_COUNT);

    // settings write during the median scan cancels the rest of the update
    stream_pattern = '{residual_word(100, 40), residual_word(450, -30)};
    write_register(CAL_CONTROL, control_word(CAL_TILE, 4, CAL_PIXEL, 1'b1));
    wait_crossings(2);
    for (int b = 0; b < NUM_TOT_BINS; b++)
      saved[b] = tile_words[CAL_TILE][intercept_address(CAL_PIXEL, b)];
    read_register(STATUS, status_before);
    previous = updates;
    stream_pause = 1'b0;
    wait (updates != previous);
    stream_pause = 1'b1;
    wait_cycles(20);
    write_register(CAL_REFERENCE, 32'(cal_reference + 15'd8));
    settle_update();
    read_register(STATUS, status_after);
    moved = 0;
    stopped = 0;
    nonempty = 0;
    saturated = saturated_before;
    for (int b = 0; b < NUM_TOT_BINS; b++) begin
      read_register(tile_address(CAL_TILE, intercept_address(CAL_PIXEL, b)), rdata);
      predicted = tile_words[CAL_TILE][intercept_address(CAL_PIXEL, b)];
      cancelled_bin(bin_saturated[b], saved[b], predicted, rdata[15:0]);
      if (predicted == saved[b]) begin
        if (rdata[15:0] != saved[b])
          fail($sformatf("cancelled update changed TOT bin %0d to %h", b, rdata[15:0]));
      end else begin
        nonempty++;
        if (rdata[15:0] == predicted && !stopped)
          moved++;
        else if (rdata[15:0] == saved[b])
          stopped = 1;
        else
          fail($sformatf("cancelled update left %h in TOT bin %0d, expected %h or %h", rdata[15:0], b,
                         saved[b], predicted));
      end
      tile_words[CAL_TILE][intercept_address(CAL_PIXEL, b)] = rdata[15:0];
    end
    if (status_after[31:16] != status_before[31:16] && moved < nonempty)
      fail($sformatf("cancelled update counted: updates %0d to %0d", status_before[31:16], status_after[31:16]));
    $display("settings write during the update: %0d of %0d TOT bins moved, updates %0d to %0d", moved,
             nonempty, status_before[31:16], status_after[31:16]);
    updates = int'(status_after[31:16]);
    expect_model(HIT_COUNT);
    expect_counted_bins();
    wait (cycle > stream_pause_until);

    // back-to-back updates with hits in every crossing
    cal_exact = 1'b0;
    write_tile(CAL_TILE, intercept_address(CAL_PIXEL, 1), 16'd250);
    stream_pattern = '{pixel_word(1'b1, CAL_CODE, 100, 500)};
    write_register(CAL_CONTROL, control_word(CAL_TILE, 2, CAL_PIXEL, 1'b1));
    sequence_value = '0;
    for (int b = 0; b < NUM_TOT_BINS; b++)
      sequence_value[b] = tile_words[CAL_TILE][intercept_address(CAL_PIXEL, b)][INTERCEPT_BITS-1:0];
    loose_candidates = '{sequence_value};
    for (int u = 0; u < 12; u++) begin
      tile_words[CAL_TILE][intercept_address(CAL_PIXEL, 1)] = 16'(sequence_value[1]);
      residual = int'(residual_bin(word_time(model_word(CAL_TILE, CAL_PIXEL, stream_pattern[0])), cal_reference));
      if (SATURATED_FIELD && move_saturates(sequence_value[1], 5'(residual), 2'd0) && !saturated)
        saturated_known = 1'b0;
      sequence_value[1] = move_intercept(sequence_value[1], 5'(residual));
      loose_candidates.push_back(sequence_value);
    end
    tile_words[CAL_TILE][intercept_address(CAL_PIXEL, 1)] = 16'(loose_candidates[0][1]);
    loose_tile = CAL_TILE;
    loose_pixel = CAL_PIXEL;
    loose_on = 1'b1;
    wait_crossings(2);
    read_register(STATUS, status_before);
    stream_pause = 1'b0;
    for (int i = 0; i < 14; i++) begin
      read_register(STATUS, status_before);
      read_register(tile_address(CAL_TILE, intercept_address(CAL_PIXEL, 1)), rdata);
      read_register(STATUS, status_after);
      position = -1;
      for (int j = 0; j < loose_candidates.size(); j++)
        if (16'(loose_candidates[j][1]) == rdata[15:0])
          position = j;
      if (position < 0)
        fail($sformatf("intercept %h during back-to-back updates is not on the model's path", rdata[15:0]));
    end
    stream_pause = 1'b1;
    wait_crossings(2);
    write_register(CAL_CONTROL, control_word(CAL_TILE, 2, CAL_PIXEL, 1'b0));
    read_register(tile_address(CAL_TILE, intercept_address(CAL_PIXEL, 1)), rdata);
    if (rdata[15:0] != 16'(loose_candidates[loose_candidates.size() - 1][1]))
      fail($sformatf("back-to-back updates ended at intercept %h, model %h", rdata[15:0],
                     loose_candidates[loose_candidates.size() - 1][1]));
    tile_words[CAL_TILE][intercept_address(CAL_PIXEL, 1)] = rdata[15:0];
    loose_on = 1'b0;
    wait_crossings(2);
  endtask

  task automatic test_calibration_count();
    int previous;

    // A strobe in every cycle makes every word pixel 0, so the selected pixel
    // hits once a cycle and the count fills in 4,095 cycles, not crossings.
    program_tile(CAL_TILE, 2, 16'h0001);
    program_thresholds(CAL_TILE, 16'd200, 16'd600, 16'd1200);
    program_tile(9, 2, 16'h0001);
    program_thresholds(9, 16'd200, 16'd600, 16'd1200);
    write_tile(CAL_TILE, offset_address(0), 16'h0000);
    write_tile(CAL_TILE, intercept_address(0, 3), 16'd2000);
    hit_pixels[9] = 16'h0001;
    traffic = 1'b1;
    crossing_cycles = 1;
    stream_tile = CAL_TILE;
    stream_pixel = 0;
    stream_pause = 1'b1;
    stream_on = 1'b1;
    cal_exact = 1'b1;
    write_register(CAL_REFERENCE, 32'd400);
    stream_pattern = '{residual_word(450, 200, 0)};
    write_register(CAL_CONTROL, control_word(CAL_TILE, 4095, 0, 1'b1));
    wait_crossings(2);
    send_hits(2000);
    expect_model(HIT_COUNT);
    expect_histogram(3);
    send_hits(2094);
    expect_model(HIT_COUNT);
    expect_model(HISTOGRAM + 16'(HIST_BINS * 3 + 31));
    expect_status();
    previous = updates;
    send_hits(1);
    settle_update();
    if (updates == previous)
      fail("model made no update at the full count");
    expect_status();
    expect_model(HIT_COUNT);
    expect_counted_bins();
    expect_intercepts(CAL_TILE, 0);
  endtask

  // DAMPED STEPS
  // An update takes one hit in each TOT bin of the selected pixel, so that
  // every bin has a median of its own. With code 1000 and thresholds of 200,
  // 600, 1200 and 1500 ps these TOT codes fall in bins 0 to 4.
  localparam int DAMPED_TOTS [NUM_TOT_BINS] = '{20, 100, 250, 420, 500};
  localparam int TOA_SPAN = 3196;   // ps of TOA codes 0 to 1023 at code 1000

  // Residuals are aimed 2 ps into their bin, so that the TOA step of 3.125 ps
  // cannot reach the next one.
  function automatic int median_residual(int median);
    return 4 * (median - HIST_BINS / 2) + 2;
  endfunction

  function automatic int model_intercept(int bin);
    return int'($signed(tile_words[CAL_TILE][intercept_address(CAL_PIXEL, bin)][INTERCEPT_BITS-1:0]));
  endfunction

  // The reference is put in the middle of the TOA range of this update's hits.
  // A TOT bin whose median is below 0 takes no hit.
  task automatic aim_hits(input int medians [NUM_TOT_BINS], input bit move_reference);
    int          lowest;
    int          highest;
    int          reference;
    int          toa_ps;
    logic [29:0] word;

    lowest = 1 << 30;
    highest = -(1 << 30);
    for (int b = 0; b < NUM_TOT_BINS; b++) begin
      if (medians[b] < 0)
        continue;
      toa_ps = median_residual(medians[b]) + model_intercept(b);
      lowest = (toa_ps < lowest) ? toa_ps : lowest;
      highest = (toa_ps > highest) ? toa_ps : highest;
    end
    if (move_reference) begin
      reference = TOA_SPAN / 2 - (lowest + highest) / 2;
      write_register(CAL_REFERENCE, 32'(reference));
    end
    reference = int'($signed(cal_reference));
    if (reference + lowest < 0 || reference + highest > TOA_SPAN)
      fail($sformatf("medians out of reach of the TOA codes at reference %0d", reference));

    stream_pattern.delete();
    for (int b = 0; b < NUM_TOT_BINS; b++) begin
      if (medians[b] < 0)
        continue;
      word = residual_word(DAMPED_TOTS[b], median_residual(medians[b]));
      if (int'(model_bin(CAL_TILE, word)) != b
          || int'(residual_bin(word_time(model_word(CAL_TILE, CAL_PIXEL, word)), cal_reference)) != medians[b])
        fail($sformatf("hit %h misses TOT bin %0d or median %0d", word, b, medians[b]));
      stream_pattern.push_back(word);
    end
    stream_index = 0;
  endtask

  task automatic set_intercepts(input int starts [NUM_TOT_BINS]);
    for (int b = 0; b < NUM_TOT_BINS; b++)
      write_tile(CAL_TILE, intercept_address(CAL_PIXEL, b), 16'(starts[b]));
  endtask

  task automatic finish_update(int previous);
    if (updates == previous)
      fail("model made no update");
    settle_update();
    expect_intercepts(CAL_TILE, CAL_PIXEL);
    expect_status();
    expect_model(HIT_COUNT);
  endtask

  // One update at the given step_shift. With first_hits above 0 the
  // collection starts at first_shift, and CAL_CONTROL is written again after
  // that many hits.
  task automatic damped_update(input int shift, input int medians [NUM_TOT_BINS], input int starts [NUM_TOT_BINS],
                               input int first_shift = 0, input int first_hits = 0);
    int previous;

    set_intercepts(starts);
    aim_hits(medians, 1'b1);
    if (first_hits > 0) begin
      write_register(CAL_CONTROL, control_word(CAL_TILE, NUM_TOT_BINS, CAL_PIXEL, 1'b1, first_shift));
      send_hits(first_hits);
      expect_model(HIT_COUNT);
      for (int b = 0; b < first_hits; b++)
        expect_model(HISTOGRAM + 16'(HIST_BINS * b + medians[b]));
    end
    write_register(CAL_CONTROL, control_word(CAL_TILE, NUM_TOT_BINS, CAL_PIXEL, 1'b1, shift));
    if (first_hits > 0) begin
      expect_model(HIT_COUNT);
      for (int b = 0; b < first_hits; b++)
        expect_model(HISTOGRAM + 16'(HIST_BINS * b + medians[b]));
    end
    previous = updates;
    send_hits(NUM_TOT_BINS);
    finish_update(previous);
  endtask

  // CAL_CONTROL written at a given cycle after the completing hit. Every TOT
  // bin must keep its intercept or take the step of the old step_shift, in
  // bin order, and the update counts only if every bin moved.
  task automatic damped_cancel(int delay, int old_shift, int new_shift, input int medians [NUM_TOT_BINS]);
    int          target;
    int          moved;
    int          nonempty;
    bit          stopped;
    longint      complete;
    logic [15:0] saved [NUM_TOT_BINS];
    logic [15:0] predicted;
    logic [31:0] rdata;
    logic [31:0] status_before;
    logic [31:0] status_after;

    aim_hits(medians, 1'b1);
    write_register(CAL_CONTROL, control_word(CAL_TILE, NUM_TOT_BINS, CAL_PIXEL, 1'b1, old_shift));
    for (int b = 0; b < NUM_TOT_BINS; b++)
      saved[b] = tile_words[CAL_TILE][intercept_address(CAL_PIXEL, b)];
    read_register(STATUS, status_before);
    wait_crossings(1);
    target = stream_sent + NUM_TOT_BINS;
    stream_pause = 1'b0;
    wait (stream_sent >= target);
    stream_pause = 1'b1;
    complete = cycle;
    wait (cycle >= complete + delay);
    write_register(CAL_CONTROL, control_word(CAL_TILE, NUM_TOT_BINS, CAL_PIXEL, 1'b1, new_shift));
    wait (cycle >= complete + UPDATE_SETTLE);

    moved = 0;
    nonempty = 0;
    stopped = 1'b0;
    saturated = saturated_before;
    read_register(STATUS, status_after);
    for (int b = 0; b < NUM_TOT_BINS; b++) begin
      read_register(tile_address(CAL_TILE, intercept_address(CAL_PIXEL, b)), rdata);
      predicted = 16'(move_intercept(saved[b][INTERCEPT_BITS-1:0], 5'(medians[b]), 2'(old_shift)));
      cancelled_bin(bin_saturated[b], saved[b], predicted, rdata[15:0]);
      if (predicted != saved[b]) begin
        nonempty++;
        if (rdata[15:0] == predicted && !stopped)
          moved++;
        else if (rdata[15:0] == saved[b])
          stopped = 1'b1;
        else
          fail($sformatf("TOT bin %0d intercept %h with a write %0d cycles into the update, expected %h or %h", b,
                         rdata[15:0], delay, saved[b], predicted));
      end else if (rdata[15:0] != saved[b]) begin
        fail($sformatf("TOT bin %0d intercept %h, expected %h to stay", b, rdata[15:0], saved[b]));
      end
      tile_words[CAL_TILE][intercept_address(CAL_PIXEL, b)] = rdata[15:0];
    end
    if (status_after[31:16] - status_before[31:16] > 16'd1
        || (status_after[31:16] != status_before[31:16] && moved < nonempty))
      fail($sformatf("updates %0d to %0d with %0d of %0d TOT bins moved", status_before[31:16], status_after[31:16],
                     moved, nonempty));
    $display("CAL_CONTROL written %0d cycles after the completing hit: %0d of %0d TOT bins moved, updates %0d to %0d",
             delay, moved, nonempty, status_before[31:16], status_after[31:16]);
    updates = int'(status_after[31:16]);
    expect_model(HIT_COUNT);
    wait (cycle > stream_pause_until);
  endtask

  // Each line holds step_shift, median, intercept and the intercept moved.
  task automatic check_damped_cases();
    logic [43:0]               cases [2048];
    logic [INTERCEPT_BITS-1:0] moved;
    int                        count;
    for (int k = 0; k < 2048; k++)
      cases[k] = '1;
    $readmemh("tests/cases/damped_moves.hex", cases);
    for (count = 0; count < 2048 && cases[count] !== '1; count++) begin
      moved = move_intercept(cases[count][27:16], cases[count][36:32], cases[count][41:40]);
      if (moved !== cases[count][11:0])
        fail($sformatf("reference move of %h at median %0d and step_shift %0d is %h, the model's %h",
                       cases[count][27:16], cases[count][36:32], cases[count][41:40], moved, cases[count][11:0]));
    end
    if (count < 4 * HIST_BINS)
      fail($sformatf("%0d damped cases read", count));
  endtask

  task automatic test_damped();
    int previous;
    int covered;

    if (!STEP_SHIFT_FIELD) begin
      fail("the damped run needs a design with CAL_CONTROL.step_shift (define TWC_STEP_SHIFT)");
      return;
    end
    check_damped_cases();

    // read back, cleared by the core reset alone
    for (int shift = 0; shift < 4; shift++) begin
      write_register(CAL_CONTROL, control_word(5 * shift, 1000 * shift + 7, 15 - shift, shift % 2, shift) | 32'hfc0e);
      expect_model(CAL_CONTROL);
    end
    cfg_reset();
    expect_model(CAL_CONTROL);
    core_reset();
    expect_model(CAL_CONTROL);

    program_thresholds(CAL_TILE, 16'd200, 16'd600, 16'd1200, 16'd1500);
    write_tile(CAL_TILE, offset_address(CAL_PIXEL), 16'h0000);
    for (int b = 0; b < NUM_TOT_BINS; b++)
      write_tile(CAL_TILE, slope_address(CAL_PIXEL, b), 16'h0000);
    program_pixel(CAL_TILE, CAL_PIXEL + 1, 2);
    hit_pixels[CAL_TILE] = 16'd1 << (CAL_PIXEL + 1);
    cfg_setup = 1'b0;
    traffic = 1'b1;
    stream_tile = CAL_TILE;
    stream_pixel = CAL_PIXEL;
    stream_pause = 1'b1;
    stream_on = 1'b1;
    cal_exact = 1'b1;

    // every step_shift, saturating at both limits
    damped_update(0, '{0, 31, 15, 17, 16}, '{100, -100, 0, 0, 50});
    damped_update(1, '{0, 31, 9, 23, 14}, '{-2046, -2048, -1500, -1000, -2047});
    damped_update(2, '{31, 0, 1, 20, 15}, '{2040, 2047, 1500, 2047, 2046});
    damped_update(3, '{15, 16, 17, 0, 31}, '{0, 5, -5, -2045, 100});
    damped_update(3, '{13, 1, 30, 3, 19}, '{2047, 2044, 2041, 2047, 2046});

    // field change alone between two updates
    aim_hits('{13, 1, 30, 3, 19}, 1'b0);
    write_register(CAL_CONTROL, control_word(CAL_TILE, NUM_TOT_BINS, CAL_PIXEL, 1'b1, 1));
    previous = updates;
    send_hits(NUM_TOT_BINS);
    finish_update(previous);

    // CAL_CONTROL written during a collection restarts it at the new step_shift
    damped_update(3, '{0, 31, 2, 29, 16}, '{0, 0, 0, 0, 0}, 1, 3);

    // CAL_CONTROL written while the update runs
    damped_cancel(60, 3, 0, '{0, 31, 4, 28, 8});
    damped_cancel(130, 2, 1, '{31, 0, 28, 4, 24});

    covered = 0;
    for (int shift = 0; shift < 4; shift++)
      for (int m = 0; m < HIST_BINS; m++)
        covered += int'(update_seen[shift][m]);
    if (!update_seen[3][15] || !update_seen[3][16] || !update_seen[3][17] || !limit_seen[0] || !limit_seen[1])
      fail("damped updates missed medians 15 to 17 at step_shift 3 or a limit");
    $display("damped updates: %0d pairs of step_shift and median, both limits reached", covered);
    write_register(CAL_CONTROL, control_word(CAL_TILE, NUM_TOT_BINS, CAL_PIXEL, 1'b0));
    stream_on = 1'b0;
  endtask

  // PORT
  localparam int PORT_TEST_TILE  = 3;
  localparam int PORT_TEST_PIXEL = 6;
  localparam int PHASE_BINS      = 16;
  localparam int UPDATE_MOVE     = 60;   // intercept step of an update whose median is residual bin 31

  // phase of every cfg_clk edge that samples a request, against clk
  bit      phase_watch = 1'b0;
  realtime clk_rise = 0;
  realtime clk_rise_before = 0;
  int      phase_hits [PHASE_BINS] = '{default: 0};
  int      phase_coincident = 0;

  always @(posedge clk) begin
    clk_rise_before = clk_rise;
    clk_rise = $realtime;
  end

  // At a shared edge clk_rise may or may not be updated yet, and either way
  // the phase folds to 0.
  always @(posedge cfg_clk)
    if (phase_watch && reg_req && clk_rise_before > 0) begin
      realtime period;
      realtime phase;
      int      bin;
      period = clk_rise - clk_rise_before;
      phase = $realtime - clk_rise;
      if (phase >= period)
        phase -= period;
      bin = int'($floor(phase / period * PHASE_BINS));
      phase_hits[(bin < PHASE_BINS) ? bin : PHASE_BINS - 1]++;
      if (phase < 0.0005)
        phase_coincident++;
    end

  // Once a hit of the watched pixel has used the new word, no hit loaded 14 or
  // more cycles later may use the old one.
  bit          order_watch = 1'b0;
  int          order_tile = 0;
  int          order_pixel = 0;
  int          order_address = 0;
  logic [15:0] order_old = '0;
  logic [15:0] order_new = '0;
  longint      order_raised = 0;
  longint      order_first_new = -1;
  bit          order_old_late = 1'b0;   // a hit loaded after the request rose used the old word
  int          order_both = 0;          // writes that showed both words in hits loaded after the request rose

  always @(negedge clk)
    if (order_watch && lb_data[32*order_tile + 31] && lb_data[32*order_tile + 27 +: 4] == 4'(order_pixel)) begin
      longint      capture;
      int          index;
      int          addresses [RELEVANT];
      relevant_t   values;
      logic [31:0] with_old;
      logic [31:0] with_new;
      logic [31:0] actual;
      capture = cycle - OUTPUT_DELAY;
      index = int'(capture % HISTORY);
      if (capture >= 0 && capture_cycle[index] == capture && !capture_killed[index]) begin
        relevant_addresses(order_pixel, addresses);
        values = current_values(order_tile, order_pixel);
        for (int i = 0; i < RELEVANT; i++)
          if (addresses[i] == order_address)
            values[i] = order_old;
        with_old = evaluate(capture_word[index][order_tile], order_pixel, values);
        for (int i = 0; i < RELEVANT; i++)
          if (addresses[i] == order_address)
            values[i] = order_new;
        with_new = evaluate(capture_word[index][order_tile], order_pixel, values);
        actual = lb_data[32*order_tile +: 32];
        if (with_old != with_new) begin
          if (actual == with_new && order_first_new < 0) begin
            order_first_new = capture;
            if (order_old_late)
              order_both++;
          end
          if (actual == with_old) begin
            order_old_late |= capture >= order_raised;
            if (order_first_new >= 0 && capture > order_first_new + READ_RANK - 1)
              fail($sformatf("hit of cycle %0d used the old word %h after the hit of cycle %0d used the new %h",
                             capture, order_old, order_first_new, order_new));
          end
        end
      end
    end

  // The top counts a hit about twenty cycles after its word is loaded, so a
  // read while hits arrive may trail the model by one hit.
  task automatic expect_count_between(logic [15:0] address, inout int last);
    int          lowest;
    int          highest;
    logic [31:0] rdata;
    lowest = int'(model_register(address));
    read_register(address, rdata);
    highest = int'(model_register(address));
    if (int'(rdata) < lowest - 1 || int'(rdata) > highest || int'(rdata) < last)
      fail($sformatf("register %h reads %0d while hits arrive, model %0d to %0d, last read %0d", address,
                     rdata, lowest, highest, last));
    last = int'(rdata);
  endtask

  function automatic void add_path(logic [INTERCEPT_BITS-1:0] start, int bin);
    intercepts_t path;
    int          value;
    for (int b = 0; b < NUM_TOT_BINS; b++)
      path[b] = tile_words[PORT_TEST_TILE][intercept_address(PORT_TEST_PIXEL, b)][INTERCEPT_BITS-1:0];
    value = int'($signed(start));
    while (value <= int'(INTERCEPT_MAX)) begin
      path[bin] = INTERCEPT_BITS'(value);
      loose_candidates.push_back(path);
      value += UPDATE_MOVE;
    end
  endfunction

  function automatic bit on_path(logic [31:0] rdata, int start, int last);
    int value;
    value = int'($signed(rdata[INTERCEPT_BITS-1:0]));
    return rdata[31:INTERCEPT_BITS] == '0 && value >= last && value >= start && (value - start) % UPDATE_MOVE == 0;
  endfunction

  // Holds the request from the first cfg_clk cycle after the reset ends
  // (0 core, 1 register port, 2 both) to its acknowledge.
  task automatic access_after_reset(int which, bit write, logic [15:0] address, logic [31:0] data,
                                    logic [31:0] mask = 32'hffff_ffff);
    int          open_tile;
    int          open_word;
    int          waited;
    logic [31:0] expected;
    bit          acked;

    // Held together, both resets last the four cfg_clk cycles that the port
    // needs, far longer than the core's minimum, and end at once.
    if (which != 0) begin
      @(negedge cfg_clk);
      cfg_rst_n <= 1'b0;
    end
    if (which != 1) begin
      @(posedge clk);
      core_reset_hold = 1'b1;
    end
    if (which == 0)
      wait_cycles(RESET_CYCLES);
    else
      repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
    if (which != 1) begin
      core_reset_hold = 1'b0;
      @(posedge rst_n);
    end
    cfg_rst_n <= 1'b1;
    expected = model_register(address);
    open_tile = -1;
    if (write)
      model_write(address, data, open_tile, open_word);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= write ? data : $urandom();

    acked = 1'b0;
    waited = 0;
    while (!acked && waited < ACCESS_LIMIT) begin
      @(negedge cfg_clk);
      waited++;
      if (reg_ack) begin
        acked = 1'b1;
        if ((reg_rdata & mask) != ((write ? 32'h0 : expected) & mask))
          fail($sformatf("%s of %h after reset %0d: reg_rdata %h, expected %h (mask %h)", write ? "write" : "read",
                         address, which, reg_rdata, write ? 32'h0 : expected, mask));
      end
    end
    if (!acked)
      fail($sformatf("no reg_ack for an access in the first cycle after reset %0d", which));
    @(negedge cfg_clk);
    reg_req <= 1'b0;
    if (open_tile >= 0)
      close_change(open_tile, open_word);
    if (write)
      expect_model(address);
  endtask

  task automatic test_port();
    localparam int TILE = PORT_TEST_TILE;
    localparam int PIXEL = PORT_TEST_PIXEL;
    int          addresses [RELEVANT];
    int          last;
    int          start;
    int          moved_bins [3] = '{0, 0, 0};   // cancelled updates by TOT bins moved
    int          count_read;
    int          bin_read;
    int          target;
    longint      complete;
    logic [31:0] rdata;
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [15:0] saved [2];
    bit          moved [2];
    string       message;

    phase_watch = 1'b1;

    // back-to-back accesses, the request held from one to the next
    port_hold = 1'b1;
    program_thresholds(TILE, 16'd200, 16'd600, 16'd1200, 16'd2600);
    program_pixel(TILE, PIXEL, 2);
    relevant_addresses(PIXEL, addresses);
    foreach (addresses[i])
      expect_tile(TILE, addresses[i]);
    write_register(CAL_CONTROL, control_word(TILE, 77, PIXEL, 1'b0));
    expect_model(CAL_CONTROL);

    // the same read again with nothing changed is a second access
    expect_model(CAL_CONTROL);

    // two writes to one word, the last stands
    write_tile(TILE, offset_address(PIXEL), 16'h0123);
    write_tile(TILE, offset_address(PIXEL), 16'h0456);
    expect_tile(TILE, offset_address(PIXEL));
    write_register(CAL_REFERENCE, 32'h0000_1111);
    write_register(CAL_REFERENCE, 32'h0000_0222);
    expect_model(CAL_REFERENCE);
    port_release();

    // coefficient writes against the pipeline, at the signed-off period, so
    // that hits of the pixel are in flight between a request and its write
    cfg_period_ns = CFG_SIGNOFF_NS;
    hit_pixels[TILE] = 16'd1 << PIXEL;
    traffic = 1'b1;
    wait_crossings(2);
    order_tile = TILE;
    order_pixel = PIXEL;
    order_address = offset_address(PIXEL);
    order_watch = 1'b1;
    for (int i = 0; i < 12; i++) begin
      order_old = tile_words[TILE][order_address];
      order_new = 16'($urandom()) & width_mask(OFFSET_BITS);
      order_first_new = -1;
      order_old_late = 1'b0;
      order_raised = cycle;
      write_tile(TILE, order_address, order_new);
      wait_cycles(int'($urandom_range(0, 40)));
    end
    write_tile(TILE, threshold_address(1), 16'd650);
    write_tile(TILE, intercept_address(PIXEL, 2), 16'($urandom()));
    write_tile(TILE, slope_address(PIXEL, 4), 16'($urandom()));
    wait_crossings(2);
    order_watch = 1'b0;
    $display("offset rewritten under traffic: %0d of 12 writes showed the old and the new word after the request",
             order_both);

    // histogram reads while hits arrive
    cfg_period_ns = PORT_CFG_NS;
    traffic = 1'b0;
    stream_tile = TILE;
    stream_pixel = PIXEL;
    stream_pattern = '{pixel_word(1'b1, CAL_CODE, 100, 500)};
    stream_index = 0;
    stream_pause = 1'b1;
    stream_on = 1'b1;
    cal_exact = 1'b1;
    write_register(CAL_REFERENCE, 32'h0000_4000);
    write_register(CAL_CONTROL, control_word(TILE, 4095, PIXEL, 1'b1));
    wait_crossings(2);
    stream_pause = 1'b0;
    port_hold = 1'b1;
    count_read = -1;
    bin_read = -1;
    for (int i = 0; i < 6; i++) begin
      expect_count_between(HIT_COUNT, count_read);
      expect_count_between(HISTOGRAM + 16'(HIST_BINS + HIST_BINS - 1), bin_read);
    end
    port_release();
    stream_pause = 1'b1;
    wait_crossings(2);
    repeat (2) begin
      expect_model(HIT_COUNT);
      expect_model(HISTOGRAM + 16'(HIST_BINS + HIST_BINS - 1));
    end

    // register port against back-to-back updates of TOT bin 1
    // A count of 1 starts an update at every counted hit, and every residual
    // falls in bin 31, so each update adds 60 ps. A read must find the
    // intercept on that path from the last value written.
    cal_exact = 1'b0;
    write_tile(TILE, intercept_address(PIXEL, 1), 16'(-1600));
    write_tile(TILE, intercept_address(PIXEL + 1, 1), 16'h0000);
    write_register(CAL_CONTROL, control_word(TILE, 1, PIXEL, 1'b1));
    loose_candidates.delete();
    add_path(12'(-1600), 1);
    loose_tile = TILE;
    loose_pixel = PIXEL;
    loose_on = 1'b1;
    start = -1600;
    last = -1600;
    read_register(STATUS, status_before);
    wait_crossings(2);
    stream_pause = 1'b0;
    for (int i = 0; i < 9; i++) begin
      if (i % 3 == 2) begin
        // a step of 270 ps keeps the new path off the old one
        start = (last - 270 < -2000) ? last + 270 : last - 270;
        add_path(12'(start), 1);
        last = start;
        write_tile(TILE, intercept_address(PIXEL, 1), 16'(start));
      end
      read_register(tile_address(TILE, intercept_address(PIXEL, 1)), rdata);
      if (!on_path(rdata, start, last))
        fail($sformatf("intercept reads %h during updates, expected %0d + %0d k and at least %0d", rdata,
                       start, UPDATE_MOVE, last));
      last = int'($signed(rdata[INTERCEPT_BITS-1:0]));
      write_tile(TILE, intercept_address(PIXEL + 1, 1), 16'($urandom()));
      expect_tile(TILE, intercept_address(PIXEL + 1, 1));
    end
    stream_pause = 1'b1;
    write_register(CAL_CONTROL, control_word(TILE, 1, PIXEL, 1'b0));
    wait_crossings(2);
    read_register(tile_address(TILE, intercept_address(PIXEL, 1)), rdata);
    if (!on_path(rdata, start, last))
      fail($sformatf("intercept ends at %h after updates, expected %0d + %0d k and at least %0d", rdata, start,
                     UPDATE_MOVE, last));
    tile_words[TILE][intercept_address(PIXEL, 1)] = rdata[15:0];
    loose_on = 1'b0;
    read_register(STATUS, rdata);
    updates = int'(rdata[31:16]);
    $display("register port against updates: %0d updates, intercept of TOT bin 1 at %0d",
             rdata[31:16] - status_before[31:16], last);
    expect_status();

    // a clearing write at steps through an update of TOT bins 1 and 3
    // The update moves bin 1 before bin 3, so a cancel may leave neither, bin 1
    // alone or both moved, and it counts only if both moved.
    stream_pattern = '{pixel_word(1'b1, CAL_CODE, 100, 500), pixel_word(1'b1, CAL_CODE, 450, 500)};
    for (int k = 0; k < 5; k++) begin
      write_register(CAL_CONTROL, control_word(TILE, 2, PIXEL, 1'b1));
      saved[0] = tile_words[TILE][intercept_address(PIXEL, 1)];
      saved[1] = tile_words[TILE][intercept_address(PIXEL, 3)];
      read_register(STATUS, status_before);
      wait_crossings(1);
      stream_index = 0;
      target = stream_sent + 2;
      stream_pause = 1'b0;
      wait (stream_sent >= target);
      stream_pause = 1'b1;
      complete = cycle;
      wait (cycle >= complete + 40 * k);
      case (k)
        0, 4: write_register(CAL_REFERENCE, 32'h0000_4000);
        1: write_register(CAL_CONTROL, control_word(TILE, 2, PIXEL, 1'b0));
        2: write_tile(TILE, threshold_address(3), tile_words[TILE][threshold_address(3)]);
        default: write_tile(TILE, slope_address(PIXEL, 0), tile_words[TILE][slope_address(PIXEL, 0)]);
      endcase
      wait (cycle >= complete + UPDATE_SETTLE);
      foreach (saved[j]) begin
        read_register(tile_address(TILE, intercept_address(PIXEL, 1 + 2 * j)), rdata);
        moved[j] = rdata[15:0] == 16'(move_intercept(saved[j][INTERCEPT_BITS-1:0], 5'd31));
        cancelled_bin(SATURATED_FIELD && move_saturates(saved[j][INTERCEPT_BITS-1:0], 5'd31, 2'd0), saved[j],
                      16'(move_intercept(saved[j][INTERCEPT_BITS-1:0], 5'd31)), rdata[15:0]);
        if (!moved[j] && rdata[15:0] != saved[j])
          fail($sformatf("TOT bin %0d intercept %h after a cancelled update, expected %h or its step",
                         1 + 2 * j, rdata[15:0], saved[j]));
        tile_words[TILE][intercept_address(PIXEL, 1 + 2 * j)] = rdata[15:0];
      end
      if (moved[1] && !moved[0])
        fail("cancelled update moved TOT bin 3 but not TOT bin 1");
      read_register(STATUS, status_after);
      if (status_after[31:16] - status_before[31:16] > 16'd1
          || (status_after[31:16] != status_before[31:16] && !(moved[0] && moved[1])))
        fail($sformatf("updates %0d to %0d with TOT bins moved %0d %0d", status_before[31:16],
                       status_after[31:16], moved[0], moved[1]));
      updates = int'(status_after[31:16]);
      cal_clear();
      expect_status();
      expect_model(HIT_COUNT);
      expect_model(HISTOGRAM + 16'(HIST_BINS + HIST_BINS - 1));
      expect_model(HISTOGRAM + 16'(3 * HIST_BINS + HIST_BINS - 1));
      moved_bins[int'(moved[0]) + int'(moved[1])]++;
    end
    $display("clearing writes through an update: %0d left both TOT bins, %0d moved one, %0d moved both",
             moved_bins[0], moved_bins[1], moved_bins[2]);
    stream_on = 1'b0;
    traffic = 1'b1;

    // an access in the first cfg_clk cycle after each reset ends
    cfg_period_ns = CFG_SIGNOFF_NS;
    write_register(CAL_CONTROL, control_word(TILE, 99, PIXEL, 1'b0));
    for (int which = 0; which < 3; which++) begin
      access_after_reset(which, 1'b1, CAL_REFERENCE, {16'($urandom()), 16'(1000 + which)});
      write_register(CAL_CONTROL, control_word(TILE, 99 + which, PIXEL, 1'b0));
      access_after_reset(which, 1'b0, CAL_CONTROL, '0);
      access_after_reset(which, 1'b1, tile_address(TILE, offset_address(PIXEL)), 32'($urandom()));
      access_after_reset(which, 1'b0, tile_address(TILE, slope_address(PIXEL, 2)), '0);
    end
    wait_crossings(2);
    expect_status();

    phase_watch = 1'b0;
    message = "";
    foreach (phase_hits[i]) begin
      message = {message, $sformatf(" %0d", phase_hits[i])};
      if (phase_hits[i] == 0)
        fail($sformatf("no request edge of cfg_clk fell in sixteenth %0d of the clk period", i));
    end
    $display("request edges of cfg_clk in each sixteenth of the clk period:%s, %0d on a clk edge", message,
             phase_coincident);
  endtask

  // SATURATION FLAG
  localparam int FLAG_POLLS       = 100;   // STATUS reads that one update may take
  localparam int FLAG_EDGE_READS  = 40;    // pairs of reads across the update of the set-edge check
  localparam int CLEAR_FIRST      = 44;    // first cycle of the clearing write after the completing hit
  localparam int CLEAR_STEP       = 4;
  localparam int CLEAR_WRITES     = 8;
  localparam int RESET_INTO_SET   = 58;    // cycle of the core reset after the completing hit

  // Each line holds step_shift, median, intercept and whether the move saturates.
  task automatic check_saturated_cases();
    logic [31:0] cases [1024];
    int          count;
    for (int k = 0; k < 1024; k++)
      cases[k] = '1;
    $readmemh("tests/cases/saturated_moves.hex", cases);
    for (count = 0; count < 1024 && cases[count] !== '1; count++)
      if (move_saturates(cases[count][15:4], cases[count][24:20], cases[count][29:28]) !== cases[count][0])
        fail($sformatf("reference says %0d for the move of %h at median %0d and step_shift %0d, the model %0d",
                       move_saturates(cases[count][15:4], cases[count][24:20], cases[count][29:28]),
                       cases[count][15:4], cases[count][24:20], cases[count][29:28], cases[count][0]));
    if (count < 4 * HIST_BINS)
      fail($sformatf("%0d saturation cases read", count));
  endtask

  // Every update of this run starts with a clearing write, so the next hits
  // need not wait out the model's quiet time once the update is counted.
  task automatic wait_update();
    logic [31:0] rdata;
    int          polls;
    polls = 0;
    do begin
      read_register(STATUS, rdata);
      polls++;
    end while ((rdata[31:16] != 16'(updates) || rdata[3]) && polls < FLAG_POLLS);
    if (rdata[31:16] != 16'(updates) || rdata[3])
      fail($sformatf("update not counted after %0d STATUS reads, last %h", polls, rdata));
    stream_pause_until = cycle;
  endtask

  // One update at the given step_shift from the given intercepts. A TOT bin
  // whose median is below 0 takes no hit and keeps its intercept.
  task automatic flag_update(input int shift, input int medians [NUM_TOT_BINS], input int starts [NUM_TOT_BINS]);
    int hits;
    int previous;
    hits = 0;
    for (int b = 0; b < NUM_TOT_BINS; b++)
      if (medians[b] >= 0) begin
        write_tile(CAL_TILE, intercept_address(CAL_PIXEL, b), 16'(starts[b]));
        hits++;
      end
    aim_hits(medians, 1'b1);
    write_register(CAL_CONTROL, control_word(CAL_TILE, hits, CAL_PIXEL, 1'b1, shift));
    previous = updates;
    send_hits(hits);
    if (updates == previous)
      fail("model made no update");
    wait_update();
    for (int b = 0; b < NUM_TOT_BINS; b++)
      if (medians[b] >= 0)
        expect_tile(CAL_TILE, intercept_address(CAL_PIXEL, b));
    expect_model(STATUS);
  endtask

  // TOT bin 1 saturates and bins 2 to 4 do not. STATUS and bin 1's intercept
  // are read in turn while the update runs. Accesses are performed one at a
  // time and never inside a read-modify-write, so a STATUS read after a read
  // of the new intercept must show the flag, and one before a read of the old
  // intercept must not. Nothing at the pins tells the edge inside the
  // read-modify-write itself.
  task automatic flag_edge();
    int          medians [NUM_TOT_BINS] = '{-1, 31, 20, 12, 20};
    int          starts [NUM_TOT_BINS] = '{0, 2000, 0, 0, 0};
    logic [31:0] status_reads [$];
    logic [15:0] intercept_reads [$];
    logic [31:0] rdata;
    logic [15:0] old_value;
    logic [15:0] new_value;
    int          previous;
    int          target;
    int          cleared_inside;
    int          set_inside;
    bit          done;
    bit          pending;

    for (int b = 1; b < NUM_TOT_BINS; b++)
      write_tile(CAL_TILE, intercept_address(CAL_PIXEL, b), 16'(starts[b]));
    aim_hits(medians, 1'b1);
    write_register(CAL_CONTROL, control_word(CAL_TILE, 4, CAL_PIXEL, 1'b1));
    old_value = 16'(starts[1]);
    new_value = 16'(move_intercept(INTERCEPT_BITS'(starts[1]), 5'd31));
    previous = updates;
    wait_crossings(1);
    target = stream_sent + 4;
    stream_pause = 1'b0;
    wait (stream_sent >= target);
    stream_pause = 1'b1;

    port_hold = 1'b1;
    do begin
      read_register(STATUS, rdata);
      status_reads.push_back(rdata);
      read_register(tile_address(CAL_TILE, intercept_address(CAL_PIXEL, 1)), rdata);
      intercept_reads.push_back(rdata[15:0]);
      if (rdata[15:0] != old_value && rdata[15:0] != new_value)
        fail($sformatf("intercept %h during the update, expected %h or %h", rdata[15:0], old_value, new_value));
    end while ((status_reads[$][31:16] != 16'(updates) || status_reads[$][3])
               && status_reads.size() < FLAG_EDGE_READS);
    port_release();
    stream_pause_until = cycle;

    // STATUS read i comes between intercept reads i - 1 and i.
    cleared_inside = 0;
    set_inside = 0;
    foreach (status_reads[i]) begin
      done = 1'b0;
      pending = 1'b0;
      foreach (intercept_reads[j]) begin
        if (j < i && intercept_reads[j] == new_value)
          done = 1'b1;
        if (j >= i && intercept_reads[j] == old_value)
          pending = 1'b1;
      end
      if (done && !status_reads[i][4])
        fail($sformatf("STATUS %h after the saturated intercept was read back", status_reads[i]));
      if (pending && status_reads[i][4])
        fail($sformatf("STATUS %h before the saturating read-modify-write", status_reads[i]));
      if (pending && status_reads[i][3])
        cleared_inside++;
      if (done && status_reads[i][3] && status_reads[i][31:16] == 16'(previous))
        set_inside++;
    end
    if (cleared_inside == 0 || set_inside == 0)
      fail($sformatf("%0d STATUS reads showed the update clear and %0d set, each must be seen", cleared_inside,
                     set_inside));
    $display("set edge: %0d read pairs, %0d with the update running and the flag clear, %0d with it set",
             status_reads.size(), cleared_inside, set_inside);
    expect_intercepts(CAL_TILE, CAL_PIXEL);
    expect_model(STATUS);
  endtask

  // A clearing STATUS write raised at a sweep of cycles after the hit that
  // completes a saturating update. A write that is performed first leaves
  // the flag set by the update. One that arrives during the read-modify-write
  // waits for it, so its access is longer and the flag ends clear.
  task automatic clear_against_update();
    logic [31:0] rdata;
    longint      complete;
    int          shortest;
    int          span;
    int          target;
    int          ended_set;
    int          waited;
    bit          last_set;
    string       message;

    write_tile(CAL_TILE, intercept_address(CAL_PIXEL, 2), 16'd2040);
    aim_hits('{-1, -1, 31, -1, -1}, 1'b1);
    write_register(STATUS, 32'h0000_0010);
    shortest = int'(access_last - access_first);
    ended_set = 0;
    waited = 0;
    last_set = 1'b1;
    message = "";
    for (int k = 0; k < CLEAR_WRITES; k++) begin
      write_tile(CAL_TILE, intercept_address(CAL_PIXEL, 2), 16'd2040);
      write_register(CAL_CONTROL, control_word(CAL_TILE, 1, CAL_PIXEL, 1'b1));
      stream_index = 0;
      wait_crossings(1);
      target = stream_sent + 1;
      stream_pause = 1'b0;
      wait (stream_sent >= target);
      stream_pause = 1'b1;
      complete = cycle;
      wait (cycle >= complete + CLEAR_FIRST + CLEAR_STEP * k);
      write_register(STATUS, 32'h0000_0010);
      span = int'(access_last - access_first);
      wait_update();
      read_register(STATUS, rdata);
      if (span > shortest && rdata[4])
        fail($sformatf("clearing write %0d cycles after the hit waited %0d cycles and the flag is still set",
                       CLEAR_FIRST + CLEAR_STEP * k, span - shortest));
      if (rdata[4] && !last_set)
        fail($sformatf("clearing write %0d cycles after the hit left the flag set, an earlier one cleared it",
                       CLEAR_FIRST + CLEAR_STEP * k));
      ended_set += int'(rdata[4]);
      waited += int'(span > shortest);
      last_set = rdata[4];
      message = {message, $sformatf(" %0d:%0d%s", CLEAR_FIRST + CLEAR_STEP * k, rdata[4],
                                    (span > shortest) ? "w" : "")};
      saturated = rdata[4];
      expect_tile(CAL_TILE, intercept_address(CAL_PIXEL, 2));
      expect_model(STATUS);
      if (rdata[4])
        write_register(STATUS, 32'h0000_0010);
    end
    if (ended_set == 0 || ended_set == CLEAR_WRITES || waited == 0)
      fail($sformatf("clearing writes: %0d of %0d left the flag set and %0d waited, each outcome must be seen",
                     ended_set, CLEAR_WRITES, waited));
    $display("clearing write against a saturating update (cycle:flag, w where it waited):%s", message);
  endtask

  task automatic test_saturated();
    int          medians [NUM_TOT_BINS];
    int          starts [NUM_TOT_BINS];
    int          high;
    int          low;
    int          rise;
    int          fall;
    int          target;
    longint      complete;
    logic [31:0] rdata;
    logic [15:0] saved;

    if (!SATURATED_FIELD) begin
      fail("the saturated run needs a design with STATUS.saturated (define TWC_SATURATED_FLAG)");
      return;
    end
    check_saturated_cases();

    // first read after the start-up resets, whatever the flag held before them
    expect_status();

    program_thresholds(CAL_TILE, 16'd200, 16'd600, 16'd1200, 16'd1500);
    write_tile(CAL_TILE, offset_address(CAL_PIXEL), 16'h0000);
    for (int b = 0; b < NUM_TOT_BINS; b++)
      write_tile(CAL_TILE, slope_address(CAL_PIXEL, b), 16'h0000);
    program_pixel(CAL_TILE, CAL_PIXEL + 1, 2);
    hit_pixels[CAL_TILE] = 16'd1 << (CAL_PIXEL + 1);
    cfg_setup = 1'b0;
    traffic = 1'b1;
    stream_tile = CAL_TILE;
    stream_pixel = CAL_PIXEL;
    stream_pause = 1'b1;
    stream_on = 1'b1;
    cal_exact = 1'b1;

    // sums that end exactly on a limit, then one past it, at every step_shift
    // The steps are put in variables first, because Verilator gave 0 for a
    // call of damped_step inside the assignment pattern of a task argument.
    for (int shift = 0; shift < 4; shift++) begin
      high = damped_step(5'd31, 2'(shift));
      low = damped_step(5'd0, 2'(shift));
      rise = damped_step(5'd17, 2'(shift));
      fall = damped_step(5'd15, 2'(shift));
      flag_update(shift, '{31, 16, 15, 17, 0}, '{2047 - high, 2047, 2047, 2047 - rise, 2047});
      flag_update(shift, '{0, 16, 17, 15, 31}, '{-2048 - low, -2048, -2048, -2048 - fall, -2048});
      if (saturated)
        fail($sformatf("updates that end on a limit at step_shift %0d saturate in the model", shift));
      medians = '{default: -1};
      starts = '{default: 0};
      medians[shift + 1] = 31;
      starts[shift + 1] = 2048 - high;
      flag_update(shift, medians, starts);
      if (!saturated)
        fail($sformatf("update one past +2047 at step_shift %0d does not saturate in the model", shift));
      write_register(STATUS, 32'h0000_0010);
      expect_model(STATUS);
      medians = '{default: -1};
      medians[shift] = 0;
      starts[shift] = -2049 - low;
      flag_update(shift, medians, starts);
      if (!saturated)
        fail($sformatf("update one past -2048 at step_shift %0d does not saturate in the model", shift));
      if (shift == 0) begin
        // writes that leave the flag
        write_register(STATUS, 32'h0000_0000);
        expect_model(STATUS);
        write_register(STATUS, 32'hffff_ffef);
        expect_model(STATUS);

        // strobe_error and saturated clear apart
        source_jump = 5;
        wait_crossings(2);
        expect_model(STATUS);
        write_register(STATUS, 32'h0000_0002);
        expect_model(STATUS);
        source_jump = 5;
        wait_crossings(2);
        write_register(STATUS, 32'h0000_0010);
        expect_model(STATUS);
        write_register(STATUS, 32'h0000_0002);
      end else begin
        write_register(STATUS, 32'h0000_0010);
      end
      expect_model(STATUS);
    end

    flag_edge();
    write_register(STATUS, 32'h0000_0010);
    clear_against_update();

    // register-port reset alone leaves the flag, core reset clears it in mid-traffic
    // Each update starts on a limit with the flag clear and steps past it. The
    // write back then leaves the intercept as it was, so only the flag shows
    // that the sum saturated.
    medians = '{default: -1};
    starts = '{default: 0};
    medians[4] = 31;
    starts[4] = 2047;
    flag_update(0, medians, starts);
    if (!saturated)
      fail("update from +2047 with a positive step does not saturate in the model");
    access_after_reset(1, 1'b0, STATUS, '0);
    access_after_reset(0, 1'b0, STATUS, '0, 32'hffff_fffe);
    medians[4] = 0;
    starts[4] = -2048;
    flag_update(0, medians, starts);
    if (!saturated)
      fail("update from -2048 with a negative step does not saturate in the model");
    access_after_reset(2, 1'b0, STATUS, '0, 32'hffff_fffe);

    // core reset while a saturating update runs
    medians[4] = 31;
    saved = 16'd2030;
    write_tile(CAL_TILE, intercept_address(CAL_PIXEL, 4), saved);
    aim_hits(medians, 1'b1);
    write_register(CAL_CONTROL, control_word(CAL_TILE, 1, CAL_PIXEL, 1'b1));
    wait_crossings(1);
    target = stream_sent + 1;
    stream_pause = 1'b0;
    wait (stream_sent >= target);
    stream_pause = 1'b1;
    complete = cycle;
    wait (cycle >= complete + RESET_INTO_SET);
    access_after_reset(0, 1'b0, STATUS, '0, 32'hffff_fffe);
    read_register(tile_address(CAL_TILE, intercept_address(CAL_PIXEL, 4)), rdata);
    if (rdata[15:0] != saved && rdata[15:0] != 16'd2047)
      fail($sformatf("intercept %h after a core reset in its update, expected %h or 7ff", rdata[15:0], saved));
    tile_words[CAL_TILE][intercept_address(CAL_PIXEL, 4)] = rdata[15:0];
    stream_pause_until = cycle;
    wait_crossings(2);
    expect_status();
    stream_on = 1'b0;
  endtask

  // PORT RESETS
  localparam int          STALL_TILE      = CAL_TILE;   // its pixel 0 hits in every cycle
  localparam int          STALL_PIXEL     = 0;
  localparam logic [15:0] STALL_BIN       = HISTOGRAM + 16'(2 * HIST_BINS + 16);   // TOT bin 2, residual bin 16
  localparam int          STALL_REFERENCE = 1600;
  localparam int          STALL_LIMIT     = 150;   // clk cycles of hits after a read is raised
  localparam int          HIT_LAG         = 32;    // hits between the pins and the histogram, with margin
  localparam int          CUT_STARTS      = 16;    // cfg_clk cycles past the reg_ack of a tile access
  localparam int          CORE_STARTS     = 44;    // clk cycles past the reg_ack of a top-register read
  localparam logic [31:0] CONTROL_PATTERN = 32'hf0ff_0311;

  localparam int CUT_TILE   = 4;    // word written by the access that is cut off
  localparam int NEW_TILE   = 2;    // word written or read after the reset
  localparam int CUT_WORD   = 'h003;
  localparam int NEW_WORD   = 'h007;

  function automatic void drive_request(bit write, logic [15:0] address, logic [31:0] data);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= write ? data : $urandom();
  endfunction

  task automatic await_ack(output logic [31:0] rdata, output bit acked);
    int waited;
    acked = 1'b0;
    rdata = '0;
    waited = 0;
    while (!acked && waited < ACCESS_LIMIT) begin
      @(negedge cfg_clk);
      waited++;
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
      end
    end
    @(negedge cfg_clk);
    reg_req <= 1'b0;
  endtask

  // Register-port reset into an access
  // A register-port reset falls start cfg_clk cycles after a request is
  // raised, and the master drops the request with it. In the first cycle
  // after the reset the master raises a new access, which must be performed
  // and acknowledged with its own data. The access cut off may or may not
  // have been performed.
  task automatic cut_access(bit old_read, bit new_write, int start);
    logic [15:0] old_address;
    logic [15:0] new_address;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [31:0] old_expected;
    logic [31:0] rdata;
    int          open_tile;
    int          open_word;
    bit          old_acked;
    bit          acked;
    string       old_name;
    string       new_name;

    old_address = old_read ? STALL_BIN : tile_address(CUT_TILE, CUT_WORD);
    old_expected = old_read ? model_register(STALL_BIN) : '0;
    old_value = tile_words[CUT_TILE][CUT_WORD];
    new_address = tile_address(NEW_TILE, new_write ? NEW_WORD : NEW_WORD + 1);
    new_value = (tile_words[NEW_TILE][NEW_WORD] ^ 16'(1 + $urandom_range(0, 'hffe))) & width_mask(OFFSET_BITS);

    @(negedge cfg_clk);
    drive_request(!old_read, old_address, {16'($urandom()), ~old_value & width_mask(OFFSET_BITS)});
    old_acked = 1'b0;
    for (int age = 1; age <= start + CFG_RESET_CYCLES; age++) begin
      @(negedge cfg_clk);
      if (old_acked)
        reg_req <= 1'b0;
      if (reg_ack) begin
        if (old_acked || age > start + 2)
          fail($sformatf("reg_ack in cfg_clk cycle %0d of a register-port reset from cycle %0d", age - start,
                         start));
        old_acked = 1'b1;
        if (reg_rdata != old_expected)
          fail($sformatf("access to %h acknowledged with %h, expected %h, reset at cycle %0d", old_address,
                         reg_rdata, old_expected, start));
      end
      if (age == start) begin
        cfg_rst_n <= 1'b0;
        reg_req <= 1'b0;
      end
    end

    cfg_rst_n <= 1'b1;
    open_tile = -1;
    if (new_write)
      model_write(new_address, {16'($urandom()), new_value}, open_tile, open_word);
    drive_request(new_write, new_address, {16'($urandom()), new_value});
    await_ack(rdata, acked);
    if (open_tile >= 0)
      close_change(open_tile, open_word);
    new_name = new_write ? "write" : "read";
    old_name = old_read ? "histogram read" : "tile write";
    if (!acked)
      fail($sformatf("no reg_ack for the %s of %h after a register-port reset at cycle %0d", new_name,
                     new_address, start));
    else if (rdata != (new_write ? '0 : model_register(new_address)))
      fail($sformatf("%s of %h after a register-port reset at cycle %0d of a %s acknowledged with %h, expected %h",
                     new_name, new_address, start, old_name, rdata, new_write ? '0 : model_register(new_address)));

    if (new_write)
      expect_model(new_address);
    if (!old_read) begin
      read_register(old_address, rdata);
      if (rdata[15:0] != old_value && rdata[15:0] != (~old_value & width_mask(OFFSET_BITS)))
        fail($sformatf("tile word %h reads %h after a write cut off at cycle %0d, expected %h or %h", old_address,
                       rdata, start, old_value, ~old_value & width_mask(OFFSET_BITS)));
      tile_words[CUT_TILE][CUT_WORD] = rdata[15:0];
    end
  endtask

  // Core reset into a read
  // A core reset of the minimum length falls step / 2 clk cycles after a read
  // of CAL_CONTROL is raised. The read is raised at a cfg_clk edge in one of
  // two windows of the clk phase, half a period apart, so that from step to
  // step the reset moves by less than a clk period whatever the drift between
  // the clocks. The core's read data after the reset then lands in the last
  // clk cycle before the front end's loading edge at some step. The read
  // returns the written value or the reset value. The write runs at the clk
  // period to save time.
  localparam realtime PHASE_LOW   = 0.1;   // ns after the rising edge of clk
  localparam realtime PHASE_WIDTH = 0.35;

  task automatic read_across_core_reset(int step);
    logic [31:0] rdata;
    realtime     low;
    bit          acked;

    cfg_period_ns = period_ns;
    write_register(CAL_CONTROL, CONTROL_PATTERN);
    cfg_period_ns = CFG_SIGNOFF_NS;
    low = PHASE_LOW + ((step % 2 == 0) ? period_ns / 2.0 : 0.0);
    do
      @(negedge cfg_clk);
    while ($realtime - clk_rise < low || $realtime - clk_rise >= low + PHASE_WIDTH);

    drive_request(1'b0, CAL_CONTROL, '0);
    fork
      await_ack(rdata, acked);
      begin
        wait_cycles(step / 2);
        core_reset();
      end
    join
    if (!acked)
      fail($sformatf("no reg_ack for a read of CAL_CONTROL with a core reset at step %0d", step));
    else if (rdata != CONTROL_PATTERN && rdata != '0)
      fail($sformatf("CAL_CONTROL reads %h with a core reset at step %0d, expected %h or 0", rdata, step,
                     CONTROL_PATTERN));
  endtask

  // Reads while hits arrive in every cycle
  // The stream stops STALL_LIMIT clk cycles after the call, so that a read
  // that waits for a cycle without hits still ends. The value must be one
  // that the register held while the read was open.
  task automatic read_while_hits(logic [15:0] address);
    logic [31:0] rdata;
    int          lowest;
    int          highest;
    bit          done;

    lowest = int'(model_register(address)) - HIT_LAG;
    done = 1'b0;
    fork
      begin
        read_register(address, rdata);
        highest = int'(model_register(address));
        done = 1'b1;
      end
      begin
        for (int k = 0; k < STALL_LIMIT && !done; k++)
          @(posedge clk);
        stream_pause = 1'b1;
      end
    join
    if (int'(rdata) < lowest || int'(rdata) > highest)
      fail($sformatf("register %h reads %0d with a hit in every cycle, expected %0d to %0d", address, rdata,
                     (lowest < 0) ? 0 : lowest, highest));
  endtask

  // Register-port reset into a histogram read held by hits
  // The reset falls start cfg_clk cycles after the read is first sampled. The
  // new access (0 tile write, 1 CAL_REFERENCE write, 2 tile read) is raised in
  // the first cycle after the reset, and the hits stop three cycles later.
  task automatic reset_into_held_read(int start, int kind);
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] rdata;
    int          lowest;
    int          open_tile;
    int          open_word;
    bit          old_acked;
    bit          acked;
    string       name;

    if (tile_words[NEW_TILE][NEW_WORD] != 16'h0123)
      write_tile(NEW_TILE, NEW_WORD, 16'h0123);
    stream_pause = 1'b0;
    wait_cycles(40);

    @(negedge cfg_clk);
    drive_request(1'b0, STALL_BIN, '0);
    lowest = int'(model_register(STALL_BIN)) - HIT_LAG;
    old_acked = 1'b0;
    for (int age = 0; age <= start + CFG_RESET_CYCLES; age++) begin
      @(negedge cfg_clk);
      if (old_acked)
        reg_req <= 1'b0;
      if (reg_ack) begin
        old_acked = 1'b1;
        if (age > start + 2)
          fail($sformatf("reg_ack in cfg_clk cycle %0d of a register-port reset", age - start));
        if (int'(reg_rdata) < lowest || reg_rdata > model_register(STALL_BIN))
          fail($sformatf("histogram read acknowledged with %0d before a reset, expected %0d to %0d", reg_rdata,
                         lowest, model_register(STALL_BIN)));
      end
      if (age == start) begin
        cfg_rst_n <= 1'b0;
        reg_req <= 1'b0;
      end
    end

    cfg_rst_n <= 1'b1;
    address = (kind == 1) ? CAL_REFERENCE : tile_address(NEW_TILE, offset_address(NEW_WORD));
    data = (kind == 1) ? 32'(STALL_REFERENCE + 100) : 32'h0000_0abc;
    expected = (kind == 2) ? 32'h0000_0123 : '0;
    name = (kind == 2) ? "read" : "write";
    open_tile = -1;
    if (kind != 2)
      model_write(address, data, open_tile, open_word);
    drive_request(kind != 2, address, data);
    fork
      await_ack(rdata, acked);
      begin
        repeat (3) @(negedge cfg_clk);
        stream_pause = 1'b1;
      end
    join
    if (open_tile >= 0)
      close_change(open_tile, open_word);
    if (!acked)
      fail($sformatf("no reg_ack for the access to %h after a reset into a held histogram read", address));
    else if (rdata != expected)
      fail($sformatf("%s of %h after a reset at cycle %0d of a held histogram read acknowledged with %h, expected %h",
                     name, address, start, rdata, expected));

    expect_model(address);
    if (kind == 1) begin
      write_register(CAL_REFERENCE, 32'(STALL_REFERENCE));
      wait_crossings(1);
    end
  endtask

  task automatic test_port_resets();
    logic [29:0] word;

    // a hit of pixel 0 in TOT bin 2, residual bin 16
    program_thresholds(STALL_TILE, 16'd200, 16'd600, 16'd1200, 16'd1500);
    program_pixel(STALL_TILE, STALL_PIXEL, 2);
    write_tile(STALL_TILE, offset_address(STALL_PIXEL), 16'h0000);
    write_register(CAL_REFERENCE, 32'(STALL_REFERENCE));
    word = residual_word(DAMPED_TOTS[2], median_residual(16), STALL_PIXEL);
    if (int'(model_bin(STALL_TILE, word)) != 2
        || residual_bin(word_time(model_word(STALL_TILE, STALL_PIXEL, word)), cal_reference) != 5'd16)
      fail($sformatf("hit %h misses TOT bin 2 or residual bin 16", word));
    write_tile(CUT_TILE, CUT_WORD, 16'h0456);
    write_tile(NEW_TILE, NEW_WORD, 16'h0123);
    write_tile(NEW_TILE, NEW_WORD + 1, 16'h0789);
    stream_tile = STALL_TILE;
    stream_pixel = STALL_PIXEL;
    stream_pattern = '{word};
    stream_index = 0;
    stream_pause = 1'b1;
    stream_on = 1'b1;
    cal_exact = 1'b1;
    write_register(CAL_CONTROL, control_word(STALL_TILE, 0, STALL_PIXEL, 1'b1));
    send_hits(5);

    // register-port reset in every cycle of a tile write and a histogram read,
    // with cfg_clk following clk
    for (int start = 1; start <= CUT_STARTS; start++)
      for (int kind = 0; kind < 4; kind++)
        cut_access(kind[1], kind[0], start);
    expect_model(STALL_BIN);
    expect_tile(CUT_TILE, CUT_WORD);

    // core reset in every clk cycle of a read, at the signed-off periods
    cfg_period_ns = CFG_SIGNOFF_NS;
    cfg_setup = 1'b0;
    wait (!cfg_follow);
    for (int step = 0; step < 2 * CORE_STARTS; step++)
      read_across_core_reset(step);

    // histogram read and HIT_COUNT with a hit in every cycle
    crossing_cycles = 1;
    wait_crossings(2);
    write_register(CAL_CONTROL, control_word(STALL_TILE, 0, STALL_PIXEL, 1'b1));
    wait_crossings(1);
    stream_pause = 1'b0;
    wait_cycles(40);
    read_while_hits(STALL_BIN);
    read_while_hits(HIT_COUNT);
    stream_pause = 1'b1;

    // register-port reset into a histogram read held by hits, with the
    // faster cfg_clk of the port run to save time
    cfg_period_ns = PORT_CFG_NS;
    write_register(CAL_CONTROL, control_word(STALL_TILE, 0, STALL_PIXEL, 1'b1));
    wait_crossings(1);
    for (int start = 0; start <= 4; start++)
      for (int kind = 0; kind < 3; kind++)
        reset_into_held_read(start, kind);
    stream_on = 1'b0;
  endtask

  // POWER-UP
  // The first accesses after the start-up resets, and hits of one pixel
  task automatic test_power_up();
    expect_model(CAL_CONTROL);
    expect_model(CAL_REFERENCE);
    expect_status();
    program_tile(0, 0, 16'h0001);
    expect_tile(0, offset_address(0));
    hit_pixels[0] = 16'h0001;
    traffic = 1'b1;
    wait_crossings(2);
    expect_status();
  endtask

  // MAIN
  // Each test runs in a process of its own, because one process for the whole
  // sequence inlines every task into one function that takes far longer to
  // compile than the rest of the bench.
  string test_name = "workload";
  real   run_cfg_ns;
  int    seed = 1;
  event  start;
  bit    test_known = 1'b0;
  bit    test_done = 1'b0;

  initial begin
    @start;
    if (test_name == "workload") begin
      test_known = 1'b1;
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    @start;
    if (test_name == "extremes") begin
      test_known = 1'b1;
      test_extremes();
      test_done = 1'b1;
    end
  end

  initial begin
    @start;
    if (test_name == "registers") begin
      test_known = 1'b1;
      test_registers();
      test_done = 1'b1;
    end
  end

  initial begin
    @start;
    if (test_name == "strobe") begin
      test_known = 1'b1;
      test_strobe();
      test_done = 1'b1;
    end
  end

  initial begin
    @start;
    if (test_name == "resets") begin
      test_known = 1'b1;
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    @start;
    if (test_name == "calibration") begin
      test_known = 1'b1;
      test_calibration();
      test_done = 1'b1;
    end
  end

  initial begin
    @start;
    if (test_name == "calibration_count") begin
      test_known = 1'b1;
      test_calibration_count();
      test_done = 1'b1;
    end
  end

  initial begin
    @start;
    if (test_name == "port") begin
      test_known = 1'b1;
      test_port();
      test_done = 1'b1;
    end
  end

  initial begin
    @start;
    if (test_name == "damped") begin
      test_known = 1'b1;
      test_damped();
      test_done = 1'b1;
    end
  end

  initial begin
    @start;
    if (test_name == "saturated") begin
      test_known = 1'b1;
      test_saturated();
      test_done = 1'b1;
    end
  end

  initial begin
    @start;
    if (test_name == "power_up") begin
      test_known = 1'b1;
      test_power_up();
      test_done = 1'b1;
    end
  end

  initial begin
    @start;
    if (test_name == "port_resets") begin
      test_known = 1'b1;
      test_port_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cfg_free = $value$plusargs("cfg_period_ns=%f", cfg_period_ns) || $test$plusargs("slow_setup")
               || test_name == "port" || test_name == "port_resets";
    if (test_name == "port" && !$test$plusargs("cfg_period_ns="))
      cfg_period_ns = PORT_CFG_NS;
    if ($test$plusargs("slow_setup") || test_name == "port")
      cfg_setup = 1'b0;
    strobe_hold = (test_name == "strobe");

    // After a start at the minimum reset lengths, cfg_clk keeps running free,
    // at the clk period where the run would have followed clk.
    minimum_resets = $test$plusargs("minimum_resets");
    run_cfg_ns = (cfg_free && !cfg_setup) ? cfg_period_ns : period_ns;
    if (minimum_resets) begin
      cfg_free = 1'b1;
      cfg_setup = 1'b0;
      cfg_period_ns = CFG_SIGNOFF_NS;
    end
    start_up();
    if (minimum_resets)
      cfg_period_ns = run_cfg_ns;
    ->start;
    @(posedge clk);
    if (!test_known) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
    wait (test_done);
    wait_crossings(3);
    if (hit_words_checked == 0 && test_name != "registers")
      fail("no hit word was checked");
    $display("checked %0d hit words in %0d cycles, %0d errors", hit_words_checked, cycle, errors);
`ifdef TWC_PORT_PROBES
    $display("longest timed access %0.3f ns to %h, limit %0.3f ns, least margin %0.3f ns, %0d accesses timed",
             longest_access, longest_address, longest_limit, least_margin, accesses_timed);
`endif
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(($test$plusargs("slow_setup") ? 4.0 : 1.0) * WATCHDOG_NS);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
