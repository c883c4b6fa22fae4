// Slot counter aligned by the bunch-crossing strobe.
module twc_sequencer
  import twc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bx_strobe,
  input  logic                   strobe_error_clear,
  output logic [NUM_TILES*5-1:0] seq_slot,
  output logic                   aligned,
  output logic                   strobe_error
);

  localparam logic [4:0] LAST_SLOT = 5'(SLOTS_PER_CROSSING - 1);

  logic       strobe_sampled;  // next to the west pin
  logic [4:0] slot_count;
  logic       strobe_early;

  // STROBE SAMPLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_sampled <= 1'b0;
    end else begin
      strobe_sampled <= bx_strobe;
    end
  end

  // SLOT COUNTER
  assign strobe_early = strobe_sampled && aligned && (slot_count != LAST_SLOT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned    <= 1'b0;
      slot_count <= 5'd0;
    end else if (strobe_sampled) begin
      aligned    <= 1'b1;
      slot_count <= 5'd0;
    end else if (aligned) begin
      slot_count <= (slot_count == LAST_SLOT) ? 5'd0 : slot_count + 5'd1;
    end
  end

  // STICKY ERROR
  // A new error in the cycle of a clearing write wins, so it is never lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_error <= 1'b0;
    end else if (strobe_early) begin
      strobe_error <= 1'b1;
    end else if (strobe_error_clear) begin
      strobe_error <= 1'b0;
    end
  end

  // SLOT COPIES PER TILE
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seq_slot[tile*5 +: 5] <= SLOT_IDLE;
      end else begin
        seq_slot[tile*5 +: 5] <= aligned ? slot_count : SLOT_IDLE;
      end
    end
  end

  // ASSERTIONS
  // The state before the first reset is random, so the checks are armed by it.
  logic checks_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_check
    slot_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      (seq_slot[tile*5 +: 5] < 5'(SLOTS_PER_CROSSING)) || (seq_slot[tile*5 +: 5] == SLOT_IDLE));
  end

  slot_zero_after_strobe: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    $past(bx_strobe, BX_LEAD) && $past(rst_n, BX_LEAD) && $past(rst_n, 2) && $past(rst_n)
    |-> seq_slot[4:0] == 5'd0);

endmodule
