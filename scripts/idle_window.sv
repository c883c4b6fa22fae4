// Stimulus for the idle-window power analysis, which checks nothing.
`timescale 1ns/1ps

module idle_window;

  localparam int  SLOTS_PER_CROSSING = 28;
  localparam int  RESET_CYCLES       = 64;   // 57 ns, over 4 cfg_clk cycles
  localparam int  FIRST_STROBE       = 80;
  localparam int  SETTLE_CROSSINGS   = 3;    // pipeline filled with idle words
  localparam int  WINDOW_CROSSINGS   = 20;
  localparam real WINDOW_OFFSET_NS   = 0.2;

  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n   = 1'b0;
  int   cycle   = 0;

  // CLOCKS
  // The time step is 1 ps, so the period of 0.891 ns is split 446 ps high
  // and 445 ps low.
  always begin
    #0.445 clk = 1'b1;
    #0.446 clk = 1'b0;
  end

  always #5 cfg_clk = ~cfg_clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // CORE RESET
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
  end

`ifdef IDLE_TOP

  // TOP
  logic         cfg_rst_n = 1'b0;
  logic         bx_strobe = 1'b0;
  logic [511:0] lb_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [67:0]  scan_out;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge cfg_clk) cfg_rst_n = 1'b1;
  end

  // Bunch-crossing strobe, one cycle wide every crossing
  always @(negedge clk)
    bx_strobe <= cycle >= FIRST_STROBE && (cycle - FIRST_STROBE) % SLOTS_PER_CROSSING == 0;

  twc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .bx_strobe (bx_strobe),
    .pix_data  (480'b0),
    .lb_data   (lb_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (16'b0),
    .reg_wdata (32'b0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_in   (68'b0),
    .scan_out  (scan_out)
  );

`else

  // TILE
  // The slot follows the top's sequencer, which holds the idle slot until
  // its first strobe and labels pixel 0 three cycles after each strobe.
  localparam logic [4:0] SLOT_IDLE = 5'd31;

  logic [4:0]  seq_slot = SLOT_IDLE;
  logic [31:0] lb_data;
  logic [15:0] csr_rdata;
  logic        cal_valid;
  logic [2:0]  cal_bin;
  logic [14:0] cal_time;
  logic [3:0]  scan_out;

  always @(negedge clk)
    if (cycle >= FIRST_STROBE + 3)
      seq_slot <= 5'((cycle - FIRST_STROBE - 3) % SLOTS_PER_CROSSING);

  twc_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_data   (30'b0),
    .seq_slot   (seq_slot),
    .lb_data    (lb_data),
    .csr_sel    (1'b0),
    .csr_we     (1'b0),
    .csr_addr   (10'b0),
    .csr_wdata  (16'b0),
    .csr_rdata  (csr_rdata),
    .cal_select (1'b0),
    .cal_pixel  (4'b0),
    .cal_valid  (cal_valid),
    .cal_bin    (cal_bin),
    .cal_time   (cal_time),
    .scan_en    (1'b0),
    .scan_in    (4'b0),
    .scan_out   (scan_out)
  );

`endif

  // WINDOW
  // The window opens between clock edges, so that it holds exactly one rising
  // and one falling edge of clk for each of its cycles.
  realtime window_start;

  initial begin
    wait (cycle == FIRST_STROBE + SETTLE_CROSSINGS * SLOTS_PER_CROSSING);
    #(WINDOW_OFFSET_NS);
    window_start = $realtime;
`ifdef IDLE_VCD
    $dumpfile(`IDLE_VCD);
    $dumpvars(0, dut);
`endif
    $display("IDLE WINDOW START %.3f ns", window_start);
    #(WINDOW_CROSSINGS * SLOTS_PER_CROSSING * 0.891);
    $display("IDLE WINDOW END %.3f ns", $realtime);
    $finish;
  end

endmodule
