// Coefficient and threshold words, each behind its own clock gate.
module twc_coef_store
  import twc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [CSR_DATA_BITS-1:0]  write_data,
  input  logic [NUM_PIXELS-1:0]     offset_write,
  input  logic [NUM_PIXELS-1:0][NUM_TOT_BINS-1:0] slope_write,
  input  logic [NUM_PIXELS-1:0][NUM_TOT_BINS-1:0] intercept_write,
  input  logic [NUM_THRESHOLDS-1:0] threshold_write,

  output logic [OFFSET_BITS-1:0]    offset_word    [NUM_PIXELS],
  output logic [SLOPE_BITS-1:0]     slope_word     [NUM_PIXELS][NUM_TOT_BINS],
  output logic [INTERCEPT_BITS-1:0] intercept_word [NUM_PIXELS][NUM_TOT_BINS],
  output logic [THRESHOLD_BITS-1:0] threshold_word [NUM_THRESHOLDS],

  input  logic                      rank7_hit,
  input  logic                      rank8_hit,
  input  logic [3:0]                rank7_pixel,
  output logic [OFFSET_BITS-1:0]    rank9_offset,
  output logic [SLOPE_BITS-1:0]     rank9_slope     [NUM_TOT_BINS],
  output logic [INTERCEPT_BITS-1:0] rank9_intercept [NUM_TOT_BINS]
);

  // PIXEL WORDS
  for (genvar p = 0; p < NUM_PIXELS; p++) begin : pixel
    logic                   offset_clk;
    logic [OFFSET_BITS-1:0] offset;

    twc_clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (offset_write[p]),
      .test_enable (scan_en),
      .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
      offset <= write_data[OFFSET_BITS-1:0];
    end

    assign offset_word[p] = offset;

    for (genvar b = 0; b < NUM_TOT_BINS; b++) begin : bin
      logic                      slope_clk;
      logic                      intercept_clk;
      logic [SLOPE_BITS-1:0]     slope;
      logic [INTERCEPT_BITS-1:0] intercept;

      twc_clock_gate u_slope_gate (
        .clk         (clk),
        .enable      (slope_write[p][b]),
        .test_enable (scan_en),
        .gated_clk   (slope_clk)
      );

      twc_clock_gate u_intercept_gate (
        .clk         (clk),
        .enable      (intercept_write[p][b]),
        .test_enable (scan_en),
        .gated_clk   (intercept_clk)
      );

      always_ff @(posedge slope_clk) begin
        slope <= write_data[SLOPE_BITS-1:0];
      end

      always_ff @(posedge intercept_clk) begin
        intercept <= write_data[INTERCEPT_BITS-1:0];
      end

      assign slope_word[p][b]     = slope;
      assign intercept_word[p][b] = intercept;
    end
  end

  // THRESHOLDS
  for (genvar k = 0; k < NUM_THRESHOLDS; k++) begin : threshold
    logic                      threshold_clk;
    logic [THRESHOLD_BITS-1:0] value;

    twc_clock_gate u_threshold_gate (
      .clk         (clk),
      .enable      (threshold_write[k]),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      value <= write_data;
    end

    assign threshold_word[k] = value;
  end

  // PIXEL PRE-SELECT
  // One copy of the pixel index per bin and one for the offsets, so that each
  // copy drives only its own group of 16-to-1 muxes. Synthesis must keep them.
  // Both ranks load only when the word reaching them is a hit.
  localparam int COPIES = NUM_TOT_BINS + 1;

  logic [0:COPIES-1][3:0] rank8_pixel_copy;

  for (genvar h = 0; h < 2; h++) begin : copy_half
    localparam int FIRST = h * (COPIES / 2);
    localparam int LAST  = (h == 0) ? COPIES / 2 - 1 : COPIES - 1;

    logic copy_clk;

    twc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rank7_hit),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      for (int c = FIRST; c <= LAST; c++) begin
        rank8_pixel_copy[c] <= rank7_pixel;
      end
    end
  end

  // RANK 9 GROUPS
  // Each bin's slope and intercept share a gate with the copy that selects
  // them, and the offset has one of its own.
  logic offset_clk;

  twc_clock_gate u_offset_select_gate (
    .clk         (clk),
    .enable      (rank8_hit),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    rank9_offset <= offset_word[rank8_pixel_copy[NUM_TOT_BINS]];
  end

  for (genvar b = 0; b < NUM_TOT_BINS; b++) begin : bin_select
    logic select_clk;

    twc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rank8_hit),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
      rank9_slope[b]     <= slope_word[rank8_pixel_copy[b]][b];
      rank9_intercept[b] <= intercept_word[rank8_pixel_copy[b]][b];
    end
  end

  // ASSERTIONS
  // The state before the first reset is random, so the checks are armed by it.
  logic checks_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  // The copies are loaded only by hits, so they agree only where a hit is.
  for (genvar c = 1; c < COPIES; c++) begin : copy_check
    copies_agree: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      rank8_hit |-> (rank8_pixel_copy[c] == rank8_pixel_copy[0]))
      else $error("pixel select copy %0d differs from copy 0", c);
  end

endmodule
