// Core side of the register port, the bus arbiter and the top registers.
module twc_reg_core
  import twc_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(NUM_TOT_BINS * HIST_BINS)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  // Crossing from the front end
  input  logic                       front_end_ready,  // cfg_rst_n, synchronised
  input  logic                       request_level,
  input  logic                       held_we,
  input  logic [15:0]                held_addr,
  input  logic [31:0]                held_wdata,
  output logic                       acknowledge_level,
  output logic [31:0]                read_data,

  // Tile bus
  output logic                       port_issue,
  output logic                       port_issue_we,
  output logic [3:0]                 port_issue_tile,
  output logic [CSR_ADDR_BITS-1:0]   port_issue_addr,
  output logic [CSR_DATA_BITS-1:0]   port_issue_wdata,
  input  logic                       bus_ending,
  input  logic                       bus_done,
  input  logic [CSR_DATA_BITS-1:0]   bus_read_data,
  input  logic                       calibration_request,
  output logic                       calibration_grant,

  // Histogram reads
  output logic                       hist_read_request,
  output logic [INDEX_BITS-1:0]      hist_read_index,
  input  logic                       hist_read_valid,
  input  logic [HIST_COUNT_BITS-1:0] hist_read_data,

  // Settings
  output logic                       cal_enable,
  output logic [3:0]                 cal_tile,
  output logic [3:0]                 cal_pixel,
  output logic [HIST_COUNT_BITS-1:0] cal_count,
  output logic [1:0]                 cal_step_shift,
  output logic [TIME_BITS-1:0]       cal_reference,
  output logic [NUM_TILES-1:0]       cal_select,
  output logic                       settings_clear,
  output logic                       strobe_error_clear,
  input  logic                       saturated_set,

  // Status
  input  logic                       aligned,
  input  logic                       strobe_error,
  input  logic                       collecting,
  input  logic                       updating,
  input  logic [15:0]                updates,
  input  logic [HIST_COUNT_BITS-1:0] hit_count
);

  localparam logic [15:0] ADDR_CAL_CONTROL   = 16'h0000;
  localparam logic [15:0] ADDR_CAL_REFERENCE = 16'h0001;
  localparam logic [15:0] ADDR_STATUS        = 16'h0002;
  localparam logic [15:0] ADDR_HIT_COUNT     = 16'h0003;
  localparam logic [15:0] ADDR_HISTOGRAM     = 16'h0100;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_WAIT_GRANT,
    PORT_TILE,
    PORT_HISTOGRAM,
    PORT_RELEASE
  } port_state_t;

  typedef enum logic [1:0] {
    BUS_FREE,
    BUS_PORT,
    BUS_CALIBRATION
  } bus_owner_t;

  port_state_t       state;
  bus_owner_t        bus_owner;
  logic              request_sync;
  logic              request_taken;
  logic              request_dropped;
  logic              port_grant;

  logic              access_we;
  logic [15:0]       access_addr;
  logic [31:0]       access_wdata;
  logic              is_tile;
  logic              is_histogram;
  logic [9:0]        tile_word;
  logic              selected_word;
  logic              coefficient_clear;
  logic              top_clear;
  logic [31:0]       top_read;
  logic              saturated;
  logic              saturated_clear;

  logic              access_clk;
  logic              top_read_load;
  logic              tile_read_load;
  logic              histogram_read_load;
  logic [31:0]       read_word;
  logic              read_clk;
  logic              control_write;
  logic              reference_write;
  logic              control_clk;
  logic              reference_clk;

  // REQUEST CROSSING
  twc_sync u_request_sync (
    .clk      (clk),
    .in_async (request_level),
    .out_sync (request_sync)
  );

  // Held words are stable while the request level is high, so they are taken
  // in the cycle that the synchronised level is first seen. Until cfg_rst_n has
  // been released the front end may not have been reset yet, so its level and
  // words are not looked at.
  assign request_taken = (state == PORT_IDLE) && request_sync && front_end_ready && !acknowledge_level;

  twc_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (request_taken),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we    <= held_we;
    access_addr  <= held_addr;
    access_wdata <= held_wdata;
  end

  // ADDRESS DECODE
  assign is_tile      = access_addr[15:14] == 2'b10;
  assign is_histogram = (access_addr[15:8] == ADDR_HISTOGRAM[15:8]) && (access_addr[7:5] < 3'(NUM_TOT_BINS));
  assign tile_word    = access_addr[9:0];

  always_comb begin
    case (tile_word[9:8])
      CSR_REGION_OFFSET: begin
        selected_word = (tile_word[7:4] == 4'd0) && (tile_word[3:0] == cal_pixel);
      end
      CSR_REGION_SLOPE, CSR_REGION_INTERCEPT: begin
        selected_word = !tile_word[7] && (tile_word[6:3] == cal_pixel) && (tile_word[2:0] < 3'(NUM_TOT_BINS));
      end
      default: begin  // CSR_REGION_THRESHOLD
        selected_word = tile_word[7:0] < 8'(NUM_THRESHOLDS);
      end
    endcase
  end

  // A write to a coefficient of the selected pixel, or to a threshold of its
  // tile, restarts the collection whether or not the loop is enabled.
  assign coefficient_clear = access_we && (access_addr[13:10] == cal_tile) && selected_word;
  assign top_clear         = access_we && ((access_addr == ADDR_CAL_CONTROL) || (access_addr == ADDR_CAL_REFERENCE));

  // ARBITER
  // The port wins a tie. Whoever holds the bus keeps it to the end of its access,
  // so an intercept read-modify-write is never split by a port access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_owner <= BUS_FREE;
    end else begin
      case (bus_owner)
        BUS_FREE: begin
          if (state == PORT_WAIT_GRANT) begin
            bus_owner <= BUS_PORT;
          end else if (calibration_request) begin
            bus_owner <= BUS_CALIBRATION;
          end
        end
        BUS_PORT: begin
          if (state == PORT_RELEASE) begin
            bus_owner <= BUS_FREE;
          end
        end
        default: begin
          if (!calibration_request) begin
            bus_owner <= BUS_FREE;
          end
        end
      endcase
    end
  end

  assign port_grant        = (state == PORT_WAIT_GRANT) && (bus_owner == BUS_PORT);
  assign calibration_grant = bus_owner == BUS_CALIBRATION;

  // ACCESS SEQUENCE
  // The acknowledge level falls only once the request level has, in reset as
  // well. A core reset therefore never takes back an acknowledge that the
  // front end may be sampling, nor restarts the access that it ends, so the
  // read data stays as it was until the front end has taken it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= PORT_IDLE;
      acknowledge_level <= acknowledge_level && request_sync;
      settings_clear    <= 1'b0;
    end else begin
      settings_clear <= 1'b0;
      case (state)
        PORT_IDLE: begin
          acknowledge_level <= acknowledge_level && request_sync;
          if (request_taken) begin
            state <= PORT_WAIT_GRANT;
          end
        end
        PORT_WAIT_GRANT: begin
          if (port_grant) begin
            if (is_tile) begin
              state <= PORT_TILE;
            end else if (is_histogram && !access_we) begin
              state <= PORT_HISTOGRAM;
            end else begin
              state          <= PORT_RELEASE;
              settings_clear <= top_clear;
            end
          end
        end
        // A clearing tile write clears at the edge that ends its bus access (the
        // read data load). Clearing at the release would ignore two taps that count.
        PORT_TILE: begin
          settings_clear <= bus_ending && coefficient_clear;
          if (bus_done) begin
            state <= PORT_RELEASE;
          end
        end
        PORT_HISTOGRAM: begin
          if (hist_read_valid) begin
            state <= PORT_RELEASE;
          end
        end
        // A request level that fell during the access belongs to a front end
        // that was reset, and a level that is high again is a new access. Only
        // the access that was taken is acknowledged.
        PORT_RELEASE: begin
          state             <= PORT_IDLE;
          acknowledge_level <= request_sync && !request_dropped;
        end
        default: begin
          state <= PORT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (state == PORT_IDLE)) begin
      request_dropped <= 1'b0;
    end else if (!request_sync) begin
      request_dropped <= 1'b1;
    end
  end

  // TILE ACCESS
  assign port_issue       = port_grant && is_tile;
  assign port_issue_we    = access_we;
  assign port_issue_tile  = access_addr[13:10];
  assign port_issue_addr  = tile_word;
  assign port_issue_wdata = access_wdata[CSR_DATA_BITS-1:0];

  // HISTOGRAM READ
  assign hist_read_request = state == PORT_HISTOGRAM;
  assign hist_read_index   = {access_addr[5 +: BIN_BITS], access_addr[4:0]};

  // READ DATA
  always_comb begin
    case (access_addr)
      ADDR_CAL_CONTROL:   top_read = {cal_tile, cal_count, 6'd0, cal_step_shift, cal_pixel, 3'd0, cal_enable};
      ADDR_CAL_REFERENCE: top_read = {17'd0, cal_reference};
      ADDR_STATUS:        top_read = {updates, 11'd0, saturated, updating, collecting, strobe_error, aligned};
      ADDR_HIT_COUNT:     top_read = {20'd0, hit_count};
      default:            top_read = '0;
    endcase
  end

  // Held for the front end while the acknowledge level is high. It is 0 after a
  // write. It is not reset, and it loads only for an access that was taken.
  assign top_read_load       = port_grant && !is_tile && !(is_histogram && !access_we);
  assign tile_read_load      = (state == PORT_TILE) && bus_done;
  assign histogram_read_load = (state == PORT_HISTOGRAM) && hist_read_valid;

  always_comb begin
    if (top_read_load) begin
      read_word = access_we ? '0 : top_read;
    end else if (tile_read_load) begin
      read_word = access_we ? '0 : {16'd0, bus_read_data};
    end else begin
      read_word = {20'd0, hist_read_data};
    end
  end

  twc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (top_read_load || tile_read_load || histogram_read_load),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_word;
  end

  // TOP REGISTERS
  // Writes land at the release edge, together with the histogram clear. Each
  // gate also opens in reset, so that the reset edge loads the zero word.
  assign control_write   = (state == PORT_RELEASE) && access_we && (access_addr == ADDR_CAL_CONTROL);
  assign reference_write = (state == PORT_RELEASE) && access_we && (access_addr == ADDR_CAL_REFERENCE);

  twc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!rst_n || control_write),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  twc_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (!rst_n || reference_write),
    .test_enable (test_enable),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      cal_enable     <= 1'b0;
      cal_tile       <= '0;
      cal_pixel      <= '0;
      cal_count      <= '0;
      cal_step_shift <= '0;
      cal_select     <= '0;
    end else begin
      cal_enable     <= access_wdata[0];
      cal_tile       <= access_wdata[31:28];
      cal_pixel      <= access_wdata[7:4];
      cal_count      <= access_wdata[27:16];
      cal_step_shift <= access_wdata[9:8];
      cal_select     <= access_wdata[0] ? NUM_TILES'(1) << access_wdata[31:28] : '0;
    end
  end

  always_ff @(posedge reference_clk) begin
    if (!rst_n) begin
      cal_reference <= '0;
    end else begin
      cal_reference <= access_wdata[TIME_BITS-1:0];
    end
  end

  assign strobe_error_clear = (state == PORT_RELEASE) && access_we && (access_addr == ADDR_STATUS) && access_wdata[1];

  // STATUS.saturated is sticky: set by an update whose sum saturated, cleared by
  // a STATUS write with bit 4 at 1 (at the release edge, as strobe_error) and
  // by the core reset.
  assign saturated_clear = (state == PORT_RELEASE) && access_we && (access_addr == ADDR_STATUS) && access_wdata[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else if (saturated_set) begin
      saturated <= 1'b1;
    end else if (saturated_clear) begin
      saturated <= 1'b0;
    end
  end

  // ASSERTIONS
  // The state before the first reset is random, and so are the four reset
  // registers in front of this unit, so the checks are armed by the fifth
  // cycle in a row with the reset low. Two checks also hold in reset.
  logic [2:0] reset_cycles = '0;
  logic       checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 3'd0 : reset_cycles + 3'(reset_cycles != 3'd7);
    if (!rst_n && (reset_cycles >= 3'd4))
      checks_armed <= 1'b1;
  end

  acknowledge_rises_on_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    $rose(acknowledge_level) |-> $past(request_sync));

  acknowledge_falls_after_release: assert property (@(posedge clk) disable iff (!checks_armed)
    $fell(acknowledge_level) |-> !$past(request_sync));

  read_data_held_with_acknowledge: assert property (@(posedge clk) disable iff (!checks_armed)
    acknowledge_level && $past(acknowledge_level) |-> $stable(read_data));

  one_bus_owner: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(port_issue && calibration_grant));

  // A STATUS write holds the tile bus, which the calibration loop holds from an
  // intercept read to its write, so a set and a clear never meet.
  no_saturated_set_with_clear: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(saturated_set && saturated_clear));

  clear_with_settings_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    settings_clear |-> access_we && ((state == PORT_RELEASE) || (state == PORT_TILE)));

endmodule
