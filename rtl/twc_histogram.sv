// Calibration histograms, one clock-gated counter per bin.
module twc_histogram
  import twc_pkg::*;
#(
  localparam int NUM_BINS   = NUM_TOT_BINS * HIST_BINS,
  localparam int INDEX_BITS = $clog2(NUM_BINS)
) (
  input  logic                       clk,
  input  logic                       test_enable,
  input  logic                       clear,        // every bin to 0
  input  logic                       write_enable,
  input  logic [INDEX_BITS-1:0]      write_index,
  input  logic [HIST_COUNT_BITS-1:0] write_value,
  input  logic [INDEX_BITS-1:0]      read_index,
  output logic [HIST_COUNT_BITS-1:0] read_data,
  input  logic                       port_read_enable,
  input  logic [INDEX_BITS-1:0]      port_read_index,
  output logic [HIST_COUNT_BITS-1:0] port_read_data
);

  logic [NUM_BINS*HIST_COUNT_BITS-1:0] bin_counts;
  logic [HIST_COUNT_BITS-1:0]          bin_data;
  logic                                port_read_clk;

  // BINS
  // A clear opens every gate for one edge, so all bins load the zero word at once.
  assign bin_data = clear ? '0 : write_value;

  for (genvar bin = 0; bin < NUM_BINS; bin++) begin : g_bin
    logic                       bin_enable;
    logic                       bin_clk;
    logic [HIST_COUNT_BITS-1:0] count;

    assign bin_enable = clear || (write_enable && (write_index == INDEX_BITS'(bin)));

    twc_clock_gate u_gate (
      .clk         (clk),
      .enable      (bin_enable),
      .test_enable (test_enable),
      .gated_clk   (bin_clk)
    );

    always_ff @(posedge bin_clk) begin
      count <= bin_data;
    end

    assign bin_counts[bin*HIST_COUNT_BITS +: HIST_COUNT_BITS] = count;
  end

  // COUNTING READ
  // The 160-to-1 read of the hits and the median scan ends in a register. A
  // write at the same edge to the bin being read is forwarded, so back-to-back
  // hits on one bin both count.
  always_ff @(posedge clk) begin
    if (write_enable && (write_index == read_index)) begin
      read_data <= write_value;
    end else begin
      read_data <= bin_counts[read_index*HIST_COUNT_BITS +: HIST_COUNT_BITS];
    end
  end

  // PORT READ
  // The register port has a read of its own, so that a hit in every cycle
  // never holds it off.
  twc_clock_gate u_port_read_gate (
    .clk         (clk),
    .enable      (port_read_enable),
    .test_enable (test_enable),
    .gated_clk   (port_read_clk)
  );

  always_ff @(posedge port_read_clk) begin
    port_read_data <= bin_counts[port_read_index*HIST_COUNT_BITS +: HIST_COUNT_BITS];
  end

endmodule
