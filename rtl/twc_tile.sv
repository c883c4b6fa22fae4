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
  logic [CODE_BITS-1:0]  rank0_code;
  logic [PIXEL_BITS-1:0] rank_pixel     [0:12];
  logic [TOT_BITS-1:0]   rank_tot       [0:12];
  logic [TOA_BITS-1:0]   rank_toa       [0:8];
  logic                  rank_code_zero [1:12];

  always_ff @(posedge clk) begin
    rank0_code    <= pix_data[PIX_CODE_LSB +: CODE_BITS];
    rank_tot[0]   <= pix_data[PIX_TOT_LSB +: TOT_BITS];
    rank_toa[0]   <= pix_data[PIX_TOA_LSB +: TOA_BITS];
    rank_pixel[0] <= seq_slot[PIXEL_BITS-1:0];

    rank_code_zero[1] <= (rank0_code == '0);
    for (int r = 1; r <= 12; r++) begin
      rank_pixel[r] <= rank_pixel[r-1];
      rank_tot[r]   <= rank_tot[r-1];
    end
    for (int r = 2; r <= 12; r++) begin
      rank_code_zero[r] <= rank_code_zero[r-1];
    end
    for (int r = 1; r <= 8; r++) begin
      rank_toa[r] <= rank_toa[r-1];
    end
  end

  // RANKS 1 TO 8, BIN WIDTH
  logic [WIDTH_BITS-1:0] rank8_width;

  twc_reciprocal u_reciprocal (
    .clk   (clk),
    .code  (rank0_code),
    .width (rank8_width)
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
    .rank7_pixel     (rank_pixel[7]),
    .rank9_offset    (rank9_offset),
    .rank9_slope     (rank9_slope),
    .rank9_intercept (rank9_intercept)
  );

  // RANK 9, TOA AND TOT IN PS
  logic [TOA_PS_BITS-1:0] rank9_toa_ps;
  logic [TOT_PS_BITS-1:0] rank9_tot_ps;

  always_ff @(posedge clk) begin
    rank9_toa_ps <= TOA_PS_BITS'(rank_toa[8]) * TOA_PS_BITS'(rank8_width);
    rank9_tot_ps <= TOT_PS_BITS'(rank_tot[8]) * TOT_PS_BITS'(rank8_width);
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

  logic [BIN_BITS-1:0]       rank_bin [10:14];
  logic [SLOPE_BITS-1:0]     rank10_slope;
  logic [INTERCEPT_BITS-1:0] rank10_intercept;
  logic [TOT_PS_BITS-1:0]    rank10_tot_ps;
  logic [BASE_BITS-1:0]      rank10_base;  // ps with 10 fraction bits

  always_ff @(posedge clk) begin
    rank_bin[10] <= bin;
    for (int r = 11; r <= 14; r++) begin
      rank_bin[r] <= rank_bin[r-1];
    end
  end

  always_ff @(posedge clk) begin
    rank10_slope     <= bin_slope;
    rank10_intercept <= bin_intercept;
    rank10_tot_ps    <= rank9_tot_ps;
    rank10_base      <= BASE_BITS'(rank9_toa_ps) - (BASE_BITS'($signed(rank9_offset)) << PS_FRACTION);
  end

  // RANK 11, WALK PRODUCT AND INTERCEPT
  logic signed [WALK_BITS-1:0] rank11_walk;
  logic [BASE_BITS-1:0]        rank11_base;

  always_ff @(posedge clk) begin
    rank11_walk  <= WALK_BITS'($signed(rank10_slope)) * WALK_BITS'($signed({1'b0, rank10_tot_ps}));
    rank11_base  <= rank10_base - (BASE_BITS'($signed(rank10_intercept)) << PS_FRACTION);
  end

  // RANK 12, CORRECTED TIME
  logic [HALF_BITS-1:0] rank12_time;  // t in ps with one fraction bit

  always_ff @(posedge clk) begin
    rank12_time <= HALF_BITS'(({rank11_base, SLOPE_FRACTION'(0)} - SUM_BITS'(rank11_walk))
                              >> (FRACTION_BITS - 1));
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

  // RANKS 13 TO 27, DELAY LINE
  logic [WORD_BITS-1:0] rank_word [13:LATENCY-1];

  always_ff @(posedge clk) begin
    rank_word[13] <= packed_word;
    for (int r = 14; r < LATENCY; r++) begin
      rank_word[r] <= rank_word[r-1];
    end
  end

  // RANK 28, OUTPUT REGISTER
  logic [31:0] rank28_word;

  always_ff @(posedge clk) begin
    if (!rst_n || !rank_hit[LATENCY-1]) begin
      rank28_word <= '0;
    end else begin
      rank28_word <= {1'b1, rank_word[LATENCY-1]};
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
                     && (rank_word[TAP_RANK-1][WORD_BITS-1 -: PIXEL_BITS] == tap_pixel);

  logic                 rank15_tap_valid;
  logic [BIN_BITS-1:0]  rank15_tap_bin;
  logic [TIME_BITS-1:0] rank15_tap_time;

  always_ff @(posedge clk) begin
    rank15_tap_valid <= tap_match;
    rank15_tap_bin   <= tap_match ? rank_bin[TAP_RANK-1] : '0;
    rank15_tap_time  <= tap_match ? rank_word[TAP_RANK-1][TIME_LSB +: TIME_BITS] : '0;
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
