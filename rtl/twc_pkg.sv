// Constants shared by the tile, the top and their benches.
package twc_pkg;

  // SIZING
  localparam int NUM_TOT_BINS   = 5;
  localparam int BIN_BITS       = $clog2(NUM_TOT_BINS);
  localparam int NUM_THRESHOLDS = NUM_TOT_BINS - 1;
  localparam int NUM_PIXELS     = 16;
  localparam int NUM_TILES      = 16;

  // SLOTS AND LATENCY
  localparam int SLOTS_PER_CROSSING = 28;
  localparam int NUM_PIXEL_SLOTS    = 16;
  localparam int LATENCY            = 28;  // rank 0 to rank 28
  localparam int TAP_RANK           = 15;  // rank that loads the calibration tap
  localparam int BX_LEAD            = 3;   // strobe cycle to pixel 0 cycle
  localparam logic [4:0] SLOT_IDLE  = 5'd31;

  // NUMBER FORMATS
  localparam int TOA_BITS        = 10;
  localparam int TOT_BITS        = 9;
  localparam int CODE_BITS       = 10;
  localparam int WIDTH_BITS      = 22;     // bin width, 10 fraction bits
  localparam int DIVIDEND        = 3125 * 1024;
  localparam int OFFSET_BITS     = 13;
  localparam int SLOPE_BITS      = 9;
  localparam int INTERCEPT_BITS  = 12;
  localparam int THRESHOLD_BITS  = 16;
  localparam int TIME_BITS       = 15;

  // PIXEL WORD FIELDS
  localparam int PIX_HIT_BIT = 29;
  localparam int PIX_CODE_LSB = 19;
  localparam int PIX_TOT_LSB  = 10;
  localparam int PIX_TOA_LSB  = 0;

  // TILE BUS
  localparam int CSR_ADDR_BITS = 10;
  localparam int CSR_DATA_BITS = 16;
  localparam logic [1:0] CSR_REGION_OFFSET    = 2'd0;
  localparam logic [1:0] CSR_REGION_SLOPE     = 2'd1;
  localparam logic [1:0] CSR_REGION_INTERCEPT = 2'd2;
  localparam logic [1:0] CSR_REGION_THRESHOLD = 2'd3;
  localparam int CSR_WRITE_LATENCY = 2;   // bus register to coefficient register
  localparam int CSR_READ_LATENCY  = 4;   // bus register to the top's read register

  // CALIBRATION
  localparam int HIST_BINS         = 32;
  localparam int HIST_COUNT_BITS   = 12;
  localparam int CAL_IGNORE_CYCLES = 24;

  // SCAN
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS  = 4;
  localparam int SCAN_CHAINS = NUM_TILES * TILE_CHAINS + TOP_CHAINS;

endpackage
