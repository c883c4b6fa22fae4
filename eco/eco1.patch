--- a/rtl/twc_calibration.sv
+++ b/rtl/twc_calibration.sv
@@ -13,6 +13,7 @@
   input  logic [3:0]                      cal_tile,
   input  logic [3:0]                      cal_pixel,
   input  logic [HIST_COUNT_BITS-1:0]      cal_count,
+  input  logic [1:0]                      cal_step_shift,
   input  logic [TIME_BITS-1:0]            cal_reference,
   input  logic                            settings_clear,
 
@@ -120,6 +121,9 @@
   logic [RESIDUAL_BITS-1:0]   median;
 
   logic signed [7:0]                intercept_move;
+  logic [6:0]                       move_magnitude;
+  logic [6:0]                       damped_magnitude;
+  logic signed [7:0]                damped_move;
   logic signed [INTERCEPT_BITS:0]   intercept_sum;
   logic [INTERCEPT_BITS-1:0]        intercept_new;
   logic [INTERCEPT_BITS-1:0]        intercept_write;
@@ -269,8 +273,13 @@
   assign next_pending    = lowest_set(remaining_bins);
 
   // INTERCEPT MOVE
-  assign intercept_move = $signed({1'b0, median, 2'b00}) - 8'sd64;
-  assign intercept_sum  = $signed({bus_read_data[INTERCEPT_BITS-1], bus_read_data[INTERCEPT_BITS-1:0]}) + (INTERCEPT_BITS+1)'(intercept_move);
+  // The damped step shifts the magnitude, so that it rounds toward zero for
+  // either sign and never changes sign.
+  assign intercept_move   = $signed({1'b0, median, 2'b00}) - 8'sd64;
+  assign move_magnitude   = intercept_move[7] ? 7'(-intercept_move) : 7'(intercept_move);
+  assign damped_magnitude = move_magnitude >> cal_step_shift;
+  assign damped_move      = intercept_move[7] ? -$signed({1'b0, damped_magnitude}) : $signed({1'b0, damped_magnitude});
+  assign intercept_sum    = $signed({bus_read_data[INTERCEPT_BITS-1], bus_read_data[INTERCEPT_BITS-1:0]}) + (INTERCEPT_BITS+1)'(damped_move);
 
   always_comb begin
     if (intercept_sum[INTERCEPT_BITS] != intercept_sum[INTERCEPT_BITS-1]) begin
@@ -431,22 +440,32 @@
   assign updating   = state != CAL_COLLECT;
 
   // ASSERTIONS
+  // The state before the first reset is random, so the checks are armed by it.
+  logic checks_armed = 1'b0;
+
+  always @(posedge clk)
+    if (!rst_n)
+      checks_armed <= 1'b1;
+
   // A hit reaching the tap register just after the window still takes
   // WRITE_DEPTH edges to its bin, so the check covers the pipeline as well.
   /* verilator lint_off TICKCOUNT */
   for (genvar k = 1; k <= CAL_IGNORE_CYCLES + WRITE_DEPTH; k++) begin : g_window
-    no_increment_after_clear: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    no_increment_after_clear: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
       $past(clear, k) |-> !(hist_write_enable && !clear));
   end
   /* verilator lint_on TICKCOUNT */
 
-  no_clear_inside_rmw: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+  no_clear_inside_rmw: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     settings_clear |-> !bus_grant);
 
-  issue_only_with_grant: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+  issue_only_with_grant: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     bus_issue |-> bus_grant);
 
