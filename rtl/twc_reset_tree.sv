// Registered distribution of the synchronised core reset.
module twc_reset_tree
  import twc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n_sync,
  output logic                 top_rst_n,
  output logic [NUM_TILES-1:0] tile_rst_n
);

  logic centre_rst_n;  // at the spine centre

  always_ff @(posedge clk) begin
    centre_rst_n <= rst_n_sync;
  end

  // LEAVES
  // The top's own logic takes a leaf of the same depth as the tiles, so both
  // leave reset at the same edge.
  always_ff @(posedge clk) begin
    top_rst_n <= centre_rst_n;
  end

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    always_ff @(posedge clk) begin
      tile_rst_n[tile] <= centre_rst_n;
    end
  end

endmodule
