// Calibration loop: tap collection, histograms, median scan and intercept update.
module twc_calibration
  import twc_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(NUM_TOT_BINS * HIST_BINS)
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,

  // Settings
  input  logic                            cal_enable,
  input  logic [3:0]                      cal_tile,
  input  logic [3:0]                      cal_pixel,
  input  logic [HIST_COUNT_BITS-1:0]      cal_count,
  input  logic [1:0]                      cal_step_shift,
  input  logic [TIME_BITS-1:0]            cal_reference,
  input  logic                            settings_clear,

  // Taps of all tiles
  input  logic [NUM_TILES-1:0]            cal_valid,
  input  logic [NUM_TILES*BIN_BITS-1:0]   cal_bin,
  input  logic [NUM_TILES*TIME_BITS-1:0]  cal_time,

  // Histogram reads of the register port
  input  logic                            hist_read_request,
  input  logic [INDEX_BITS-1:0]           hist_read_index,
  output logic                            hist_read_valid,
  output logic [HIST_COUNT_BITS-1:0]      hist_read_data,

  // Tile bus
  output logic                            bus_request,
  input  logic                            bus_grant,
  input  logic                            bus_busy,
  output logic                            bus_issue,
  output logic                            bus_issue_we,
  output logic [3:0]                      bus_issue_tile,
  output logic [CSR_ADDR_BITS-1:0]        bus_issue_addr,
  output logic [CSR_DATA_BITS-1:0]        bus_issue_wdata,
  input  logic                            bus_done,
  input  logic [CSR_DATA_BITS-1:0]        bus_read_data,

  // Status
  output logic                            collecting,
  output logic                            updating,
  output logic [15:0]                     updates,
  output logic [HIST_COUNT_BITS-1:0]      hit_count,
  output logic                            saturated_set
);

  localparam int RESIDUAL_BITS = $clog2(HIST_BINS);
  localparam int IGNORE_BITS   = $clog2(CAL_IGNORE_CYCLES + 1);
  localparam int WRITE_DEPTH   = 3;  // tap register to bin write

  typedef enum logic [2:0] {
    CAL_COLLECT,
    CAL_DRAIN,
    CAL_SCAN,
    CAL_RMW_REQUEST,
    CAL_RMW_READ,
    CAL_RMW_WRITE_ISSUE,
    CAL_RMW_WRITE,
    CAL_FINISH
  } cal_state_t;

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_HIT,
    OWNER_SCAN
  } owner_t;

  cal_state_t                 state;
  logic                       clear;
  logic                       update_clear;
  logic [IGNORE_BITS-1:0]     ignore_count;

  logic                       tap_or_valid;
  logic [BIN_BITS-1:0]        tap_or_bin;
  logic [TIME_BITS-1:0]       tap_or_time;
  logic                       tap_valid;
  logic [BIN_BITS-1:0]        tap_bin;
  logic [TIME_BITS-1:0]       tap_time;
  logic                       tap_clk;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [TIME_BITS:0]  residual;  // low two bits fall to the floor division
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [TIME_BITS-2:0] residual_quarter;
  logic [RESIDUAL_BITS-1:0]   residual_bin;
  logic                       accept;
  logic                       complete;

  logic                       hit_count_clk;
  logic [HIST_COUNT_BITS-1:0] tot_count [NUM_TOT_BINS];
  logic [HIST_COUNT_BITS-1:0] tot_next;
  logic [NUM_TOT_BINS-1:0]    tot_nonzero;

  owner_t                     index_owner;
  owner_t                     data_owner;
  logic [INDEX_BITS-1:0]      hist_index;
  logic [INDEX_BITS-1:0]      data_index;
  logic [HIST_COUNT_BITS-1:0] hist_data;
  logic                       hist_write_enable;
  logic                       port_read_enable;

  logic [NUM_TOT_BINS-1:0]    pending_bins;
  logic [NUM_TOT_BINS-1:0]    remaining_bins;
  logic [BIN_BITS-1:0]        cursor;
  logic [BIN_BITS-1:0]        first_pending;
  logic [BIN_BITS-1:0]        next_pending;
  logic [RESIDUAL_BITS-1:0]   scan_issue_bin;
  logic                       scan_issue_active;
  logic                       scan_issue;
  logic                       scan_data_valid;
  logic [HIST_COUNT_BITS:0]   prefix;
  logic [HIST_COUNT_BITS:0]   prefix_sum;
  logic [HIST_COUNT_BITS:0]   prefix_next;
  logic [HIST_COUNT_BITS:0]   needed;
  logic                       scan_start;
  logic [HIST_COUNT_BITS-1:0] half;
  logic                       median_found;
  logic [RESIDUAL_BITS-1:0]   median;
  logic                       scan_clk;
  logic                       median_clk;

  logic signed [7:0]                intercept_move;
  logic [6:0]                       move_magnitude;
  logic [6:0]                       damped_magnitude;
  logic signed [7:0]                damped_move;
  logic signed [INTERCEPT_BITS:0]   intercept_sum;
  logic [INTERCEPT_BITS-1:0]        intercept_new;
  logic [INTERCEPT_BITS-1:0]        intercept_write;
  logic                             intercept_clk;
  logic                             read_issue;
  logic                             write_issue;
  logic                             updates_clk;

  function automatic logic [BIN_BITS-1:0] lowest_set(input logic [NUM_TOT_BINS-1:0] mask);
    lowest_set = '0;
    for (int bin = NUM_TOT_BINS - 1; bin >= 0; bin--) begin
      if (mask[bin]) begin
        lowest_set = BIN_BITS'(bin);
      end
    end
  endfunction

  // CLEAR AND IGNORE WINDOW
  // A clear also kills the tap register, so a hit that reached it at the clear
  // edge is dropped along with those further down the pipeline.
  assign clear = !rst_n || settings_clear || update_clear;

  always_ff @(posedge clk) begin
    if (clear) begin
      ignore_count <= IGNORE_BITS'(CAL_IGNORE_CYCLES);
    end else if (ignore_count != '0) begin
      ignore_count <= ignore_count - IGNORE_BITS'(1);
    end
  end

  // TAP REGISTER
  always_comb begin
    tap_or_valid = |cal_valid;
    tap_or_bin   = '0;
    tap_or_time  = '0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      tap_or_bin  = tap_or_bin | cal_bin[tile*BIN_BITS +: BIN_BITS];
      tap_or_time = tap_or_time | cal_time[tile*TIME_BITS +: TIME_BITS];
    end
  end

  always_ff @(posedge clk) begin
    tap_valid <= tap_or_valid && !clear && (ignore_count == '0);
  end

  // The bin and time keep their last tap while no tile taps, which nothing reads,
  // because every use of them is qualified by tap_valid.
  twc_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_or_valid),
    .test_enable (test_enable),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_bin  <= tap_or_bin;
    tap_time <= tap_or_time;
  end

  // RESIDUAL BIN
  assign residual         = $signed({tap_time[TIME_BITS-1], tap_time}) - $signed({cal_reference[TIME_BITS-1], cal_reference});
  assign residual_quarter = residual[TIME_BITS:2];

  always_comb begin
    if (residual_quarter < -(TIME_BITS-1)'(HIST_BINS / 2)) begin
      residual_bin = '0;
    end else if (residual_quarter >= (TIME_BITS-1)'(HIST_BINS / 2)) begin
      residual_bin = '1;
    end else begin
      residual_bin = RESIDUAL_BITS'(residual_quarter + (HIST_BINS / 2));
    end
  end

  // HIT ACCEPTANCE
  // Counting stops at 4,095 hits, which is what keeps a count of 0 from
  // overflowing a bin.
  assign accept   = tap_valid && cal_enable && (state == CAL_COLLECT) && (hit_count != '1);
  assign complete = accept && (cal_count != '0) && (hit_count + HIST_COUNT_BITS'(1) == cal_count);

  // The clear includes the core reset, so every count gate opens at the reset edge.
  twc_clock_gate u_hit_count_gate (
    .clk         (clk),
    .enable      (clear || accept),
    .test_enable (test_enable),
    .gated_clk   (hit_count_clk)
  );

  always_ff @(posedge hit_count_clk) begin
    if (clear) begin
      hit_count <= '0;
    end else begin
      hit_count <= hit_count + HIST_COUNT_BITS'(1);
    end
  end

  assign tot_next = tot_count[tap_bin] + HIST_COUNT_BITS'(1);

  for (genvar bin = 0; bin < NUM_TOT_BINS; bin++) begin : g_tot_count
    logic                       count_clk;
    logic [HIST_COUNT_BITS-1:0] count;

    twc_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || (accept && (tap_bin == BIN_BITS'(bin)))),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (clear) begin
        count <= '0;
      end else begin
        count <= tot_next;
      end
    end

    assign tot_count[bin]   = count;
    assign tot_nonzero[bin] = count != '0;
  end

  // HISTOGRAM ACCESS
  // The counting read serves the hits and the median scan, which never run
  // together. The register port reads through a path of its own, one cycle
  // after its request.
  assign scan_issue = (state == CAL_SCAN) && scan_issue_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_owner <= OWNER_NONE;
      data_owner  <= OWNER_NONE;
    end else begin
      if (accept && !clear) begin
        index_owner <= OWNER_HIT;
      end else if (scan_issue && !clear) begin
        index_owner <= OWNER_SCAN;
      end else begin
        index_owner <= OWNER_NONE;
      end
      data_owner <= clear ? OWNER_NONE : index_owner;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      hist_index <= {tap_bin, residual_bin};
    end else begin
      hist_index <= {cursor, scan_issue_bin};
    end
    data_index <= hist_index;
  end

  assign port_read_enable = hist_read_request && !hist_read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_read_valid <= 1'b0;
    end else begin
      hist_read_valid <= port_read_enable;
    end
  end

  assign hist_write_enable = data_owner == OWNER_HIT;

  twc_histogram u_histogram (
    .clk              (clk),
    .test_enable      (test_enable),
    .clear            (clear),
    .write_enable     (hist_write_enable),
    .write_index      (data_index),
    .write_value      (hist_data + HIST_COUNT_BITS'(1)),
    .read_index       (hist_index),
    .read_data        (hist_data),
    .port_read_enable (port_read_enable),
    .port_read_index  (hist_read_index),
    .port_read_data   (hist_read_data)
  );

  // MEDIAN SCAN
  assign scan_data_valid = (state == CAL_SCAN) && (data_owner == OWNER_SCAN);
  assign scan_start      = (state == CAL_DRAIN) || ((state == CAL_RMW_WRITE) && bus_done);
  assign prefix_sum      = prefix + {1'b0, hist_data};
  assign median_found    = ({1'b0, hist_data} >= needed) || (data_index[RESIDUAL_BITS-1:0] == '1);
  assign first_pending   = lowest_set(tot_nonzero);
  assign remaining_bins  = pending_bins & ~(NUM_TOT_BINS'(1) << cursor);
  assign next_pending    = lowest_set(remaining_bins);

  // INTERCEPT MOVE
  // The damped step shifts the magnitude, so that it rounds toward zero for
  // either sign and never changes sign.
  assign intercept_move   = $signed({1'b0, median, 2'b00}) - 8'sd64;
  assign move_magnitude   = intercept_move[7] ? 7'(-intercept_move) : 7'(intercept_move);
  assign damped_magnitude = move_magnitude >> cal_step_shift;
  assign damped_move      = intercept_move[7] ? -$signed({1'b0, damped_magnitude}) : $signed({1'b0, damped_magnitude});
  assign intercept_sum    = $signed({bus_read_data[INTERCEPT_BITS-1], bus_read_data[INTERCEPT_BITS-1:0]}) + (INTERCEPT_BITS+1)'(damped_move);

  always_comb begin
    if (intercept_sum[INTERCEPT_BITS] != intercept_sum[INTERCEPT_BITS-1]) begin
      intercept_new = intercept_sum[INTERCEPT_BITS] ? {1'b1, {(INTERCEPT_BITS-1){1'b0}}} : {1'b0, {(INTERCEPT_BITS-1){1'b1}}};
    end else begin
      intercept_new = intercept_sum[INTERCEPT_BITS-1:0];
    end
  end

  // UPDATE SEQUENCE
  // A settings clear can only arrive while the port holds the bus, so it never
  // lands inside an intercept read-modify-write and cancels only what is left.
  always_ff @(posedge clk) begin
    if (!rst_n || settings_clear) begin
      state        <= CAL_COLLECT;
      bus_request  <= 1'b0;
      update_clear <= 1'b0;
    end else begin
      update_clear <= 1'b0;
      case (state)
        CAL_COLLECT: begin
          if (complete) begin
            state <= CAL_DRAIN;
          end
        end
        CAL_DRAIN: begin
          if ((index_owner != OWNER_HIT) && (data_owner != OWNER_HIT)) begin
            if (tot_nonzero != '0) begin
              state <= CAL_SCAN;
            end else begin
              state        <= CAL_FINISH;
              update_clear <= 1'b1;
            end
          end
        end
        CAL_SCAN: begin
          if (scan_data_valid && median_found) begin
            state       <= CAL_RMW_REQUEST;
            bus_request <= 1'b1;
          end
        end
        CAL_RMW_REQUEST: begin
          if (read_issue) begin
            state <= CAL_RMW_READ;
          end
        end
        CAL_RMW_READ: begin
          if (bus_done) begin
            state <= CAL_RMW_WRITE_ISSUE;
          end
        end
        CAL_RMW_WRITE_ISSUE: begin
          state <= CAL_RMW_WRITE;
        end
        CAL_RMW_WRITE: begin
          if (bus_done) begin
            if (remaining_bins != '0) begin
              state       <= CAL_SCAN;
              bus_request <= 1'b0;
            end else begin
              state        <= CAL_FINISH;
              update_clear <= 1'b1;
            end
          end
        end
        default: begin  // CAL_FINISH
          state       <= CAL_COLLECT;
          bus_request <= 1'b0;
        end
      endcase
    end
  end

  // Scan position, set up whenever a TOT bin's scan starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_bins <= '0;
      cursor       <= '0;
    end else if ((state == CAL_DRAIN) && (tot_nonzero != '0)) begin
      pending_bins <= tot_nonzero;
      cursor       <= first_pending;
    end else if ((state == CAL_RMW_WRITE) && bus_done) begin
      pending_bins <= remaining_bins;
      cursor       <= next_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_issue_active <= 1'b0;
      scan_issue_bin    <= '0;
    end else if (scan_start) begin
      scan_issue_active <= 1'b1;
      scan_issue_bin    <= '0;
    end else if (scan_issue) begin
      scan_issue_bin <= scan_issue_bin + RESIDUAL_BITS'(1);
      if (scan_issue_bin == '1) begin
        scan_issue_active <= 1'b0;
      end
    end
  end

  // Running sum of the bins scanned so far. The register 'needed' holds what the
  // next bin must reach, so the sum's adder stays out of the median decision.
  always_comb begin
    if (scan_start) begin
      prefix_next = '0;
    end else if (scan_data_valid) begin
      prefix_next = prefix_sum;
    end else begin
      prefix_next = prefix;
    end
  end

  // Half and needed load only while a scan starts or runs, so both are stale in
  // the first cycle of a scan. Only scan words read them, and the first of these
  // comes back three cycles after the start.
  twc_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (scan_start || (state == CAL_SCAN)),
    .test_enable (test_enable),
    .gated_clk   (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    prefix <= prefix_next;
    needed <= {1'b0, half} - prefix_next;
  end

  // The counts hold still through an update, so half follows the cursor a
  // cycle behind, well before the scan's first word comes back.
  always_ff @(posedge scan_clk) begin
    half <= HIST_COUNT_BITS'(({1'b0, tot_count[cursor]} + 1'b1) >> 1);
  end

  twc_clock_gate u_median_gate (
    .clk         (clk),
    .enable      (scan_data_valid && median_found),
    .test_enable (test_enable),
    .gated_clk   (median_clk)
  );

  always_ff @(posedge median_clk) begin
    median <= data_index[RESIDUAL_BITS-1:0];
  end

  // INTERCEPT READ-MODIFY-WRITE
  assign read_issue  = (state == CAL_RMW_REQUEST) && bus_grant && !bus_busy;
  assign write_issue = state == CAL_RMW_WRITE_ISSUE;

  twc_clock_gate u_intercept_gate (
    .clk         (clk),
    .enable      ((state == CAL_RMW_READ) && bus_done),
    .test_enable (test_enable),
    .gated_clk   (intercept_clk)
  );

  always_ff @(posedge intercept_clk) begin
    intercept_write <= intercept_new;
  end

  assign bus_issue      = read_issue || write_issue;
  assign bus_issue_we   = write_issue;
  assign bus_issue_tile = cal_tile;
  assign bus_issue_addr = {CSR_REGION_INTERCEPT, 1'b0, cal_pixel, 3'(cursor)};
  assign bus_issue_wdata = CSR_DATA_BITS'(intercept_write);

  // STATUS
  twc_clock_gate u_updates_gate (
    .clk         (clk),
    .enable      (!rst_n || (state == CAL_FINISH)),
    .test_enable (test_enable),
    .gated_clk   (updates_clk)
  );

  always_ff @(posedge updates_clk) begin
    if (!rst_n) begin
      updates <= '0;
    end else begin
      updates <= updates + 16'd1;
    end
  end

  // An update's sum that left the intercept's range sets STATUS.saturated at the
  // edge that loads the saturated value for the write back.
  assign saturated_set = (state == CAL_RMW_READ) && bus_done && (intercept_sum[INTERCEPT_BITS] != intercept_sum[INTERCEPT_BITS-1]);

  assign collecting = cal_enable && (state == CAL_COLLECT);
  assign updating   = state != CAL_COLLECT;

  // ASSERTIONS
  // The state before the first reset is random, so the checks are armed by it.
  logic checks_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  // A hit reaching the tap register just after the window still takes
  // WRITE_DEPTH edges to its bin, so the check covers the pipeline as well.
  /* verilator lint_off TICKCOUNT */
  for (genvar k = 1; k <= CAL_IGNORE_CYCLES + WRITE_DEPTH; k++) begin : g_window
    no_increment_after_clear: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      $past(clear, k) |-> !(hist_write_enable && !clear));
  end
  /* verilator lint_on TICKCOUNT */

  no_clear_inside_rmw: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    settings_clear |-> !bus_grant);

  issue_only_with_grant: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    bus_issue |-> bus_grant);

  clear_beats_completion: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    settings_clear |=> (state == CAL_COLLECT) && (hit_count == '0));

  hits_bounded_by_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (cal_count != '0) && cal_enable |-> hit_count <= cal_count);

endmodule
