// Registered tile bus with a fixed read latency.
module twc_tile_bus_hub
  import twc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,

  // Issue, from whichever client holds the bus
  input  logic                               issue,
  input  logic                               issue_we,
  input  logic [3:0]                         issue_tile,
  input  logic [CSR_ADDR_BITS-1:0]           issue_addr,
  input  logic [CSR_DATA_BITS-1:0]           issue_wdata,
  output logic                               busy,
  output logic                               ending,     // the access ends at the edge after next
  output logic                               done,       // read_data valid, one cycle
  output logic [CSR_DATA_BITS-1:0]           read_data,

  // Tiles
  output logic [NUM_TILES-1:0]               csr_sel,
  output logic                               csr_we,
  output logic [CSR_ADDR_BITS-1:0]           csr_addr,
  output logic [CSR_DATA_BITS-1:0]           csr_wdata,
  input  logic [NUM_TILES*CSR_DATA_BITS-1:0] csr_rdata
);

  logic [CSR_READ_LATENCY-1:0] stage;  // one bit per edge since issue
  logic [CSR_DATA_BITS-1:0]    rdata_or;
  logic                        read_load;

  // BUS REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_sel <= '0;
      csr_we  <= 1'b0;
    end else begin
      csr_sel <= issue ? NUM_TILES'(1) << issue_tile : '0;
      if (issue) begin
        csr_we <= issue_we;
      end
    end
  end

  logic issue_clk;

  twc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    csr_addr  <= issue_addr;
    csr_wdata <= issue_wdata;
  end

  // LATENCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
      done  <= 1'b0;
    end else begin
      stage <= {stage[CSR_READ_LATENCY-2:0], issue};
      done  <= read_load;
    end
  end

  assign read_load = stage[CSR_READ_LATENCY-1];
  assign ending    = stage[CSR_READ_LATENCY-2];
  assign busy      = |stage;

  // READ DATA
  // The OR crosses the spine from every tile, so it ends in this register and
  // nothing else sits behind it in the same cycle.
  always_comb begin
    rdata_or = '0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      rdata_or = rdata_or | csr_rdata[tile*CSR_DATA_BITS +: CSR_DATA_BITS];
    end
  end

  logic read_clk;

  twc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= rdata_or;
  end

  // ASSERTIONS
  // The state before the first reset is random, so the checks are armed by it.
  logic checks_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  select_one_hot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    $onehot0(csr_sel));

  select_one_cycle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    |csr_sel |=> ~|csr_sel);

  one_access_at_a_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    issue |-> !busy && !done);

  read_at_fixed_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    read_load |-> $past(issue, CSR_READ_LATENCY));

  read_follows_issue: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    $past(issue, CSR_READ_LATENCY) && $past(rst_n, 4) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n)
    |-> read_load);

endmodule
