// Top of the time-walk correction block: sixteen tiles and their control.
module twc_top
  import twc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         bx_strobe,
  input  logic [NUM_TILES*30-1:0]      pix_data,
  output logic [NUM_TILES*32-1:0]      lb_data,

  input  logic                         cfg_clk,
  input  logic                         cfg_rst_n,
  input  logic                         reg_req,
  input  logic                         reg_we,
  input  logic [15:0]                  reg_addr,
  input  logic [31:0]                  reg_wdata,
  output logic                         reg_ack,
  output logic [31:0]                  reg_rdata,

  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]       scan_in,   // top chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  localparam int INDEX_BITS = $clog2(NUM_TOT_BINS * HIST_BINS);

  // RESETS
  logic                              core_rst_n_sync;
  logic                              cfg_rst_n_sync;
  logic                              front_end_ready;
  logic                              top_rst_n;
  logic [NUM_TILES-1:0]              tile_rst_n;

  // REGISTER PORT CROSSING
  logic                              request_level;
  logic                              held_we;
  logic [15:0]                       held_addr;
  logic [31:0]                       held_wdata;
  logic                              acknowledge_level;
  logic [31:0]                       core_read_data;

  // TILE BUS
  logic                              port_issue;
  logic                              port_issue_we;
  logic [3:0]                        port_issue_tile;
  logic [CSR_ADDR_BITS-1:0]          port_issue_addr;
  logic [CSR_DATA_BITS-1:0]          port_issue_wdata;
  logic                              calibration_issue;
  logic                              calibration_issue_we;
  logic [3:0]                        calibration_issue_tile;
  logic [CSR_ADDR_BITS-1:0]          calibration_issue_addr;
  logic [CSR_DATA_BITS-1:0]          calibration_issue_wdata;
  logic                              calibration_request;
  logic                              calibration_grant;
  logic                              bus_busy;
  logic                              bus_ending;
  logic                              bus_done;
  logic [CSR_DATA_BITS-1:0]          bus_read_data;
  logic [NUM_TILES-1:0]              csr_sel;
  logic                              csr_we;
  logic [CSR_ADDR_BITS-1:0]          csr_addr;
  logic [CSR_DATA_BITS-1:0]          csr_wdata;
  logic [NUM_TILES*CSR_DATA_BITS-1:0] csr_rdata;

  // CALIBRATION
  logic                              cal_enable;
  logic [3:0]                        cal_tile;
  logic [3:0]                        cal_pixel;
  logic [HIST_COUNT_BITS-1:0]        cal_count;
  logic [1:0]                        cal_step_shift;
  logic [TIME_BITS-1:0]              cal_reference;
  logic [NUM_TILES-1:0]              cal_select;
  logic                              settings_clear;
  logic                              hist_read_request;
  logic [INDEX_BITS-1:0]             hist_read_index;
  logic                              hist_read_valid;
  logic [HIST_COUNT_BITS-1:0]        hist_read_data;
  logic [NUM_TILES-1:0]              cal_valid;
  logic [NUM_TILES*BIN_BITS-1:0]     cal_bin;
  logic [NUM_TILES*TIME_BITS-1:0]    cal_time;
  logic                              collecting;
  logic                              updating;
  logic [15:0]                       updates;
  logic [HIST_COUNT_BITS-1:0]        hit_count;

  // SEQUENCER
  logic [NUM_TILES*5-1:0]            seq_slot;
  logic                              aligned;
  logic                              strobe_error;
  logic                              strobe_error_clear;
  logic                              saturated_set;

  // RESET SYNCHRONISERS AND TREE
  twc_sync u_core_reset_sync (
    .clk      (clk),
    .in_async (rst_n),
    .out_sync (core_rst_n_sync)
  );

  twc_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .in_async (cfg_rst_n),
    .out_sync (cfg_rst_n_sync)
  );

  // The core takes no request while cfg_rst_n is low, since the front end's
  // reset acts only at the third cfg_clk edge.
  twc_sync u_front_end_ready_sync (
    .clk      (clk),
    .in_async (cfg_rst_n),
    .out_sync (front_end_ready)
  );

  twc_reset_tree u_reset_tree (
    .clk        (clk),
    .rst_n_sync (core_rst_n_sync),
    .top_rst_n  (top_rst_n),
    .tile_rst_n (tile_rst_n)
  );

  // REGISTER PORT
  twc_reg_frontend u_reg_frontend (
    .cfg_clk           (cfg_clk),
    .rst_n             (cfg_rst_n_sync),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .held_we           (held_we),
    .held_addr         (held_addr),
    .held_wdata        (held_wdata),
    .acknowledge_level (acknowledge_level),
    .core_read_data    (core_read_data)
  );

  twc_reg_core u_reg_core (
    .clk                 (clk),
    .rst_n               (top_rst_n),
    .test_enable         (scan_en),
    .front_end_ready     (front_end_ready),
    .request_level       (request_level),
    .held_we             (held_we),
    .held_addr           (held_addr),
    .held_wdata          (held_wdata),
    .acknowledge_level   (acknowledge_level),
    .read_data           (core_read_data),
    .port_issue          (port_issue),
    .port_issue_we       (port_issue_we),
    .port_issue_tile     (port_issue_tile),
    .port_issue_addr     (port_issue_addr),
    .port_issue_wdata    (port_issue_wdata),
    .bus_ending          (bus_ending),
    .bus_done            (bus_done),
    .bus_read_data       (bus_read_data),
    .calibration_request (calibration_request),
    .calibration_grant   (calibration_grant),
    .hist_read_request   (hist_read_request),
    .hist_read_index     (hist_read_index),
    .hist_read_valid     (hist_read_valid),
    .hist_read_data      (hist_read_data),
    .cal_enable          (cal_enable),
    .cal_tile            (cal_tile),
    .cal_pixel           (cal_pixel),
    .cal_count           (cal_count),
    .cal_step_shift      (cal_step_shift),
    .cal_reference       (cal_reference),
    .cal_select          (cal_select),
    .settings_clear      (settings_clear),
    .strobe_error_clear  (strobe_error_clear),
    .saturated_set       (saturated_set),
    .aligned             (aligned),
    .strobe_error        (strobe_error),
    .collecting          (collecting),
    .updating            (updating),
    .updates             (updates),
    .hit_count           (hit_count)
  );

  // TILE BUS
  // Only the client that holds the bus issues, so the issue fields need no arbiter.
  twc_tile_bus_hub u_tile_bus_hub (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .test_enable (scan_en),
    .issue       (port_issue || calibration_issue),
    .issue_we    (port_issue ? port_issue_we : calibration_issue_we),
    .issue_tile  (port_issue ? port_issue_tile : calibration_issue_tile),
    .issue_addr  (port_issue ? port_issue_addr : calibration_issue_addr),
    .issue_wdata (port_issue ? port_issue_wdata : calibration_issue_wdata),
    .busy        (bus_busy),
    .ending      (bus_ending),
    .done        (bus_done),
    .read_data   (bus_read_data),
    .csr_sel     (csr_sel),
    .csr_we      (csr_we),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata)
  );

  // SLOT SEQUENCER
  twc_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .bx_strobe          (bx_strobe),
    .strobe_error_clear (strobe_error_clear),
    .seq_slot           (seq_slot),
    .aligned            (aligned),
    .strobe_error       (strobe_error)
  );

  // CALIBRATION LOOP
  twc_calibration u_calibration (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .test_enable       (scan_en),
    .cal_enable        (cal_enable),
    .cal_tile          (cal_tile),
    .cal_pixel         (cal_pixel),
    .cal_count         (cal_count),
    .cal_step_shift    (cal_step_shift),
    .cal_reference     (cal_reference),
    .settings_clear    (settings_clear),
    .cal_valid         (cal_valid),
    .cal_bin           (cal_bin),
    .cal_time          (cal_time),
    .hist_read_request (hist_read_request),
    .hist_read_index   (hist_read_index),
    .hist_read_valid   (hist_read_valid),
    .hist_read_data    (hist_read_data),
    .bus_request       (calibration_request),
    .bus_grant         (calibration_grant),
    .bus_busy          (bus_busy),
    .bus_issue         (calibration_issue),
    .bus_issue_we      (calibration_issue_we),
    .bus_issue_tile    (calibration_issue_tile),
    .bus_issue_addr    (calibration_issue_addr),
    .bus_issue_wdata   (calibration_issue_wdata),
    .bus_done          (bus_done),
    .bus_read_data     (bus_read_data),
    .collecting        (collecting),
    .updating          (updating),
    .updates           (updates),
    .hit_count         (hit_count),
    .saturated_set     (saturated_set)
  );

  // TILES
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    twc_tile u_tile (
      .clk        (clk),
      .rst_n      (tile_rst_n[tile]),
      .pix_data   (pix_data[tile*30 +: 30]),
      .seq_slot   (seq_slot[tile*5 +: 5]),
      .lb_data    (lb_data[tile*32 +: 32]),
      .csr_sel    (csr_sel[tile]),
      .csr_we     (csr_we),
      .csr_addr   (csr_addr),
      .csr_wdata  (csr_wdata),
      .csr_rdata  (csr_rdata[tile*CSR_DATA_BITS +: CSR_DATA_BITS]),
      .cal_select (cal_select[tile]),
      .cal_pixel  (cal_pixel),
      .cal_valid  (cal_valid[tile]),
      .cal_bin    (cal_bin[tile*BIN_BITS +: BIN_BITS]),
      .cal_time   (cal_time[tile*TIME_BITS +: TIME_BITS]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[tile*TILE_CHAINS +: TILE_CHAINS]),
      .scan_out   (scan_out[tile*TILE_CHAINS +: TILE_CHAINS])
    );
  end

  // TOP SCAN CHAINS
  // The top's chains are stitched in the layout, so the RTL ties their outputs.
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

endmodule
