module twc_top_assertions
  import twc_pkg::*;
(
  input logic         clk,
  input logic         cfg_clk,
  input logic         cfg_rst_n,
  input logic         enable,
  input logic [479:0] pix_data,
  input logic [511:0] lb_data,
  input logic         reg_req,
  input logic         reg_we,
  input logic [15:0]  reg_addr,
  input logic [31:0]  reg_wdata,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  // A word at the pins in cycle n is loaded into rank 0 at edge n and its
  // output word is loaded into rank 28 at edge n + 28, so it is sampled on
  // lb_data at edge n + 29.
  localparam int OUTPUT_DELAY = LATENCY + 1;

  // OUTPUT WORDS
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    wire [31:0] word = lb_data[32*t +: 32];
    logic [29:0] history [OUTPUT_DELAY];   // pixel words of the last cycles, newest first

    always_ff @(posedge clk) begin
      history[0] <= pix_data[30*t +: 30];
      for (int i = 1; i < OUTPUT_DELAY; i++)
        history[i] <= history[i-1];
    end

    // At edge n + 29 the last entry still holds the word sampled at edge n.
    latency_fixed: assert property (@(posedge clk) disable iff (!enable)
      word[31] |-> history[OUTPUT_DELAY-1][PIX_HIT_BIT]
                   && word[11:3] == history[OUTPUT_DELAY-1][PIX_TOT_LSB +: TOT_BITS]
                   && word[1] == (history[OUTPUT_DELAY-1][PIX_CODE_LSB +: CODE_BITS] == '0))
      else $error("tile %0d: hit word %h on lb_data without its pixel word %0d cycles earlier", t, word,
                  OUTPUT_DELAY);

    idle_word_zero: assert property (@(posedge clk) disable iff (!enable)
      !word[31] |-> word == '0)
      else $error("tile %0d: lb_data word %h has data without a hit", t, word);

    parity_even: assert property (@(posedge clk) disable iff (!enable)
      ^word == 1'b0)
      else $error("tile %0d: lb_data word %h has odd parity", t, word);
  end

  // REGISTER PORT
  ack_one_cycle: assert property (@(posedge cfg_clk) disable iff (!enable)
    reg_ack |=> !reg_ack)
    else $error("reg_ack high for more than one cycle");

  // The register-port reset acts through a synchroniser, so an acknowledge
  // already on its way may still show in the first cycles of the reset.
  ack_after_request: assert property (@(posedge cfg_clk) disable iff (!enable || !cfg_rst_n)
    reg_ack |-> reg_req)
    else $error("reg_ack without a request");

  rdata_only_with_ack: assert property (@(posedge cfg_clk) disable iff (!enable)
    !reg_ack |-> reg_rdata == '0)
    else $error("reg_rdata %h without reg_ack", reg_rdata);

  // The master side: the bench holds its request until the acknowledge.
  request_held: assert property (@(posedge cfg_clk) disable iff (!enable || !cfg_rst_n)
    reg_req && !reg_ack |=> reg_req && $stable(reg_we) && $stable(reg_addr) && $stable(reg_wdata))
    else $error("bench changed its request before reg_ack");

endmodule