-  hits_bounded_by_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+  clear_beats_completion: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
+    settings_clear |=> (state == CAL_COLLECT) && (hit_count == '0));
+
+  hits_bounded_by_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     (cal_count != '0) && cal_enable |-> hit_count <= cal_count);
 
 endmodule
--- a/rtl/twc_reg_core.sv
+++ b/rtl/twc_reg_core.sv
@@ -38,6 +38,7 @@
   output logic [3:0]                 cal_tile,
   output logic [3:0]                 cal_pixel,
   output logic [HIST_COUNT_BITS-1:0] cal_count,
+  output logic [1:0]                 cal_step_shift,
   output logic [TIME_BITS-1:0]       cal_reference,
   output logic [NUM_TILES-1:0]       cal_select,
   output logic                       settings_clear,
@@ -236,7 +237,7 @@
   // READ DATA
   always_comb begin
     case (access_addr)
-      ADDR_CAL_CONTROL:   top_read = {cal_tile, cal_count, 8'd0, cal_pixel, 3'd0, cal_enable};
+      ADDR_CAL_CONTROL:   top_read = {cal_tile, cal_count, 6'd0, cal_step_shift, cal_pixel, 3'd0, cal_enable};
       ADDR_CAL_REFERENCE: top_read = {17'd0, cal_reference};
       ADDR_STATUS:        top_read = {updates, 12'd0, updating, collecting, strobe_error, aligned};
       ADDR_HIT_COUNT:     top_read = {20'd0, hit_count};
@@ -260,19 +261,21 @@
   // Writes land at the release edge, together with the histogram clear.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      cal_enable    <= 1'b0;
-      cal_tile      <= '0;
-      cal_pixel     <= '0;
-      cal_count     <= '0;
-      cal_reference <= '0;
-      cal_select    <= '0;
+      cal_enable     <= 1'b0;
+      cal_tile       <= '0;
+      cal_pixel      <= '0;
+      cal_count      <= '0;
+      cal_step_shift <= '0;
+      cal_reference  <= '0;
+      cal_select     <= '0;
     end else if ((state == PORT_RELEASE) && access_we) begin
       if (access_addr == ADDR_CAL_CONTROL) begin
-        cal_enable <= access_wdata[0];
-        cal_tile   <= access_wdata[31:28];
-        cal_pixel  <= access_wdata[7:4];
-        cal_count  <= access_wdata[27:16];
-        cal_select <= access_wdata[0] ? NUM_TILES'(1) << access_wdata[31:28] : '0;
+        cal_enable     <= access_wdata[0];
+        cal_tile       <= access_wdata[31:28];
+        cal_pixel      <= access_wdata[7:4];
+        cal_count      <= access_wdata[27:16];
+        cal_step_shift <= access_wdata[9:8];
+        cal_select     <= access_wdata[0] ? NUM_TILES'(1) << access_wdata[31:28] : '0;
       end
       if (access_addr == ADDR_CAL_REFERENCE) begin
         cal_reference <= access_wdata[TIME_BITS-1:0];
@@ -283,16 +286,23 @@
   assign strobe_error_clear = (state == PORT_RELEASE) && access_we && (access_addr == ADDR_STATUS) && access_wdata[1];
 
   // ASSERTIONS
-  acknowledge_rises_on_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+  // The state before the first reset is random, so the checks are armed by it.
+  logic checks_armed = 1'b0;
+
+  always @(posedge clk)
+    if (!rst_n)
+      checks_armed <= 1'b1;
+
+  acknowledge_rises_on_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     $rose(acknowledge_level) |-> $past(request_sync));
 
-  acknowledge_falls_after_release: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+  acknowledge_falls_after_release: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     $fell(acknowledge_level) && $past(rst_n) |-> !$past(request_sync));
 
-  one_bus_owner: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+  one_bus_owner: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     !(port_issue && calibration_grant));
 
-  clear_with_settings_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+  clear_with_settings_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     settings_clear |-> access_we && ((state == PORT_RELEASE) || (state == PORT_TILE)));
 
 endmodule
--- a/rtl/twc_reg_frontend.sv
+++ b/rtl/twc_reg_frontend.sv
@@ -88,19 +88,26 @@
   end
 
   // ASSERTIONS
-  request_rises_when_idle: assert property (@(posedge cfg_clk) disable iff (rst_n !== 1'b1)
+  // The state before the first reset is random, so the checks are armed by it.
+  logic checks_armed = 1'b0;
+
+  always @(posedge cfg_clk)
+    if (!rst_n)
+      checks_armed <= 1'b1;
+
+  request_rises_when_idle: assert property (@(posedge cfg_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     $rose(request_level) |-> !$past(acknowledge_sync));
 
-  request_falls_after_acknowledge: assert property (@(posedge cfg_clk) disable iff (rst_n !== 1'b1)
+  request_falls_after_acknowledge: assert property (@(posedge cfg_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     $fell(request_level) && $past(rst_n) |-> $past(acknowledge_sync));
 
-  held_words_stable: assert property (@(posedge cfg_clk) disable iff (rst_n !== 1'b1)
+  held_words_stable: assert property (@(posedge cfg_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     request_level && $past(request_level) |-> $stable(held_we) && $stable(held_addr) && $stable(held_wdata));
 
-  acknowledge_one_cycle: assert property (@(posedge cfg_clk) disable iff (rst_n !== 1'b1)
+  acknowledge_one_cycle: assert property (@(posedge cfg_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     reg_ack |=> !reg_ack);
 
-  read_data_only_with_acknowledge: assert property (@(posedge cfg_clk) disable iff (rst_n !== 1'b1)
+  read_data_only_with_acknowledge: assert property (@(posedge cfg_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     !reg_ack |-> reg_rdata == '0);
 
 endmodule
--- a/rtl/twc_sequencer.sv
+++ b/rtl/twc_sequencer.sv
@@ -65,12 +65,19 @@
   end
 
   // ASSERTIONS
+  // The state before the first reset is random, so the checks are armed by it.
+  logic checks_armed = 1'b0;
+
+  always @(posedge clk)
+    if (!rst_n)
+      checks_armed <= 1'b1;
+
   for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_check
-    slot_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    slot_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
       (seq_slot[tile*5 +: 5] < 5'(SLOTS_PER_CROSSING)) || (seq_slot[tile*5 +: 5] == SLOT_IDLE));
   end
 
-  slot_zero_after_strobe: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+  slot_zero_after_strobe: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     $past(bx_strobe, BX_LEAD) && $past(rst_n, BX_LEAD) && $past(rst_n, 2) && $past(rst_n)
     |-> seq_slot[4:0] == 5'd0);
 
--- a/rtl/twc_tile_bus_hub.sv
+++ b/rtl/twc_tile_bus_hub.sv
@@ -80,19 +80,26 @@
   end
 
   // ASSERTIONS
-  select_one_hot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+  // The state before the first reset is random, so the checks are armed by it.
+  logic checks_armed = 1'b0;
+
+  always @(posedge clk)
+    if (!rst_n)
+      checks_armed <= 1'b1;
+
+  select_one_hot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     $onehot0(csr_sel));
 
-  select_one_cycle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+  select_one_cycle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     |csr_sel |=> ~|csr_sel);
 
-  one_access_at_a_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+  one_access_at_a_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     issue |-> !busy && !done);
 
-  read_at_fixed_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+  read_at_fixed_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     read_load |-> $past(issue, CSR_READ_LATENCY));
 
-  read_follows_issue: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+  read_follows_issue: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     $past(issue, CSR_READ_LATENCY) && $past(rst_n, 4) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n)
     |-> read_load);
 
--- a/rtl/twc_top.sv
+++ b/rtl/twc_top.sv
@@ -68,6 +68,7 @@
   logic [3:0]                        cal_tile;
   logic [3:0]                        cal_pixel;
   logic [HIST_COUNT_BITS-1:0]        cal_count;
+  logic [1:0]                        cal_step_shift;
   logic [TIME_BITS-1:0]              cal_reference;
   logic [NUM_TILES-1:0]              cal_select;
   logic                              settings_clear;
@@ -154,6 +155,7 @@
     .cal_tile            (cal_tile),
     .cal_pixel           (cal_pixel),
     .cal_count           (cal_count),
+    .cal_step_shift      (cal_step_shift),
     .cal_reference       (cal_reference),
     .cal_select          (cal_select),
     .settings_clear      (settings_clear),
@@ -207,6 +209,7 @@
     .cal_tile          (cal_tile),
     .cal_pixel         (cal_pixel),
     .cal_count         (cal_count),
+    .cal_step_shift    (cal_step_shift),
     .cal_reference     (cal_reference),
     .settings_clear    (settings_clear),
     .cal_valid         (cal_valid),
