// Time-walk correction of one group of sixteen pixels, one word per cycle.
module twc_tile
  import twc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [29:0]              pix_data,
  input  logic [4:0]               seq_slot,
  output logic [31:0]              lb_data,

  input  logic                     csr_sel,
  input  logic                     csr_we,
  input  logic [CSR_ADDR_BITS-1:0] csr_addr,
  input  logic [CSR_DATA_BITS-1:0] csr_wdata,
  output logic [CSR_DATA_BITS-1:0] csr_rdata,

  input  logic                     cal_select,
  input  logic [3:0]               cal_pixel,
  output logic                     cal_valid,
  output logic [BIN_BITS-1:0]      cal_bin,
  output logic [TIME_BITS-1:0]     cal_time,

  input  logic                     scan_en,
  input  logic [TILE_CHAINS-1:0]   scan_in,   // chains are stitched in the layout
  output logic [TILE_CHAINS-1:0]   scan_out
);

  localparam int PIXEL_BITS     = $clog2(NUM_PIXELS);
  localparam int TOA_PS_BITS    = TOA_BITS + WIDTH_BITS;
  localparam int TOT_PS_BITS    = TOT_BITS + WIDTH_BITS;
  localparam int PS_FRACTION    = 10;
  localparam int SLOPE_FRACTION = 8;
  localparam int FRACTION_BITS  = PS_FRACTION + SLOPE_FRACTION;
  localparam int WALK_BITS      = SLOPE_BITS + TOT_PS_BITS;
  localparam int SUM_BITS       = 42;  // |t| stays below 2^41
  localparam int BASE_BITS      = SUM_BITS - SLOPE_FRACTION;
  localparam int HALF_BITS      = SUM_BITS - FRACTION_BITS + 1;
  localparam int ROUNDED_BITS   = SUM_BITS - FRACTION_BITS;
  localparam int WORD_BITS      = 31;  // output word without its hit flag
  localparam int TIME_LSB       = 12;

  localparam logic signed [ROUNDED_BITS-1:0] TIME_MAX = (1 <<< (TIME_BITS - 1)) - 1;
  localparam logic signed [ROUNDED_BITS-1:0] TIME_MIN = -(1 <<< (TIME_BITS - 1));

  assign scan_out = '0;

  // HIT FLAGS
  logic rank_hit [0:LATENCY-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < LATENCY; r++) begin
        rank_hit[r] <= 1'b0;
      end
    end else begin
      rank_hit[0] <= pix_data[PIX_HIT_BIT] && (seq_slot < 5'(NUM_PIXEL_SLOTS));
      for (int r = 1; r < LATENCY; r++) begin
        rank_hit[r] <= rank_hit[r-1];
      end
    end
  end

  // RANK 0 AND WORD FIELDS
  // Rank 0 loads in every cycle, because a gate enabled from the pins would
  // open too late for its registers.
  logic [CODE_BITS-1:0]  rank0_code;
  logic [0:12][PIXEL_BITS-1:0] rank_pixel;
  logic [0:12][TOT_BITS-1:0]   rank_tot;
  logic [0:8][TOA_BITS-1:0]    rank_toa;
  logic [1:12]                 rank_code_zero;
  logic [BIN_BITS-1:0]         rank10_bin;
  logic [BIN_BITS-1:0]         rank11_bin;
  logic [BIN_BITS-1:0]         rank12_bin;
  logic [BIN_BITS-1:0]         rank13_bin;
  logic [BIN_BITS-1:0]         rank14_bin;

  always_ff @(posedge clk) begin
    rank0_code    <= pix_data[PIX_CODE_LSB +: CODE_BITS];
    rank_tot[0]   <= pix_data[PIX_TOT_LSB +: TOT_BITS];
    rank_toa[0]   <= pix_data[PIX_TOA_LSB +: TOA_BITS];
    rank_pixel[0] <= seq_slot[PIXEL_BITS-1:0];
  end

  // RANKS 1 TO 12, WORD FIELDS
  // From rank 1 on, each group of a rank loads only when the word that reaches
  // it is a hit.
  for (genvar r = 1; r <= 12; r++) begin : field_rank
    logic field_clk;

    twc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rank_hit[r-1]),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      rank_pixel[r] <= rank_pixel[r-1];
      rank_tot[r]   <= rank_tot[r-1];
    end

    if (r == 1) begin : first
      always_ff @(posedge field_clk) begin
        rank_code_zero[1] <= (rank0_code == '0);
      end
    end else begin : later
      always_ff @(posedge field_clk) begin
        rank_code_zero[r] <= rank_code_zero[r-1];
      end
    end

    if (r <= 8) begin : toa
      always_ff @(posedge field_clk) begin
        rank_toa[r] <= rank_toa[r-1];
      end
    end

    if (r == 11) begin : bin
      always_ff @(posedge field_clk) begin
        rank11_bin <= rank10_bin;
      end
    end
  end

  // RANKS 1 TO 8, BIN WIDTH
  logic [WIDTH_BITS-1:0] rank8_width;

  twc_reciprocal u_reciprocal (
    .clk     (clk),
    .scan_en (scan_en),
    .hit     ({rank_hit[7], rank_hit[6], rank_hit[5], rank_hit[4],
               rank_hit[3], rank_hit[2], rank_hit[1], rank_hit[0]}),
    .code    (rank0_code),
    .width   (rank8_width)
  );

  // COEFFICIENTS AND TILE BUS
  logic [CSR_DATA_BITS-1:0]  write_data;
  logic [NUM_PIXELS-1:0]     offset_write;
  logic [NUM_PIXELS-1:0][NUM_TOT_BINS-1:0] slope_write;
  logic [NUM_PIXELS-1:0][NUM_TOT_BINS-1:0] intercept_write;
  logic [NUM_THRESHOLDS-1:0] threshold_write;

  logic [OFFSET_BITS-1:0]    offset_word    [NUM_PIXELS];
  logic [SLOPE_BITS-1:0]     slope_word     [NUM_PIXELS][NUM_TOT_BINS];
  logic [INTERCEPT_BITS-1:0] intercept_word [NUM_PIXELS][NUM_TOT_BINS];
  logic [THRESHOLD_BITS-1:0] threshold_word [NUM_THRESHOLDS];

  logic [OFFSET_BITS-1:0]    rank9_offset;
  logic [SLOPE_BITS-1:0]     rank9_slope     [NUM_TOT_BINS];
  logic [INTERCEPT_BITS-1:0] rank9_intercept [NUM_TOT_BINS];

  twc_tile_bus u_tile_bus (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .csr_sel         (csr_sel),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rdata       (csr_rdata),
    .write_data      (write_data),
    .offset_write    (offset_write),
    .slope_write     (slope_write),
    .intercept_write (intercept_write),
    .threshold_write (threshold_write),
    .offset_word     (offset_word),
    .slope_word      (slope_word),
    .intercept_word  (intercept_word),
    .threshold_word  (threshold_word)
  );

  twc_coef_store u_coef_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write_data      (write_data),
    .offset_write    (offset_write),
    .slope_write     (slope_write),
    .intercept_write (intercept_write),
    .threshold_write (threshold_write),
    .offset_word     (offset_word),
    .slope_word      (slope_word),
    .intercept_word  (intercept_word),
    .threshold_word  (threshold_word),
    .rank7_hit       (rank_hit[7]),
    .rank8_hit       (rank_hit[8]),
    .rank7_pixel     (rank_pixel[7]),
    .rank9_offset    (rank9_offset),
    .rank9_slope     (rank9_slope),
    .rank9_intercept (rank9_intercept)
  );

  // RANK 9, TOA AND TOT IN PS
  // Wide registers are split between two gates, because a gate drives its
  // registers' clock pins directly and its slew grows with their number.
  logic [TOA_PS_BITS-1:0] rank9_toa_ps;
  logic [TOT_PS_BITS-1:0] rank9_tot_ps;
  logic [TOA_PS_BITS-1:0] toa_product;
  logic [TOT_PS_BITS-1:0] tot_product;

  assign toa_product = TOA_PS_BITS'(rank_toa[8]) * TOA_PS_BITS'(rank8_width);
  assign tot_product = TOT_PS_BITS'(rank_tot[8]) * TOT_PS_BITS'(rank8_width);

  for (genvar h = 0; h < 2; h++) begin : rank9_half
    localparam int TOA_LSB   = h * (TOA_PS_BITS / 2);
    localparam int TOA_WIDTH = (h == 0) ? TOA_PS_BITS / 2 : TOA_PS_BITS - TOA_PS_BITS / 2;
    localparam int TOT_LSB   = h * (TOT_PS_BITS / 2);
    localparam int TOT_WIDTH = (h == 0) ? TOT_PS_BITS / 2 : TOT_PS_BITS - TOT_PS_BITS / 2;

    logic toa_clk;
    logic tot_clk;

    twc_clock_gate u_toa_gate (
      .clk         (clk),
      .enable      (rank_hit[8]),
      .test_enable (scan_en),
      .gated_clk   (toa_clk)
    );

    twc_clock_gate u_tot_gate (
      .clk         (clk),
      .enable      (rank_hit[8]),
      .test_enable (scan_en),
      .gated_clk   (tot_clk)
    );

    always_ff @(posedge toa_clk) begin
      rank9_toa_ps[TOA_LSB +: TOA_WIDTH] <= toa_product[TOA_LSB +: TOA_WIDTH];
    end

    always_ff @(posedge tot_clk) begin
      rank9_tot_ps[TOT_LSB +: TOT_WIDTH] <= tot_product[TOT_LSB +: TOT_WIDTH];
    end
  end

  // RANK 10, BIN AND OFFSET
  logic [BIN_BITS-1:0]       bin;
  logic [SLOPE_BITS-1:0]     bin_slope;
  logic [INTERCEPT_BITS-1:0] bin_intercept;

  always_comb begin
    bin = '0;
    for (int k = 0; k < NUM_THRESHOLDS; k++) begin
      if (rank9_tot_ps[TOT_PS_BITS-1:PS_FRACTION] >= (TOT_PS_BITS - PS_FRACTION)'(threshold_word[k])) begin
        bin = bin + 1'b1;
      end
    end
  end

  always_comb begin
    bin_slope     = rank9_slope[0];
    bin_intercept = rank9_intercept[0];
    for (int b = 1; b < NUM_TOT_BINS; b++) begin
      if (bin == BIN_BITS'(b)) begin
        bin_slope     = rank9_slope[b];
        bin_intercept = rank9_intercept[b];
      end
    end
  end

  logic [SLOPE_BITS-1:0]     rank10_slope;
  logic [INTERCEPT_BITS-1:0] rank10_intercept;
  logic [TOT_PS_BITS-1:0]    rank10_tot_ps;
  logic [BASE_BITS-1:0]      rank10_base;  // ps with 10 fraction bits
  logic [BASE_BITS-1:0]      base;
  logic                      rank10_select_clk;

  assign base = BASE_BITS'(rank9_toa_ps) - (BASE_BITS'($signed(rank9_offset)) << PS_FRACTION);

  twc_clock_gate u_rank10_select_gate (
    .clk         (clk),
    .enable      (rank_hit[9]),
    .test_enable (scan_en),
    .gated_clk   (rank10_select_clk)
  );

  always_ff @(posedge rank10_select_clk) begin
    rank10_bin       <= bin;
    rank10_slope     <= bin_slope;
    rank10_intercept <= bin_intercept;
  end

  for (genvar h = 0; h < 2; h++) begin : rank10_half
    localparam int TOT_LSB    = h * (TOT_PS_BITS / 2);
    localparam int TOT_WIDTH  = (h == 0) ? TOT_PS_BITS / 2 : TOT_PS_BITS - TOT_PS_BITS / 2;
    localparam int BASE_LSB   = h * (BASE_BITS / 2);
    localparam int BASE_WIDTH = (h == 0) ? BASE_BITS / 2 : BASE_BITS - BASE_BITS / 2;

    logic tot_clk;
    logic base_clk;

    twc_clock_gate u_tot_gate (
      .clk         (clk),
      .enable      (rank_hit[9]),
      .test_enable (scan_en),
      .gated_clk   (tot_clk)
    );

    twc_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (rank_hit[9]),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge tot_clk) begin
      rank10_tot_ps[TOT_LSB +: TOT_WIDTH] <= rank9_tot_ps[TOT_LSB +: TOT_WIDTH];
    end

    always_ff @(posedge base_clk) begin
      rank10_base[BASE_LSB +: BASE_WIDTH] <= base[BASE_LSB +: BASE_WIDTH];
    end
  end

  // RANK 11, WALK PRODUCT AND INTERCEPT
  logic signed [WALK_BITS-1:0] rank11_walk;
  logic [BASE_BITS-1:0]        rank11_base;
  logic [WALK_BITS-1:0]        walk;
  logic [BASE_BITS-1:0]        intercept_base;
  logic                        rank11_bin_clk;

  assign walk           = WALK_BITS'($signed(rank10_slope)) * WALK_BITS'($signed({1'b0, rank10_tot_ps}));
  assign intercept_base = rank10_base - (BASE_BITS'($signed(rank10_intercept)) << PS_FRACTION);

  for (genvar h = 0; h < 2; h++) begin : rank11_half
    localparam int WALK_LSB   = h * (WALK_BITS / 2);
    localparam int WALK_WIDTH = (h == 0) ? WALK_BITS / 2 : WALK_BITS - WALK_BITS / 2;
    localparam int BASE_LSB   = h * (BASE_BITS / 2);
    localparam int BASE_WIDTH = (h == 0) ? BASE_BITS / 2 : BASE_BITS - BASE_BITS / 2;

    logic walk_clk;
    logic base_clk;

    twc_clock_gate u_walk_gate (
      .clk         (clk),
      .enable      (rank_hit[10]),
      .test_enable (scan_en),
      .gated_clk   (walk_clk)
    );

    twc_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (rank_hit[10]),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge walk_clk) begin
      rank11_walk[WALK_LSB +: WALK_WIDTH] <= walk[WALK_LSB +: WALK_WIDTH];
    end

    always_ff @(posedge base_clk) begin
      rank11_base[BASE_LSB +: BASE_WIDTH] <= intercept_base[BASE_LSB +: BASE_WIDTH];
    end
  end

  // RANK 12, CORRECTED TIME
  logic [HALF_BITS-1:0] rank12_time;  // t in ps with one fraction bit
  logic [HALF_BITS-1:0] time_sum;

  assign time_sum = HALF_BITS'(({rank11_base, SLOPE_FRACTION'(0)} - SUM_BITS'(rank11_walk))
                               >> (FRACTION_BITS - 1));

  for (genvar h = 0; h < 2; h++) begin : rank12_half
    localparam int TIME_LSB   = h * (HALF_BITS / 2);
    localparam int TIME_WIDTH = (h == 0) ? HALF_BITS / 2 : HALF_BITS - HALF_BITS / 2;

    logic time_clk;

    twc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rank_hit[11]),
      .test_enable (scan_en),
      .gated_clk   (time_clk)
    );

    always_ff @(posedge time_clk) begin
      rank12_time[TIME_LSB +: TIME_WIDTH] <= time_sum[TIME_LSB +: TIME_WIDTH];
    end

    if (h == 0) begin : bin
      always_ff @(posedge time_clk) begin
        rank12_bin <= rank11_bin;
      end
    end
  end

  // RANK 13, ROUND, SATURATE AND PACK
  logic signed [ROUNDED_BITS-1:0] rounded;
  logic                           saturated;
  logic [TIME_BITS-1:0]           corrected_time;
  logic [WORD_BITS-1:0]           packed_word;

  always_comb begin
    rounded        = $signed(rank12_time[HALF_BITS-1:1]) + ROUNDED_BITS'(rank12_time[0]);
    saturated      = (rounded > TIME_MAX) || (rounded < TIME_MIN);
    corrected_time = rounded[TIME_BITS-1:0];
    if (saturated) begin
      corrected_time = rounded[ROUNDED_BITS-1] ? TIME_MIN[TIME_BITS-1:0] : TIME_MAX[TIME_BITS-1:0];
    end
    packed_word[WORD_BITS-1:1] = {rank_pixel[12], corrected_time, rank_tot[12], saturated, rank_code_zero[12]};
    packed_word[0]             = ~(^packed_word[WORD_BITS-1:1]);  // hit flag counts as a one
  end

  // RANKS 13 AND 14
  // Rank 14 stays a register, because the calibration tap reads it.
  localparam int WORD_HALF = WORD_BITS / 2;

  logic [WORD_BITS-1:0] rank13_word;
  logic [WORD_BITS-1:0] rank14_word;

  for (genvar h = 0; h < 2; h++) begin : word_half
    localparam int LSB   = h * WORD_HALF;
    localparam int WIDTH = (h == 0) ? WORD_HALF : WORD_BITS - WORD_HALF;

    logic rank13_clk;
    logic rank14_clk;

    twc_clock_gate u_rank13_gate (
      .clk         (clk),
      .enable      (rank_hit[12]),
      .test_enable (scan_en),
      .gated_clk   (rank13_clk)
    );

    twc_clock_gate u_rank14_gate (
      .clk         (clk),
      .enable      (rank_hit[13]),
      .test_enable (scan_en),
      .gated_clk   (rank14_clk)
    );

    always_ff @(posedge rank13_clk) begin
      rank13_word[LSB +: WIDTH] <= packed_word[LSB +: WIDTH];
    end

    always_ff @(posedge rank14_clk) begin
      rank14_word[LSB +: WIDTH] <= rank13_word[LSB +: WIDTH];
    end

    if (h == 1) begin : bin
      always_ff @(posedge rank13_clk) begin
        rank13_bin <= rank12_bin;
      end

      always_ff @(posedge rank14_clk) begin
        rank14_bin <= rank13_bin;
      end
    end
  end

  // RANKS 15 TO 27, CIRCULAR BUFFER
  // A hit word at rank 14 is written into the entry that the pointer selects,
  // and the pointer returns to that entry after exactly 13 cycles, when the
  // word's hit flag reaches rank 27. The entry is read and rewritten at the
  // same edge.
  localparam int DELAY_ENTRIES = LATENCY - TAP_RANK;
  localparam int POINTER_BITS  = $clog2(DELAY_ENTRIES);

  logic [POINTER_BITS-1:0]  delay_pointer;
  logic [DELAY_ENTRIES-1:0][WORD_BITS-1:0] delay_entry;
  logic [DELAY_ENTRIES-1:0] delay_select;
  logic [WORD_BITS-1:0]     delay_read;

  always_ff @(posedge clk) begin
    if (!rst_n || (delay_pointer >= POINTER_BITS'(DELAY_ENTRIES - 1))) begin
      delay_pointer <= '0;
    end else begin
      delay_pointer <= delay_pointer + POINTER_BITS'(1);
    end
  end

  for (genvar e = 0; e < DELAY_ENTRIES; e++) begin : entry
    logic write;
    logic low_clk;
    logic high_clk;

    assign delay_select[e] = (delay_pointer == POINTER_BITS'(e));
    assign write           = rank_hit[TAP_RANK-1] && delay_select[e];

    twc_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    twc_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      delay_entry[e][WORD_HALF-1:0] <= rank14_word[WORD_HALF-1:0];
    end

    always_ff @(posedge high_clk) begin
      delay_entry[e][WORD_BITS-1:WORD_HALF] <= rank14_word[WORD_BITS-1:WORD_HALF];
    end
  end

  // The read select is 0 without a hit, so the mux gives 0 for an empty slot.
  always_comb begin
    delay_read = '0;
    for (int e = 0; e < DELAY_ENTRIES; e++) begin
      if (rank_hit[LATENCY-1] && delay_select[e]) begin
        delay_read = delay_read | delay_entry[e];
      end
    end
  end

  // RANK 28, OUTPUT REGISTER
  logic [31:0] rank28_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank28_word <= '0;
    end else begin
      rank28_word <= {rank_hit[LATENCY-1], delay_read};
    end
  end

  assign lb_data = rank28_word;

  // CALIBRATION TAP
  logic                  tap_select;
  logic [PIXEL_BITS-1:0] tap_pixel;
  logic                  tap_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_select <= 1'b0;
    end else begin
      tap_select <= cal_select;
    end
  end

  always_ff @(posedge clk) begin
    tap_pixel <= cal_pixel;
  end

  assign tap_match = rst_n && tap_select && rank_hit[TAP_RANK-1]
                     && (rank14_word[WORD_BITS-1 -: PIXEL_BITS] == tap_pixel);

  logic                 rank15_tap_valid;
  logic [BIN_BITS-1:0]  rank15_tap_bin;
  logic [TIME_BITS-1:0] rank15_tap_time;

  always_ff @(posedge clk) begin
    rank15_tap_valid <= tap_match;
    rank15_tap_bin   <= tap_match ? rank14_bin : '0;
    rank15_tap_time  <= tap_match ? rank14_word[TIME_LSB +: TIME_BITS] : '0;
  end

  assign cal_valid = rank15_tap_valid;
  assign cal_bin   = rank15_tap_bin;
  assign cal_time  = rank15_tap_time;

  // ASSERTIONS
  // The state before the first reset is random, so the checks are armed by it.
  logic checks_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  // A reset only removes hits in flight, so every hit at rank 28 must have
  // been a hit at rank 0 exactly 28 cycles before, whatever the resets did.
  fixed_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    rank28_word[31] |-> $past(rank_hit[0], LATENCY))
    else $error("hit at rank %0d without a hit at rank 0 %0d cycles before", LATENCY, LATENCY);

endmodule
