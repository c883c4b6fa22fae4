// Sticky STATUS.saturated flag of ECO 2, built from nets of the routed top of release 2.0.
module eco2_fix (
  input  wire clk,
  input  wire scan_en,
  input  wire scan_in,
  input  wire reset,               // core reset, active high
  input  wire intercept_load,      // loads u_calibration.intercept_write
  input  wire overflow_positive,   // intercept sum above +2047
  input  wire overflow_negative_n, // intercept sum below -2048, active low
  input  wire release_write,       // u_reg_core at PORT_RELEASE with access_we
  input  wire status_address,      // access_addr == STATUS
  input  wire clear_bit_n,         // QN of u_reg_core.access_wdata[4]
  input  wire status_read_n,       // STATUS read loads u_reg_core.read_data, active low
  input  wire read_data_4_old,     // release 2.0's D of u_reg_core.read_data[4]
  output wire read_data_4_new,
  output wire saturated_n          // QN of the flag, also the next scan input
);

  wire saturated_set;
  wire saturated_clear;
  wire saturated_next;

  // SET AND CLEAR
  assign saturated_set   = intercept_load && (overflow_positive || !overflow_negative_n);
  assign saturated_clear = release_write && status_address && !clear_bit_n;

  // FLAG
  // The flop keeps the flag's own value and drives only QN, so the set, hold and
  // clear terms read !saturated_n.
  assign saturated_next = !reset && (saturated_set || (!saturated_clear && !saturated_n));

  SDFHx1_ASAP7_75t_R u_saturated (
    .CLK (clk),
    .D   (saturated_next),
    .SE  (scan_en),
    .SI  (scan_in),
    .QN  (saturated_n)
  );

  // READ DATA
  // STATUS reads as 0 in bit 4 in release 2.0, so the flag is ORed into the
  // old D of read_data[4] only when a STATUS read loads it.
  assign read_data_4_new = read_data_4_old || (!status_read_n && !saturated_n);

endmodule
