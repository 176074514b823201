diff -ru a/rtl/fbc_ahb_regs.sv b/rtl/fbc_ahb_regs.sv
--- a/rtl/fbc_ahb_regs.sv
+++ b/rtl/fbc_ahb_regs.sv
@@ -44,7 +44,7 @@
   localparam logic [31:0] ID_VALUE           = 32'h4642_4301;
   localparam logic [8:0]  TAP_COUNT          = 9'(48 * LANES);
   localparam logic [8:0]  COUNTER_FIRST      = 9'd256;
-  localparam logic [8:0]  COUNTER_LAST       = 9'd261;
+  localparam logic [8:0]  COUNTER_LAST       = 9'd262;
 
   logic        transfer;
   logic [2:0]  address_offset;
diff -ru a/rtl/fbc_core.sv b/rtl/fbc_core.sv
--- a/rtl/fbc_core.sv
+++ b/rtl/fbc_core.sv
@@ -84,6 +84,7 @@
   logic [11:0] residual_i;
   logic [11:0] residual_q;
   logic        rx_uncancelled;
+  logic        rx_saturated;
   logic        rx_busy;
   logic        tx_busy;
   logic        tx_step;
@@ -241,6 +242,7 @@
     .residual_i    (residual_i),
     .residual_q    (residual_q),
     .uncancelled   (rx_uncancelled),
+    .saturated     (rx_saturated),
     .busy          (rx_busy),
     .out_valid     (rpt_rx_valid),
     .out_i         (rpt_rx_i),
@@ -280,6 +282,7 @@
     .corr_skipped   (corr_skipped),
     .tx_dropped     (tx_dropped),
     .windows_done   (window_end),
+    .rx_saturated   (rx_saturated),
     .select         (rb_counter_index),
     .value          (counter_value),
     .busy           (counters_busy)
diff -ru a/rtl/fbc_counters.sv b/rtl/fbc_counters.sv
--- a/rtl/fbc_counters.sv
+++ b/rtl/fbc_counters.sv
@@ -9,6 +9,7 @@
   input  logic        corr_skipped,
   input  logic        tx_dropped,
   input  logic        windows_done,
+  input  logic        rx_saturated,
   input  logic [2:0]  select,
   output logic [31:0] value,
   output logic        busy
@@ -17,6 +18,9 @@
   logic [5:0]  events;
   logic [31:0] count [6];
   logic [5:0]  low_full;
+  logic        saturated_event;
+  logic [31:0] saturated_count;
+  logic        saturated_low_full;
 
   // Register events, then count; the upper half steps on a registered all-ones flag
   always_ff @(posedge clk or negedge reset_n) begin
@@ -40,6 +44,28 @@
     end
   end
 
+  // Count saturated residuals
+  // The seventh counter stands apart from the array, so that the six
+  // counters of release 1.1 keep their register names. Its event
+  // always follows a residual-stage sample, which keeps the stream clock
+  // running, so it stays out of busy.
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      saturated_event <= 1'b0;
+      saturated_low_full <= 1'b0;
+      saturated_count <= 32'd0;
+    end else begin
+      saturated_event <= rx_saturated;
+      if (saturated_event) begin
+        saturated_count[15:0] <= saturated_count[15:0] + 16'd1;
+        saturated_low_full <= (saturated_count[15:0] == 16'hfffe);
+      end
+      if (saturated_event && saturated_low_full) begin
+        saturated_count[31:16] <= saturated_count[31:16] + 16'd1;
+      end
+    end
+  end
+
   always_comb begin
     value = 32'd0;
     for (int index = 0; index < 6; index++) begin
@@ -47,6 +73,9 @@
         value = count[index];
       end
     end
+    if (select == 3'd6) begin
+      value = saturated_count;
+    end
   end
 
   assign busy = |events;
diff -ru a/rtl/fbc_rx_path.sv b/rtl/fbc_rx_path.sv
--- a/rtl/fbc_rx_path.sv
+++ b/rtl/fbc_rx_path.sv
@@ -18,6 +18,7 @@
   output logic [11:0] residual_i,
   output logic [11:0] residual_q,
   output logic        uncancelled,
+  output logic        saturated,
   output logic        busy,
 
   output logic        out_valid,
@@ -34,6 +35,8 @@
   logic [12:0] difference_q;
   logic [11:0] cancelled_i;
   logic [11:0] cancelled_q;
+  logic        clipped_i;
+  logic        clipped_q;
 
   // Input register
   always_ff @(posedge clk or negedge reset_n) begin
@@ -56,13 +59,17 @@
   assign difference_q = {in_q[11], in_q} - {estimate_q[11], estimate_q};
   assign uncancelled = in_valid & cancel_enable & ~slot_fresh;
 
+  assign clipped_i = difference_i[12] != difference_i[11];
+  assign clipped_q = difference_q[12] != difference_q[11];
+  assign saturated = in_valid & cancel & (clipped_i | clipped_q);
+
   always_comb begin
-    if (difference_i[12] != difference_i[11]) begin
+    if (clipped_i) begin
       cancelled_i = {difference_i[12], {11{~difference_i[12]}}};
     end else begin
       cancelled_i = difference_i[11:0];
     end
-    if (difference_q[12] != difference_q[11]) begin
+    if (clipped_q) begin
       cancelled_q = {difference_q[12], {11{~difference_q[12]}}};
     end else begin
       cancelled_q = difference_q[11:0];
