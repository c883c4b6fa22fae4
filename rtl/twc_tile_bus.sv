// Tile bus slave with the write decode and the registered read path.
module twc_tile_bus
  import twc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      csr_sel,
  input  logic                      csr_we,
  input  logic [CSR_ADDR_BITS-1:0]  csr_addr,
  input  logic [CSR_DATA_BITS-1:0]  csr_wdata,
  output logic [CSR_DATA_BITS-1:0]  csr_rdata,

  output logic [CSR_DATA_BITS-1:0]  write_data,
  output logic [NUM_PIXELS-1:0]     offset_write,
  output logic [NUM_PIXELS-1:0][NUM_TOT_BINS-1:0] slope_write,
  output logic [NUM_PIXELS-1:0][NUM_TOT_BINS-1:0] intercept_write,
  output logic [NUM_THRESHOLDS-1:0] threshold_write,

  input  logic [OFFSET_BITS-1:0]    offset_word    [NUM_PIXELS],
  input  logic [SLOPE_BITS-1:0]     slope_word     [NUM_PIXELS][NUM_TOT_BINS],
  input  logic [INTERCEPT_BITS-1:0] intercept_word [NUM_PIXELS][NUM_TOT_BINS],
  input  logic [THRESHOLD_BITS-1:0] threshold_word [NUM_THRESHOLDS]
);

  // BUS INPUT REGISTER
  logic                     bus_sel;
  logic                     bus_we;
  logic [CSR_ADDR_BITS-1:0] bus_addr;
  logic [CSR_DATA_BITS-1:0] bus_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_sel <= 1'b0;
      bus_we  <= 1'b0;
    end else begin
      bus_sel <= csr_sel;
      bus_we  <= csr_we;
    end
  end

  // The enable comes straight from the pin and keeps about 360 ps at the gate
  // after the input delay. Each gate drives at most 24 registers.
  logic addr_clk;
  logic wdata_clk;

  twc_clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (csr_sel),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  twc_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (csr_sel),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge addr_clk) begin
    bus_addr <= csr_addr;
  end

  always_ff @(posedge wdata_clk) begin
    bus_wdata <= csr_wdata;
  end

  assign write_data = bus_wdata;

  // ADDRESS FIELDS
  logic [1:0] region;
  logic [3:0] word_pixel;   // offset words
  logic [3:0] table_pixel;  // slope and intercept words
  logic [2:0] table_bin;
  logic [7:0] word_index;

  assign region      = bus_addr[9:8];
  assign word_index  = bus_addr[7:0];
  assign word_pixel  = bus_addr[3:0];
  assign table_pixel = bus_addr[6:3];
  assign table_bin   = bus_addr[2:0];

  logic offset_mapped;
  logic table_mapped;
  logic threshold_mapped;
  logic mapped;

  assign offset_mapped    = (word_index < 8'(NUM_PIXELS));
  assign table_mapped     = !bus_addr[7] && (table_bin < 3'(NUM_TOT_BINS));
  assign threshold_mapped = (word_index < 8'(NUM_THRESHOLDS));

  always_comb begin
    case (region)
      CSR_REGION_OFFSET:    mapped = offset_mapped;
      CSR_REGION_SLOPE:     mapped = table_mapped;
      CSR_REGION_INTERCEPT: mapped = table_mapped;
      default:              mapped = threshold_mapped;
    endcase
  end

  // WRITE DECODE
  logic write;

  assign write = bus_sel && bus_we;

  always_comb begin
    offset_write    = '0;
    slope_write     = '0;
    intercept_write = '0;
    threshold_write = '0;
    for (int p = 0; p < NUM_PIXELS; p++) begin
      offset_write[p] = write && (region == CSR_REGION_OFFSET) && offset_mapped
                        && (word_pixel == 4'(p));
      for (int b = 0; b < NUM_TOT_BINS; b++) begin
        slope_write[p][b]     = write && (region == CSR_REGION_SLOPE) && table_mapped
                                && (table_pixel == 4'(p)) && (table_bin == 3'(b));
        intercept_write[p][b] = write && (region == CSR_REGION_INTERCEPT) && table_mapped
                                && (table_pixel == 4'(p)) && (table_bin == 3'(b));
      end
    end
    for (int k = 0; k < NUM_THRESHOLDS; k++) begin
      threshold_write[k] = write && (region == CSR_REGION_THRESHOLD) && (word_index == 8'(k));
    end
  end

  // READ, FIRST LEVEL
  logic [OFFSET_BITS-1:0]    read_offset;
  logic [SLOPE_BITS-1:0]     read_slope;
  logic [INTERCEPT_BITS-1:0] read_intercept;
  logic [THRESHOLD_BITS-1:0] read_threshold;
  logic [1:0]                read_region;
  logic                      read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= bus_sel && !bus_we && mapped;
    end
  end

  logic read_word_clk;
  logic read_table_clk;
  logic read_threshold_clk;

  twc_clock_gate u_read_word_gate (
    .clk         (clk),
    .enable      (bus_sel && !bus_we),
    .test_enable (scan_en),
    .gated_clk   (read_word_clk)
  );

  twc_clock_gate u_read_table_gate (
    .clk         (clk),
    .enable      (bus_sel && !bus_we),
    .test_enable (scan_en),
    .gated_clk   (read_table_clk)
  );

  twc_clock_gate u_read_threshold_gate (
    .clk         (clk),
    .enable      (bus_sel && !bus_we),
    .test_enable (scan_en),
    .gated_clk   (read_threshold_clk)
  );

  always_ff @(posedge read_word_clk) begin
    read_region <= region;
    read_offset <= offset_word[word_pixel];
  end

  always_ff @(posedge read_table_clk) begin
    read_slope     <= '0;
    read_intercept <= '0;
    for (int b = 0; b < NUM_TOT_BINS; b++) begin
      if (table_bin == 3'(b)) begin
        read_slope     <= slope_word[table_pixel][b];
        read_intercept <= intercept_word[table_pixel][b];
      end
    end
  end

  always_ff @(posedge read_threshold_clk) begin
    read_threshold <= '0;
    for (int k = 0; k < NUM_THRESHOLDS; k++) begin
      if (word_index == 8'(k)) begin
        read_threshold <= threshold_word[k];
      end
    end
  end

  // READ, SECOND LEVEL
  always_ff @(posedge clk) begin
    if (!rst_n || !read_valid) begin
      csr_rdata <= '0;
    end else begin
      case (read_region)
        CSR_REGION_OFFSET:    csr_rdata <= CSR_DATA_BITS'(read_offset);
        CSR_REGION_SLOPE:     csr_rdata <= CSR_DATA_BITS'(read_slope);
        CSR_REGION_INTERCEPT: csr_rdata <= CSR_DATA_BITS'(read_intercept);
        default:              csr_rdata <= read_threshold;
      endcase
    end
  end

  // ASSERTIONS
  // The state before the first reset is random, so the checks are armed by it.
  logic checks_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  logic [NUM_PIXELS*(1 + 2*NUM_TOT_BINS) + NUM_THRESHOLDS - 1:0] gate_enables;

  assign gate_enables = {offset_write, slope_write, intercept_write, threshold_write};

  one_gate_per_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (write && mapped) ? $onehot(gate_enables) : (gate_enables == '0))
    else $error("tile bus enabled %0d clock gates for one access", $countones(gate_enables));

endmodule
