// Shifts a random pattern through every scan chain of a netlist and reads it back.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_config.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int  EXTRA     = 256;  // bits compared beyond the chain length

  function automatic int longest();
    int length;
    length = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (CHAIN_LENGTH[c] > length) begin
        length = CHAIN_LENGTH[c];
      end
    end
    return length;
  endfunction

  localparam int CYCLES = longest() + EXTRA;

  logic              clk = 1'b0;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  bit   [CHAINS-1:0] pattern [CYCLES];

  `SCAN_DUT dut (
    `SCAN_CLOCKS,
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // SHIFT AND COMPARE
  // Inputs change and outputs are sampled at the falling edge, half a period
  // away from the capturing edge. After the rising edge of cycle j, scan_out
  // of a chain of n flops holds the bit loaded in cycle j - n + 1.
  int compared [CHAINS];
  int errors   [CHAINS];

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int j = 0; j < CYCLES; j++) begin
      for (int c = 0; c < CHAINS; c++) begin
        pattern[j][c] = 1'($urandom);
      end
    end

    scan_en = 1'b1;
    scan_in = '0;
    for (int j = 0; j < CYCLES; j++) begin
      @(negedge clk);
      if (j > 0) begin
        for (int c = 0; c < CHAINS; c++) begin
          int loaded;
          loaded = j - 1 - CHAIN_LENGTH[c] + 1;
          if (loaded >= 0) begin
            compared[c]++;
            if (scan_out[c] !== (pattern[loaded][c] ^ CHAIN_INVERTS[c])) begin
              if (errors[c] < 4) begin
                $display("chain %0d: bit %0d read %b, expected %b", c, loaded, scan_out[c],
                         pattern[loaded][c] ^ CHAIN_INVERTS[c]);
              end
              errors[c]++;
            end
          end
        end
      end
      scan_in = pattern[j];
    end

    // VERDICT
    begin
      int failed;
      failed = 0;
      for (int c = 0; c < CHAINS; c++) begin
        $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", c, CHAIN_LENGTH[c], compared[c], errors[c]);
        if (errors[c] != 0 || compared[c] < EXTRA) begin
          failed++;
        end
      end
      $display("FIGURE scan_chains_shifted %0d", CHAINS - failed);
      if (failed != 0) begin
        $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      end else begin
        $display("SCAN PASS");
      end
    end
    $finish;
  end

endmodule
