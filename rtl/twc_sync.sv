// Two-flop synchroniser for one level signal.
module twc_sync (
  input  logic clk,
  input  logic in_async,
  output logic out_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= in_async;
    stage2 <= stage1;
  end

  assign out_sync = stage2;

endmodule
