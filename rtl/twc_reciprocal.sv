// Bin width from the calibration code by restoring division of a constant.
module twc_reciprocal
  import twc_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [8:1]            hit,    // the word reaching each rank is a hit
  input  logic [CODE_BITS-1:0]  code,   // rank 0
  output logic [WIDTH_BITS-1:0] width   // last rank
);

  // RANK PLAN
  // Steps up to 10 see a partial remainder narrower than the code, so the
  // first rank takes several of them. Move steps between ranks here only.
  localparam int RANKS = 8;
  localparam int STEPS [1:RANKS] = '{7, 3, 2, 2, 2, 2, 2, 2};

  localparam logic [WIDTH_BITS-1:0] DIVIDEND_WORD = WIDTH_BITS'(DIVIDEND);

  function automatic int steps_done(input int rank);
    int total;
    total = 0;
    for (int r = 1; r <= rank; r++) begin
      total += STEPS[r];
    end
    return total;
  endfunction

  // A remainder after step j is below both 2^j and the code.
  function automatic int remainder_bits(input int step);
    return (step < CODE_BITS) ? step : CODE_BITS;
  endfunction

  // RANK INPUTS
  logic [CODE_BITS-1:0]  code_in      [1:RANKS];
  logic [CODE_BITS-1:0]  remainder_in [1:RANKS];
  logic [WIDTH_BITS-1:0] quotient_in  [1:RANKS];

  assign code_in[1]      = code;
  assign remainder_in[1] = '0;
  assign quotient_in[1]  = '0;

  // RANKS
  for (genvar r = 1; r <= RANKS; r++) begin : rank
    localparam int FIRST    = steps_done(r - 1) + 1;
    localparam int LAST     = steps_done(r);
    localparam int KNOWN    = LAST;  // quotient bits after this rank
    localparam int REM_BITS = remainder_bits(LAST);

    logic [CODE_BITS-1:0] partial;
    logic [KNOWN-1:0]     quotient_next;

    always_comb begin
      logic [CODE_BITS:0]   shifted;
      logic [CODE_BITS+1:0] difference;

      partial       = remainder_in[r];
      quotient_next = KNOWN'({quotient_in[r], (STEPS[r])'(0)});
      for (int step = FIRST; step <= LAST; step++) begin
        shifted    = {partial, DIVIDEND_WORD[WIDTH_BITS - step]};
        difference = {1'b0, shifted} - {2'b00, code_in[r]};
        if (difference[CODE_BITS+1]) begin
          partial = shifted[CODE_BITS-1:0];
        end else begin
          partial = difference[CODE_BITS-1:0];
          quotient_next[LAST - step] = 1'b1;
        end
      end
    end

    logic [KNOWN-1:0] quotient;
    logic             quotient_clk;

    twc_clock_gate u_gate (
      .clk         (clk),
      .enable      (hit[r]),
      .test_enable (scan_en),
      .gated_clk   (quotient_clk)
    );

    always_ff @(posedge quotient_clk) begin
      quotient <= quotient_next;
    end

    // The remainder and divisor have a gate of their own, so that no gate
    // drives more than about 20 registers.
    if (r < RANKS) begin : forward
      logic [REM_BITS-1:0]  remainder;
      logic [CODE_BITS-1:0] divisor;
      logic                 forward_clk;

      twc_clock_gate u_gate (
        .clk         (clk),
        .enable      (hit[r]),
        .test_enable (scan_en),
        .gated_clk   (forward_clk)
      );

      always_ff @(posedge forward_clk) begin
        remainder <= partial[REM_BITS-1:0];
        divisor   <= code_in[r];
      end

      assign code_in[r+1]      = divisor;
      assign remainder_in[r+1] = CODE_BITS'(remainder);
      assign quotient_in[r+1]  = WIDTH_BITS'(quotient);
    end else begin : result
      assign width = quotient;
    end
  end

endmodule
