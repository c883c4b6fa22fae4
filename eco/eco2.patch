--- a/rtl/twc_calibration.sv
+++ b/rtl/twc_calibration.sv
@@ -44,7 +44,8 @@
   output logic                            collecting,
   output logic                            updating,
   output logic [15:0]                     updates,
-  output logic [HIST_COUNT_BITS-1:0]      hit_count
+  output logic [HIST_COUNT_BITS-1:0]      hit_count,
+  output logic                            saturated_set
 );
 
   localparam int RESIDUAL_BITS = $clog2(HIST_BINS);
@@ -436,6 +437,10 @@
     end
   end
 
+  // An update's sum that left the intercept's range sets STATUS.saturated at the
+  // edge that loads the saturated value for the write back.
+  assign saturated_set = (state == CAL_RMW_READ) && bus_done && (intercept_sum[INTERCEPT_BITS] != intercept_sum[INTERCEPT_BITS-1]);
+
   assign collecting = cal_enable && (state == CAL_COLLECT);
   assign updating   = state != CAL_COLLECT;
 
--- a/rtl/twc_reg_core.sv
+++ b/rtl/twc_reg_core.sv
@@ -43,6 +43,7 @@
   output logic [NUM_TILES-1:0]       cal_select,
   output logic                       settings_clear,
   output logic                       strobe_error_clear,
+  input  logic                       saturated_set,
 
   // Status
   input  logic                       aligned,
@@ -89,6 +90,8 @@
   logic              coefficient_clear;
   logic              top_clear;
   logic [31:0]       top_read;
+  logic              saturated;
+  logic              saturated_clear;
 
   // REQUEST CROSSING
   twc_sync u_request_sync (
@@ -239,7 +242,7 @@
     case (access_addr)
       ADDR_CAL_CONTROL:   top_read = {cal_tile, cal_count, 6'd0, cal_step_shift, cal_pixel, 3'd0, cal_enable};
       ADDR_CAL_REFERENCE: top_read = {17'd0, cal_reference};
-      ADDR_STATUS:        top_read = {updates, 12'd0, updating, collecting, strobe_error, aligned};
+      ADDR_STATUS:        top_read = {updates, 11'd0, saturated, updating, collecting, strobe_error, aligned};
       ADDR_HIT_COUNT:     top_read = {20'd0, hit_count};
       default:            top_read = '0;
     endcase
@@ -285,6 +288,21 @@
 
   assign strobe_error_clear = (state == PORT_RELEASE) && access_we && (access_addr == ADDR_STATUS) && access_wdata[1];
 
+  // STATUS.saturated is sticky: set by an update whose sum saturated, cleared by
+  // a STATUS write with bit 4 at 1 (at the release edge, as strobe_error) and
+  // by the core reset.
+  assign saturated_clear = (state == PORT_RELEASE) && access_we && (access_addr == ADDR_STATUS) && access_wdata[4];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturated <= 1'b0;
+    end else if (saturated_set) begin
+      saturated <= 1'b1;
+    end else if (saturated_clear) begin
+      saturated <= 1'b0;
+    end
+  end
+
   // ASSERTIONS
   // The state before the first reset is random, so the checks are armed by it.
   logic checks_armed = 1'b0;
@@ -302,6 +320,11 @@
   one_bus_owner: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     !(port_issue && calibration_grant));
 
+  // A STATUS write holds the tile bus, which the calibration loop holds from an
+  // intercept read to its write, so a set and a clear never meet.
+  no_saturated_set_with_clear: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
+    !(saturated_set && saturated_clear));
+
   clear_with_settings_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     settings_clear |-> access_we && ((state == PORT_RELEASE) || (state == PORT_TILE)));
 
--- a/rtl/twc_top.sv
+++ b/rtl/twc_top.sv
@@ -89,6 +89,7 @@
   logic                              aligned;
   logic                              strobe_error;
   logic                              strobe_error_clear;
+  logic                              saturated_set;
 
   // RESET SYNCHRONISERS AND TREE
   twc_sync u_core_reset_sync (
@@ -160,6 +161,7 @@
     .cal_select          (cal_select),
     .settings_clear      (settings_clear),
     .strobe_error_clear  (strobe_error_clear),
+    .saturated_set       (saturated_set),
     .aligned             (aligned),
     .strobe_error        (strobe_error),
     .collecting          (collecting),
@@ -232,7 +234,8 @@
     .collecting        (collecting),
     .updating          (updating),
     .updates           (updates),
-    .hit_count         (hit_count)
+    .hit_count         (hit_count),
+    .saturated_set     (saturated_set)
   );
 
   // TILES
