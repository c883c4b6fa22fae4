// Reads STATUS through the register port after each reset, with the saturation flag set before some of them.
`timescale 1ns/1ps

module status_reset_tb;

  localparam real CLK_NS      = 0.891;
  localparam real CFG_CLK_NS  = 10.0;
  localparam int  CORE_RESET  = 16;    // clk cycles
  localparam int  PORT_RESET  = 4;     // cfg_clk cycles
  localparam int  ACCESS_LIMIT = 200;  // cfg_clk cycles
  localparam int  UPDATE_LIMIT = 60;   // STATUS polls

  localparam logic [15:0] CAL_CONTROL   = 16'h0000;
  localparam logic [15:0] CAL_REFERENCE = 16'h0001;
  localparam logic [15:0] STATUS        = 16'h0002;
  localparam logic [15:0] TILE_SPACE    = 16'h8000;

  localparam logic [31:0] STATUS_CLEARED   = 32'h0000_0000;
  localparam logic [31:0] STATUS_SATURATED = 32'h0001_0015;  // one update, saturated, collecting, aligned

  // PINS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bx_strobe = 1'b0;
  logic [479:0] pix_data = '0;
  logic [511:0] lb_data;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [67:0]  scan_in = '0;
  logic [67:0]  scan_out;

  twc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .bx_strobe (bx_strobe),
    .pix_data  (pix_data),
    .lb_data   (lb_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  // cfg_clk starts 3.3 ns late, so that its edges never meet those of clk.
  always #(CLK_NS / 2) clk = ~clk;

  initial begin
    #3.3;
    forever #(CFG_CLK_NS / 2) cfg_clk = ~cfg_clk;
  end

  // CROSSINGS AND HITS
  // While strobes run, bx_strobe is high every 28th cycle. One hit on pixel 0
  // of tile 0 follows the second strobe after a request.
  bit strobes_on = 1'b0;
  bit hit_wanted = 1'b0;
  int slot = 0;
  int strobes_seen = 0;

  always @(negedge clk) begin
    bx_strobe = 1'b0;
    pix_data = '0;
    if (strobes_on) begin
      if (slot == 0) begin
        bx_strobe = 1'b1;
        strobes_seen++;
      end
      if (slot == 3 && hit_wanted && strobes_seen >= 2) begin
        pix_data[29:0] = {1'b1, 10'd1, 9'd0, 10'd1023};  // hit, code 1, TOT 0, TOA 1023
        hit_wanted = 1'b0;
      end
      slot = (slot + 1) % 28;
    end else begin
      slot = 0;
      strobes_seen = 0;
    end
  end

  // REGISTER PORT
  int failures = 0;
  int reads = 0;

  task automatic fail(input string message);
    failures++;
    $display("%0t: FAIL: %s", $time, message);
  endtask

  // With at_once, reg_req rises now instead of at the next falling edge, so a
  // read can start in the first cycle after a reset.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, input bit at_once = 1'b0);
    int waited;
    if (!at_once) begin
      @(negedge cfg_clk);
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    rdata = 'x;
    while (waited < ACCESS_LIMIT) begin
      @(negedge cfg_clk);
      waited++;
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        break;
      end
    end
    if (waited == ACCESS_LIMIT) begin
      fail($sformatf("no reg_ack for the access to %h", address));
    end
    @(negedge cfg_clk);
    reg_req = 1'b0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic expect_status(input string when, input logic [31:0] expected, input bit at_once = 1'b0,
                               input logic [31:0] mask = '1);
    logic [31:0] value;
    access(1'b0, STATUS, '0, value, at_once);
    reads++;
    $display("%0t: STATUS %h %s (saturated %b)", $time, value, when, value[4]);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("STATUS %h %s, %h expected", value, when, expected));
    end
  endtask

  // RESETS
  // Each is held for its minimum length and released at a falling edge of
  // its own clock.
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic port_reset();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (PORT_RESET) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // SATURATING UPDATE
  // Pixel 0 of tile 0 gets offset 0, slope 0 and intercept +2047 in every
  // TOT bin, and thresholds 0. A hit with TOA code 1023 and calibration code 1
  // saturates the corrected time, its residual falls in histogram bin 31, and
  // the update's step of +60 ps saturates the intercept.
  task automatic program_pixel();
    write(TILE_SPACE + 16'h000, 32'd0);
    for (int b = 0; b < 5; b++) begin
      write(TILE_SPACE + 16'h100 + 16'(b), 32'd0);
      write(TILE_SPACE + 16'h200 + 16'(b), 32'h7ff);
    end
    for (int k = 0; k < 4; k++) begin
      write(TILE_SPACE + 16'h300 + 16'(k), 32'd0);
    end
  endtask

  task automatic saturate();
    logic [31:0] value;
    int polls;
    write(CAL_REFERENCE, 32'd0);
    write(CAL_CONTROL, 32'h0001_0001);  // tile 0, count 1, pixel 0, enabled
    strobes_on = 1'b1;
    hit_wanted = 1'b1;
    polls = 0;
    do begin
      access(1'b0, STATUS, '0, value);
      polls++;
    end while (value[31:16] == 16'd0 && polls < UPDATE_LIMIT);
    strobes_on = 1'b0;
    repeat (40) @(negedge clk);
    expect_status("after a saturating update", STATUS_SATURATED);
  endtask

  // SEQUENCE
  initial begin
    $display("%0t: both resets from the start state", $time);
    fork
      begin
        repeat (CORE_RESET) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (PORT_RESET) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    expect_status("in the first cycle after both resets", STATUS_CLEARED, 1'b1);

    program_pixel();
    saturate();

    $display("%0t: register-port reset alone", $time);
    port_reset();
    expect_status("in the first cycle after the register-port reset", STATUS_SATURATED, 1'b1);

    $display("%0t: core reset alone", $time);
    core_reset();
    expect_status("in the first cycle after the core reset", STATUS_CLEARED);

    saturate();

    // Strobes run on through this reset, so aligned is left free.
    $display("%0t: core reset during strobes", $time);
    strobes_on = 1'b1;
    repeat (50) @(negedge clk);
    core_reset();
    expect_status("in the first cycle after a core reset during strobes", STATUS_CLEARED, 1'b0, 32'hffff_fffe);
    strobes_on = 1'b0;
    repeat (40) @(negedge clk);

    $display("%0t: core reset again", $time);
    core_reset();
    expect_status("in the first cycle after the repeated core reset", STATUS_CLEARED);

    // VERDICT
    $display("FIGURE status_reads %0d", reads);
    if (failures != 0) begin
      $error("STATUS FAIL: %0d of the reads or accesses failed", failures);
    end else begin
      $display("STATUS PASS");
    end
    $finish;
  end

  // A hung run fails too.
  initial begin
    #200us;
    $error("STATUS FAIL: time-out");
    $finish;
  end

endmodule
