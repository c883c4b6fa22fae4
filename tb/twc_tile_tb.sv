`timescale 1ns/1ps

module twc_tile_tb;

  import twc_pkg::*;
  import twc_ref_pkg::*;

  localparam int WATCHDOG_EDGES = 60000;
  localparam int MAX_REPORTS    = 20;
  localparam int VECTOR_DEPTH   = 4096;
  localparam int OUTPUT_SAMPLE  = LATENCY + 1;  // edges from input capture to the edge that samples the output
  localparam int TAP_SAMPLE     = TAP_RANK + 1;
  localparam int READ_SAMPLE    = 3;            // tile input register to the edge that samples csr_rdata

  // CLOCK AND PORTS
  real period_ns = 0.891;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [29:0] pix_data = '0;
  logic [4:0] seq_slot = SLOT_IDLE;
  logic [31:0] lb_data;
  logic csr_sel = 1'b0;
  logic csr_we = 1'b0;
  logic [CSR_ADDR_BITS-1:0] csr_addr = '0;
  logic [CSR_DATA_BITS-1:0] csr_wdata = '0;
  logic [CSR_DATA_BITS-1:0] csr_rdata;
  logic cal_select = 1'b0;
  logic [3:0] cal_pixel = '0;
  logic cal_valid;
  logic [BIN_BITS-1:0] cal_bin;
  logic [TIME_BITS-1:0] cal_time;
  logic scan_en = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in = '0;
  logic [TILE_CHAINS-1:0] scan_out;

  twc_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_data   (pix_data),
    .seq_slot   (seq_slot),
    .lb_data    (lb_data),
    .csr_sel    (csr_sel),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata),
    .cal_select (cal_select),
    .cal_pixel  (cal_pixel),
    .cal_valid  (cal_valid),
    .cal_bin    (cal_bin),
    .cal_time   (cal_time),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Split the period into whole picoseconds so that the two halves add up to it exactly.
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  // RESULTS
  int errors = 0;
  int edge_count = 0;
  int hits_in = 0;
  int hits_out = 0;
  int taps_seen = 0;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int either_hits = 0;
  int reads_checked = 0;
  bit checking = 1'b0;
  int reset_edges = 0;
  int edges_since_reset = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("MISMATCH at edge %0d: %s", edge_count, text);
  endfunction

  // COEFFICIENT SHADOW
  logic [OFFSET_BITS-1:0] offsets [NUM_PIXELS];
  slopes_t     slopes [NUM_PIXELS];
  intercepts_t intercepts [NUM_PIXELS];
  thresholds_t thresholds;

  function automatic bit mapped(input logic [CSR_ADDR_BITS-1:0] address);
    case (address[9:8])
      CSR_REGION_OFFSET:    return address[7:0] < NUM_PIXELS;
      CSR_REGION_SLOPE,
      CSR_REGION_INTERCEPT: return address[7:3] < NUM_PIXELS && int'(address[2:0]) < NUM_TOT_BINS;
      default:              return address[7:0] < NUM_THRESHOLDS;
    endcase
  endfunction

  function automatic logic [15:0] shadow_read(input logic [CSR_ADDR_BITS-1:0] address);
    if (!mapped(address))
      return '0;
    case (address[9:8])
      CSR_REGION_OFFSET:    return 16'(offsets[address[3:0]]);
      CSR_REGION_SLOPE:     return 16'(slopes[address[6:3]][address[2:0]]);
      CSR_REGION_INTERCEPT: return 16'(intercepts[address[6:3]][address[2:0]]);
      default:              return thresholds[address[1:0]];
    endcase
  endfunction

  function automatic void shadow_write(input logic [CSR_ADDR_BITS-1:0] address, input logic [15:0] data);
    if (!mapped(address))
      return;
    case (address[9:8])
      CSR_REGION_OFFSET:    offsets[address[3:0]] = data[OFFSET_BITS-1:0];
      CSR_REGION_SLOPE:     slopes[address[6:3]][address[2:0]] = data[SLOPE_BITS-1:0];
      CSR_REGION_INTERCEPT: intercepts[address[6:3]][address[2:0]] = data[INTERCEPT_BITS-1:0];
      default:              thresholds[address[1:0]] = data;
    endcase
  endfunction

  // A write matters to a hit when it is one of its pixel's words or a threshold.
  function automatic bit touches(input logic [CSR_ADDR_BITS-1:0] address, input logic [3:0] pixel);
    if (!mapped(address))
      return 1'b0;
    case (address[9:8])
      CSR_REGION_OFFSET: return address[3:0] == pixel;
      CSR_REGION_THRESHOLD: return 1'b1;
      default: return address[6:3] == pixel;
    endcase
  endfunction

  function automatic logic [31:0] expected_word(input logic [29:0] word, input logic [3:0] pixel);
    return hit_word(word, pixel, offsets[pixel], slopes[pixel], intercepts[pixel], thresholds);
  endfunction

  function automatic string describe(input logic [29:0] word, input logic [3:0] pixel);
    return $sformatf("pixel %0d code %0d toa %0d tot %0d (offset %0d, thresholds %h)", pixel,
                     word[PIX_CODE_LSB +: CODE_BITS], word[PIX_TOA_LSB +: TOA_BITS],
                     word[PIX_TOT_LSB +: TOT_BITS], $signed(offsets[pixel]), thresholds);
  endfunction

  // SCOREBOARD
  // Each entry follows one word down the ranks. The old word uses the coefficients at rank 0
  // and the new one those at rank 14, so a write in between may give either.
  typedef struct packed {
    logic                hit;
    logic [31:0]         edge_in;
    logic [3:0]          pixel;
    logic [29:0]         word;
    logic [3:0]          writes;
    logic [31:0]         word_old;
    logic [31:0]         word_new;
    logic [BIN_BITS-1:0] bin_old;
    logic [BIN_BITS-1:0] bin_new;
  } entry_t;

  typedef struct packed {
    logic                valid;
    logic [BIN_BITS-1:0] bin_old;
    logic [BIN_BITS-1:0] bin_new;
    logic [14:0]         time_old;
    logic [14:0]         time_new;
  } tap_t;

  entry_t pipe [LATENCY + 1];
  tap_t tap_expected;
  logic select_registered;
  logic [3:0] pixel_registered;
  int hit_edges [$];

  // Tile bus stages: input register, word read, csr_rdata
  logic bus_sel;
  logic bus_we;
  logic [CSR_ADDR_BITS-1:0] bus_addr;
  logic [15:0] bus_wdata;
  logic read_pending;
  logic [15:0] read_word;
  logic [15:0] rdata_expected;

  // Vectors from the model, checked at fixed distances
  logic vector_valid = 1'b0;
  int vector_index = -1;
  logic [47:0] vector_inputs [VECTOR_DEPTH];
  logic [55:0] vector_expected [VECTOR_DEPTH];
  logic [31:0] vector_coefficients [VECTOR_DEPTH];
  int vector_due_lb [64];
  int vector_due_tap [64];
  int vectors_checked = 0;

  initial begin
    for (int k = 0; k <= LATENCY; k++)
      pipe[k] = '0;
    for (int k = 0; k < 64; k++) begin
      vector_due_lb[k] = -1;
      vector_due_tap[k] = -1;
    end
    tap_expected = '0;
    bus_sel = 1'b0;
    read_pending = 1'b0;
    rdata_expected = '0;
  end

  always @(posedge clk) begin
    entry_t incoming;
    edge_count++;
    if (edge_count == WATCHDOG_EDGES) begin
      $display("BENCH FAIL watchdog after %0d edges", edge_count);
      $finish;
    end

    // OUTPUT WORD
    if (checking) begin
      if (!pipe[LATENCY].hit) begin
        if (lb_data !== '0)
          fail($sformatf("lb_data %h, expected 0", lb_data));
      end else if (lb_data !== pipe[LATENCY].word_old && lb_data !== pipe[LATENCY].word_new) begin
        fail($sformatf("lb_data %h, expected %h%s for the word captured at edge %0d, %s", lb_data,
                       pipe[LATENCY].word_old,
                       pipe[LATENCY].word_new != pipe[LATENCY].word_old ? $sformatf(" or %h", pipe[LATENCY].word_new) : "",
                       pipe[LATENCY].edge_in, describe(pipe[LATENCY].word, pipe[LATENCY].pixel)));
      end
      if (pipe[LATENCY].hit && pipe[LATENCY].word_new != pipe[LATENCY].word_old)
        either_hits++;
    end

    // LATENCY
    if (checking && lb_data[31]) begin
      hits_out++;
      if (hit_edges.size() == 0) begin
        fail($sformatf("hit %h on lb_data with no hit captured", lb_data));
      end else begin
        int latency;
        latency = edge_count - 1 - hit_edges.pop_front();
        latency_min = latency < latency_min ? latency : latency_min;
        latency_max = latency > latency_max ? latency : latency_max;
      end
    end

    // TAP
    if (checking) begin
      if (!tap_expected.valid) begin
        if (cal_valid !== 1'b0 || cal_bin !== '0 || cal_time !== '0)
          fail($sformatf("tap %b %0d %h, expected all 0", cal_valid, cal_bin, cal_time));
      end else if (cal_valid !== 1'b1
                   || !((cal_bin === tap_expected.bin_old && cal_time === tap_expected.time_old)
                        || (cal_bin === tap_expected.bin_new && cal_time === tap_expected.time_new))) begin
        fail($sformatf("tap %b %0d %h, expected 1 %0d %h", cal_valid, cal_bin, cal_time,
                       tap_expected.bin_old, tap_expected.time_old));
      end
      taps_seen += int'(cal_valid === 1'b1);
    end

    // READ DATA
    if (checking) begin
      if (csr_rdata !== rdata_expected)
        fail($sformatf("csr_rdata %h, expected %h", csr_rdata, rdata_expected));
      reads_checked += int'(rdata_expected != '0);
    end

    // VECTOR EXPECTATIONS
    if (vector_due_lb[edge_count % 64] >= 0) begin
      int index;
      index = vector_due_lb[edge_count % 64];
      vectors_checked++;
      if (lb_data !== vector_expected[index][31:0])
        fail($sformatf("vector %0d: lb_data %h, model %h (input %h)", index, lb_data,
                       vector_expected[index][31:0], vector_inputs[index]));
      vector_due_lb[edge_count % 64] = -1;
    end
    if (vector_due_tap[edge_count % 64] >= 0) begin
      int index;
      logic [23:0] tap_word;
      index = vector_due_tap[edge_count % 64];
      tap_word = {4'(cal_valid), 4'(cal_bin), 1'b0, cal_time};
      if (tap_word !== vector_expected[index][55:32])
        fail($sformatf("vector %0d: tap %h, model %h (input %h)", index, tap_word,
                       vector_expected[index][55:32], vector_inputs[index]));
      vector_due_tap[edge_count % 64] = -1;
    end
    if (vector_valid && rst_n) begin
      vector_due_lb[(edge_count + OUTPUT_SAMPLE) % 64] = vector_index;
      vector_due_tap[(edge_count + TAP_SAMPLE) % 64] = vector_index;
    end

    // BUS STAGES
    rdata_expected = read_pending ? read_word : '0;
    read_pending = bus_sel && !bus_we;
    if (bus_sel && bus_we) begin
      shadow_write(bus_addr, bus_wdata);
      for (int k = 0; k <= 13; k++)
        if (pipe[k].hit && touches(bus_addr, pipe[k].pixel))
          pipe[k].writes++;
    end
    read_word = shadow_read(bus_addr);
    bus_sel = csr_sel && rst_n;
    bus_we = csr_we;
    bus_addr = csr_addr;
    bus_wdata = csr_wdata;

    // COEFFICIENTS AT RANK 14
    if (pipe[13].hit) begin
      pipe[13].word_new = expected_word(pipe[13].word, pipe[13].pixel);
      pipe[13].bin_new = hit_bin(pipe[13].word, thresholds);
      if (pipe[13].writes > 1)
        fail("bench: two writes to one hit's coefficients while it read them");
    end

    // TAP REGISTER
    tap_expected = '0;
    if (pipe[TAP_RANK - 1].hit && select_registered && pipe[TAP_RANK - 1].pixel == pixel_registered) begin
      tap_expected.valid = 1'b1;
      tap_expected.bin_old = pipe[TAP_RANK - 1].bin_old;
      tap_expected.bin_new = pipe[TAP_RANK - 1].bin_new;
      tap_expected.time_old = pipe[TAP_RANK - 1].word_old[26:12];
      tap_expected.time_new = pipe[TAP_RANK - 1].word_new[26:12];
    end
    select_registered = cal_select;
    pixel_registered = cal_pixel;

    // SHIFT
    for (int k = LATENCY; k > 0; k--)
      pipe[k] = pipe[k - 1];
    incoming = '0;
    incoming.hit = rst_n && pix_data[PIX_HIT_BIT] && seq_slot < NUM_PIXEL_SLOTS;
    incoming.edge_in = edge_count;
    incoming.pixel = seq_slot[3:0];
    incoming.word = pix_data;
    if (incoming.hit) begin
      incoming.word_old = expected_word(pix_data, seq_slot[3:0]);
      incoming.word_new = incoming.word_old;
      incoming.bin_old = hit_bin(pix_data, thresholds);
      incoming.bin_new = incoming.bin_old;
      hit_edges.push_back(edge_count);
      hits_in++;
    end
    pipe[0] = incoming;

    // CORE RESET
    if (!rst_n) begin
      for (int k = 0; k <= LATENCY; k++)
        pipe[k].hit = 1'b0;
      tap_expected = '0;
      read_pending = 1'b0;
      rdata_expected = '0;
      hit_edges.delete();
      reset_edges++;
      edges_since_reset = 0;
      if (reset_edges >= 4)
        checking = 1'b1;
    end else begin
      edges_since_reset++;
    end
  end

  // PORT ASSERTIONS
  wire hit_in = rst_n && pix_data[PIX_HIT_BIT] && seq_slot < NUM_PIXEL_SLOTS;
  wire read_in = rst_n && csr_sel && !csr_we;
  wire latency_window = checking && edges_since_reset > OUTPUT_SAMPLE;

  assert property (@(posedge clk) latency_window |-> lb_data[31] == $past(hit_in, OUTPUT_SAMPLE))
    else $error("a hit word did not reach lb_data exactly %0d cycles later", LATENCY);
  assert property (@(posedge clk) checking && lb_data[31] |-> $past(hit_in, OUTPUT_SAMPLE)
                                                 && lb_data[30:27] == $past(seq_slot[3:0], OUTPUT_SAMPLE))
    else $error("lb_data holds a hit that entered at another distance or slot");
  assert property (@(posedge clk) checking && !lb_data[31] |-> lb_data == '0)
    else $error("lb_data is not 0 without its hit flag");
  assert property (@(posedge clk) checking |-> ^lb_data == 1'b0)
    else $error("lb_data parity is odd");
  assert property (@(posedge clk) checking && csr_rdata != '0 |-> $past(read_in, READ_SAMPLE))
    else $error("csr_rdata is not 0 without a read");
  assert property (@(posedge clk) checking && cal_valid |-> $past(cal_select, 2) && $past(hit_in, TAP_SAMPLE)
                                              && $past(cal_pixel, 2) == $past(seq_slot[3:0], TAP_SAMPLE))
    else $error("cal_valid for a pixel that is not selected");
  assert property (@(posedge clk) checking && !cal_valid |-> cal_bin == '0 && cal_time == '0)
    else $error("cal_bin or cal_time is not 0 without cal_valid");

  // PIXEL TRAFFIC
  typedef enum int {TRAFFIC_IDLE, TRAFFIC_ALIGNED, TRAFFIC_RANDOM, TRAFFIC_LIST, TRAFFIC_VECTORS} traffic_t;
  traffic_t traffic = TRAFFIC_IDLE;
  int hit_percent = 100;
  int extreme_percent = 20;
  logic [4:0] slot_counter = 5'd27;
  logic [34:0] word_list [$];  // {slot, pixel word}
  bit vectors_done = 1'b0;

  function automatic logic [4:0] idle_slot();
    int pick;
    pick = $urandom_range(12);
    return pick == 12 ? SLOT_IDLE : 5'(16 + pick);
  endfunction

  function automatic logic [29:0] make_word(input logic hit, input int extreme);
    logic [9:0] code;
    logic [9:0] toa;
    logic [8:0] tot;
    if ($urandom_range(99) >= extreme) begin
      code = 10'($urandom_range(260, 120));
      toa = 10'($urandom_range(700));
      tot = 9'($urandom_range(400));
    end else begin
      case ($urandom_range(7))
        0: code = 10'd0;
        1: code = 10'd1;
        2: code = 10'd2;
        3: code = 10'd1000;
        4: code = 10'd1023;
        default: code = 10'($urandom);
      endcase
      case ($urandom_range(5))
        0: toa = 10'd0;
        1: toa = 10'd1023;
        2: toa = 10'd4;
        default: toa = 10'($urandom);
      endcase
      case ($urandom_range(4))
        0: tot = 9'd0;
        1: tot = 9'd511;
        default: tot = 9'($urandom);
      endcase
    end
    return {hit, code, tot, toa};
  endfunction

  always @(negedge clk) begin
    vector_valid <= 1'b0;
    case (traffic)
      TRAFFIC_ALIGNED: begin
        logic [4:0] next;
        next = slot_counter == 5'(SLOTS_PER_CROSSING - 1) ? 5'd0 : slot_counter + 5'd1;
        slot_counter <= next;
        seq_slot <= next;
        if (next < NUM_PIXEL_SLOTS)
          pix_data <= make_word(1'($urandom_range(99) < hit_percent), extreme_percent);
        else
          pix_data <= 30'($urandom);
      end
      TRAFFIC_RANDOM: begin
        int pick;
        pick = $urandom_range(31);
        seq_slot <= pick >= 28 ? SLOT_IDLE : 5'(pick);
        pix_data <= make_word(1'($urandom_range(99) < hit_percent), extreme_percent);
      end
      TRAFFIC_LIST: begin
        if (word_list.size() != 0) begin
          logic [34:0] item;
          item = word_list.pop_front();
          seq_slot <= item[34:30];
          pix_data <= item[29:0];
        end else begin
          seq_slot <= idle_slot();
          pix_data <= 30'($urandom);
        end
      end
      TRAFFIC_VECTORS: begin
        logic [47:0] item;
        item = vector_inputs[vector_index + 1];
        if (item[47:44] > 4'd1) begin
          vectors_done <= 1'b1;
          seq_slot <= idle_slot();
          pix_data <= 30'($urandom);
        end else begin
          vector_index <= vector_index + 1;
          vector_valid <= 1'b1;
          cal_select <= item[44];
          cal_pixel <= item[43:40];
          seq_slot <= item[36:32];
          pix_data <= item[29:0];
        end
      end
      default: begin
        seq_slot <= idle_slot();
        pix_data <= 30'($urandom);
      end
    endcase
  end

  // TILE BUS MASTER
  // Every input changes at the falling edge. The simulator can let a process that wakes on the
  // rising edge update its signals before the flops sample them, so driving there would race.
  task automatic bus_access(input logic write, input logic [CSR_ADDR_BITS-1:0] address, input logic [15:0] data);
    csr_sel <= 1'b1;
    csr_we <= write;
    csr_addr <= address;
    csr_wdata <= data;
    @(negedge clk);
    csr_sel <= 1'b0;
    csr_we <= 1'($urandom);
    csr_addr <= CSR_ADDR_BITS'($urandom);
    csr_wdata <= CSR_DATA_BITS'($urandom);
    repeat (3) @(negedge clk);
  endtask

  task automatic write_word(input logic [CSR_ADDR_BITS-1:0] address, input logic [15:0] data);
    bus_access(1'b1, address, data);
  endtask

  task automatic read_word_back(input logic [CSR_ADDR_BITS-1:0] address);
    bus_access(1'b0, address, 16'($urandom));
  endtask

  function automatic logic [CSR_ADDR_BITS-1:0] offset_address(input int pixel);
    return {CSR_REGION_OFFSET, 8'(pixel)};
  endfunction

  function automatic logic [CSR_ADDR_BITS-1:0] slope_address(input int pixel, input int bin);
    return {CSR_REGION_SLOPE, 5'(pixel), 3'(bin)};
  endfunction

  function automatic logic [CSR_ADDR_BITS-1:0] intercept_address(input int pixel, input int bin);
    return {CSR_REGION_INTERCEPT, 5'(pixel), 3'(bin)};
  endfunction

  function automatic logic [CSR_ADDR_BITS-1:0] threshold_address(input int index);
    return {CSR_REGION_THRESHOLD, 8'(index)};
  endfunction

  function automatic logic [CSR_ADDR_BITS-1:0] random_mapped_address();
    logic [CSR_ADDR_BITS-1:0] address;
    do
      address = CSR_ADDR_BITS'($urandom);
    while (!mapped(address));
    return address;
  endfunction

  task automatic read_all_words();
    for (int address = 0; address < 1024; address++)
      if (mapped(CSR_ADDR_BITS'(address)))
        read_word_back(CSR_ADDR_BITS'(address));
  endtask

  // COEFFICIENT SETS
  task automatic write_realistic_coefficients();
    for (int p = 0; p < NUM_PIXELS; p++) begin
      write_word(offset_address(p), 16'($urandom_range(1200) - 600));
      for (int b = 0; b < NUM_TOT_BINS; b++) begin
        write_word(slope_address(p, b), 16'($urandom_range(80) - 60));
        write_word(intercept_address(p, b), 16'($urandom_range(1000) - 500));
      end
    end
    for (int k = 0; k < NUM_THRESHOLDS; k++)
      write_word(threshold_address(k), 16'($urandom_range(8000, 500)));
  endtask

  task automatic write_random_coefficients();
    for (int address = 0; address < 1024; address++)
      if (mapped(CSR_ADDR_BITS'(address)))
        write_word(CSR_ADDR_BITS'(address), 16'($urandom));
  endtask

  task automatic write_pixel(input int pixel, input int offset, input int slope, input int intercept);
    write_word(offset_address(pixel), 16'(offset));
    for (int b = 0; b < NUM_TOT_BINS; b++) begin
      write_word(slope_address(pixel, b), 16'(slope));
      write_word(intercept_address(pixel, b), 16'(intercept));
    end
  endtask

  task automatic write_thresholds(input int first, input int second, input int third);
    int values [3];
    values = '{first, second, third};
    for (int k = 0; k < NUM_THRESHOLDS; k++)
      write_word(threshold_address(k), 16'(values[k % 3]));
  endtask

  // SEQUENCE HELPERS
  task automatic core_reset(input int cycles);
    rst_n <= 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic drain();
    traffic = TRAFFIC_IDLE;
    repeat (OUTPUT_SAMPLE + 4) @(negedge clk);
  endtask

  task automatic crossings(input int count);
    repeat (count * SLOTS_PER_CROSSING) @(negedge clk);
  endtask

  task automatic start();
    core_reset(LATENCY);
    write_realistic_coefficients();
  endtask

  task automatic expect_count(input string what, input int count, input int least);
    if (count < least)
      fail($sformatf("only %0d %s, expected at least %0d", count, what, least));
  endtask

  // TESTS
  task automatic test_workload();
    start();
    write_pixel(14, -4096, -256, -2048);
    write_pixel(15, 4095, 255, 2047);
    cal_select <= 1'b1;
    traffic = TRAFFIC_ALIGNED;
    hit_percent = 100;
    extreme_percent = 20;
    for (int crossing = 0; crossing < 160; crossing++) begin
      cal_pixel <= 4'(crossing);
      crossings(1);
    end
    drain();
    expect_count("hits", hits_out, 160 * NUM_PIXEL_SLOTS);
  endtask

  task automatic test_vectors();
    logic [47:0] filler;
    logic [427:0] median_cases [64];
    logic [39:0] residual_cases [512];
    int loaded;

    // Reference package against the model
    for (int k = 0; k < 512; k++)
      residual_cases[k] = '1;
    for (int k = 0; k < 64; k++)
      median_cases[k] = '1;
    $readmemh("tests/cases/cal_residuals.hex", residual_cases);
    $readmemh("tests/cases/cal_medians.hex", median_cases);
    loaded = 0;
    for (int k = 0; k < 512 && residual_cases[k] !== '1; k++) begin
      logic [4:0] bin;
      bin = residual_bin(residual_cases[k][38:24], residual_cases[k][22:8]);
      if (bin !== residual_cases[k][4:0])
        fail($sformatf("residual case %0d: bin %0d, model %0d", k, bin, residual_cases[k][4:0]));
      loaded++;
    end
    expect_count("residual cases", loaded, 200);
    loaded = 0;
    for (int k = 0; k < 64 && median_cases[k] !== '1; k++) begin
      histogram_t counts;
      logic found;
      logic [4:0] median;
      logic [11:0] moved;
      counts = median_cases[k][427:44];
      median = lower_median(counts, found);
      moved = found ? move_intercept(median_cases[k][27:16], median) : median_cases[k][27:16];
      if (found !== median_cases[k][40] || (found && median !== median_cases[k][36:32])
          || moved !== median_cases[k][11:0])
        fail($sformatf("median case %0d: found %b median %0d intercept %h, model %b %0d %h", k, found, median,
                       moved, median_cases[k][40], median_cases[k][36:32], median_cases[k][11:0]));
      loaded++;
    end
    expect_count("median cases", loaded, 40);

    // Tile stream
    for (int k = 0; k < VECTOR_DEPTH; k++) begin
      vector_inputs[k] = '1;
      vector_coefficients[k] = '1;
    end
    $readmemh("tests/cases/tile_inputs.hex", vector_inputs);
    $readmemh("tests/cases/tile_expected.hex", vector_expected);
    $readmemh("tests/cases/tile_coefficients.hex", vector_coefficients);
    core_reset(LATENCY);
    loaded = 0;
    for (int k = 0; k < VECTOR_DEPTH && vector_coefficients[k] !== '1; k++) begin
      write_word(vector_coefficients[k][25:16], vector_coefficients[k][15:0]);
      loaded++;
    end
    expect_count("coefficient words", loaded, 16 + 2 * 16 * NUM_TOT_BINS + NUM_THRESHOLDS);
    filler = vector_inputs[0];
    if (filler[47:44] > 4'd1)
      fail("tests/cases/tile_inputs.hex is missing or empty");
    traffic = TRAFFIC_VECTORS;
    wait (vectors_done);
    drain();
    expect_count("vector words", vectors_checked, 1000);
  endtask

  // Hand-computed words from the model's unit tests, with pixel 0 at zero coefficients.
  task automatic check_known_words();
    logic [29:0] words [4];
    logic [31:0] known [4];
    words = '{{1'b1, 10'd1000, 9'd0, 10'd4}, {1'b1, 10'd100, 9'd0, 10'd100},
              {1'b1, 10'd1, 9'd0, 10'd1023}, {1'b1, 10'd0, 9'd0, 10'd1}};
    known = '{32'h8000d000, 32'h80c35001, 32'h83fff004, 32'h81000003};
    write_pixel(0, 0, 0, 0);
    for (int k = 0; k < 4; k++)
      if (expected_word(words[k], 4'd0) !== known[k])
        fail($sformatf("bench reference gives %h for %h, hand value %h", expected_word(words[k], 4'd0), words[k], known[k]));
  endtask

  task automatic test_extremes();
    int saturated_high;
    int saturated_low;
    int code_zero;
    int equal_threshold;
    int offsets_list [6];
    int slopes_list [6];
    int intercepts_list [6];
    logic [9:0] codes [7];
    logic [9:0] toas [4];
    logic [8:0] tots [4];
    logic [15:0] boundary;

    start();
    check_known_words();
    offsets_list = '{-4096, 4095, 25, 0, -4096, 4095};
    slopes_list = '{-256, 255, 0, 0, 255, -256};
    intercepts_list = '{-2048, 2047, 0, 0, 2047, -2048};
    codes = '{10'd0, 10'd1, 10'd2, 10'd3, 10'd1000, 10'd1022, 10'd1023};
    toas = '{10'd0, 10'd4, 10'd1022, 10'd1023};
    tots = '{9'd0, 9'd1, 9'd255, 9'd511};
    for (int p = 0; p < NUM_PIXELS; p++)
      write_pixel(p, offsets_list[p % 6], slopes_list[p % 6], intercepts_list[p % 6]);

    // One TOT count at code 1000 is 3.125 ps, whose whole part reaches a threshold of 3 but not 4
    boundary = 16'((longint'(bin_width(10'd1000)) * 1) >> 10);
    saturated_high = 0;
    saturated_low = 0;
    code_zero = 0;
    equal_threshold = 0;
    traffic = TRAFFIC_LIST;
    cal_select <= 1'b1;
    for (int set = 0; set < 5; set++) begin
      cal_pixel <= 4'(3 * set + 1);
      case (set)
        0: write_thresholds(0, 0, 0);
        1: write_thresholds(65535, 65535, 65535);
        2: write_thresholds(2000, 2000, 2000);
        3: write_thresholds(9000, 1000, 4000);
        default: write_thresholds(int'(boundary), int'(boundary) + 1, 0);
      endcase
      for (int p = 0; p < NUM_PIXELS; p++)
        for (int c = 0; c < 7; c++)
          for (int a = 0; a < 4; a++)
            for (int t = 0; t < 4; t++) begin
              logic [29:0] word;
              logic [31:0] result;
              word = {1'b1, codes[c], tots[t], toas[a]};
              word_list.push_back({5'(p), word});
              if ($urandom_range(3) == 0)
                word_list.push_back({idle_slot(), 30'($urandom)});
              result = expected_word(word, 4'(p));
              saturated_high += int'(result[2] && !result[26]);
              saturated_low += int'(result[2] && result[26]);
              code_zero += int'(result[1]);
              equal_threshold += int'(set == 4 && codes[c] == 10'd1000 && tots[t] == 9'd1);
            end
      wait (word_list.size() == 0);
      repeat (OUTPUT_SAMPLE) @(negedge clk);
    end
    drain();
    expect_count("saturations high", saturated_high, 1);
    expect_count("saturations low", saturated_low, 1);
    expect_count("code zero hits", code_zero, 1);
    expect_count("hits on a threshold", equal_threshold, 1);
  endtask

  task automatic test_bus();
    logic [15:0] data;
    start();

    // Every address, mapped or not, then the unmapped ones again with other data
    traffic = TRAFFIC_IDLE;
    for (int address = 0; address < 1024; address++)
      write_word(CSR_ADDR_BITS'(address), 16'($urandom));
    for (int address = 0; address < 1024; address++)
      if (!mapped(CSR_ADDR_BITS'(address)))
        write_word(CSR_ADDR_BITS'(address), 16'hFFFF ^ 16'(address));
    for (int address = 0; address < 1024; address++)
      read_word_back(CSR_ADDR_BITS'(address));

    // Walking ones and zeros through one word of each region
    foreach (data[bit_index]) begin
      write_word(offset_address(bit_index % 16), 16'(1) << bit_index);
      write_word(slope_address(bit_index % 16, bit_index % NUM_TOT_BINS), ~(16'(1) << bit_index));
      write_word(intercept_address(15 - bit_index % 16, 0), 16'(1) << bit_index);
      write_word(threshold_address(bit_index % NUM_THRESHOLDS), ~(16'(1) << bit_index));
      read_word_back(offset_address(bit_index % 16));
      read_word_back(slope_address(bit_index % 16, bit_index % NUM_TOT_BINS));
      read_word_back(intercept_address(15 - bit_index % 16, 0));
      read_word_back(threshold_address(bit_index % NUM_THRESHOLDS));
    end
    write_realistic_coefficients();

    // Writes against hits in flight, one word at a time, at every distance from the hits
    traffic = TRAFFIC_ALIGNED;
    hit_percent = 100;
    extreme_percent = 10;
    for (int shot = 0; shot < 120; shot++) begin
      logic [CSR_ADDR_BITS-1:0] address;
      repeat ($urandom_range(16, 12)) @(negedge clk);
      case (shot % 4)
        0: address = offset_address($urandom_range(15));
        1: address = slope_address($urandom_range(15), $urandom_range(NUM_TOT_BINS - 1));
        2: address = intercept_address($urandom_range(15), $urandom_range(NUM_TOT_BINS - 1));
        default: address = threshold_address($urandom_range(NUM_THRESHOLDS - 1));
      endcase
      data = address[9:8] == CSR_REGION_THRESHOLD ? 16'($urandom_range(9000, 200)) : 16'($urandom);
      write_word(address, data);
      read_word_back(random_mapped_address());
    end
    drain();
    read_all_words();
    expect_count("hits that could take either word", either_hits, 20);
  endtask

  task automatic test_tap();
    start();
    traffic = TRAFFIC_ALIGNED;
    hit_percent = 90;
    extreme_percent = 10;
    for (int select = 0; select < 2; select++)
      for (int p = 0; p < NUM_PIXELS; p++) begin
        cal_select <= 1'(select);
        cal_pixel <= 4'(p);
        crossings(2);
      end

    // Selection changes at any phase of the crossing
    for (int change = 0; change < 200; change++) begin
      cal_select <= $urandom_range(3) != 0;
      cal_pixel <= 4'($urandom);
      repeat ($urandom_range(9, 1)) @(negedge clk);
    end
    traffic = TRAFFIC_RANDOM;
    hit_percent = 70;
    for (int change = 0; change < 100; change++) begin
      cal_select <= $urandom_range(3) != 0;
      cal_pixel <= 4'($urandom);
      repeat ($urandom_range(6, 1)) @(negedge clk);
    end
    drain();
    expect_count("tap hits", taps_seen, 16 * 2);
  endtask

  task automatic test_reset();
    start();
    cal_select <= 1'b1;
    cal_pixel <= 4'd5;
    traffic = TRAFFIC_ALIGNED;
    hit_percent = 100;
    for (int round = 0; round < 4; round++) begin
      repeat ($urandom_range(60, 20)) @(negedge clk);
      if (round % 2 == 0)
        write_word(random_mapped_address(), 16'($urandom));
      core_reset(round < 2 ? 1 : 16);
      read_word_back(random_mapped_address());
      write_word(offset_address($urandom_range(15)), 16'($urandom));
      cal_pixel <= 4'($urandom);
      repeat ($urandom_range(80, 40)) @(negedge clk);
    end

    // Reset with hits and taps in every rank, then the whole table read back
    traffic = TRAFFIC_RANDOM;
    hit_percent = 100;
    repeat (40) @(negedge clk);
    core_reset(16);
    read_all_words();
    traffic = TRAFFIC_ALIGNED;
    crossings(4);
    drain();
  endtask

  task automatic test_random();
    start();
    write_random_coefficients();
    for (int step = 0; step < 300; step++) begin
      case ($urandom_range(9))
        0: traffic = TRAFFIC_IDLE;
        1, 2: traffic = TRAFFIC_ALIGNED;
        default: traffic = TRAFFIC_RANDOM;
      endcase
      hit_percent = $urandom_range(100);
      extreme_percent = $urandom_range(60);
      case ($urandom_range(15))
        0: core_reset($urandom_range(20, 1));
        1, 2, 3: write_word(random_mapped_address(), 16'($urandom));
        4: write_word(CSR_ADDR_BITS'($urandom), 16'($urandom));
        5, 6, 7: read_word_back(CSR_ADDR_BITS'($urandom));
        8, 9: begin
          cal_select <= 1'($urandom);
          cal_pixel <= 4'($urandom);
        end
        default: ;
      endcase
      repeat ($urandom_range(16, 12)) @(negedge clk);
    end
    drain();
    read_all_words();
  endtask

  // MAIN
  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    rst_n <= 1'b0;
    repeat (2) @(negedge clk);

    case (test)
      "workload": test_workload();
      "vectors":  test_vectors();
      "extremes": test_extremes();
      "bus":      test_bus();
      "tap":      test_tap();
      "reset":    test_reset();
      "random":   test_random();
      default:    fail($sformatf("unknown test %s", test));
    endcase

    if (hit_edges.size() != 0)
      fail($sformatf("%0d hits never reached lb_data", hit_edges.size()));
    expect_count("checked edges", edge_count, 1000);
    $display("test %s: %0d edges, %0d hits in, %0d out, %0d taps, %0d reads, %0d vector words, %0d either",
             test, edge_count, hits_in, hits_out, taps_seen, reads_checked, vectors_checked, either_hits);
    if (hits_out != 0) begin
      $display("FIGURE latency_min_cycles %0d", latency_min);
      $display("FIGURE latency_max_cycles %0d", latency_max);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
