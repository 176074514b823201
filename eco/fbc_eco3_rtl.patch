diff -ru a/rtl/fbc_cdc.sv b/rtl/fbc_cdc.sv
--- a/rtl/fbc_cdc.sv
+++ b/rtl/fbc_cdc.sv
@@ -181,10 +181,13 @@
   end
 
   // Readback request
+  // A core reset of one or two cycles can slip past the core reset synchronizer, but never past
+  // core_ready, which stays low through the memory clear. Clearing the toggle while the core is
+  // not ready therefore meets the core's end, which any core reset clears.
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       rb_request_toggle <= 1'b0;
-    end else if (core_reset_hclk) begin
+    end else if (core_reset_hclk | ~core_ready_hclk) begin
       rb_request_toggle <= 1'b0;
     end else if (rb_send) begin
       rb_request_toggle <= ~rb_request_toggle;
diff -ru a/rtl/fbc_reset_sync.sv b/rtl/fbc_reset_sync.sv
--- a/rtl/fbc_reset_sync.sv
+++ b/rtl/fbc_reset_sync.sv
@@ -25,7 +25,7 @@
     stage2 <= stage1;
   end
 
-  // Delay the internal reset behind the port clear
+  // Wait for three low samples
   always_ff @(posedge clk) begin
     clear_delay1 <= ~stage2;
   end
@@ -38,8 +38,10 @@
     reset_reg <= stage2 | ~clear_delay2;
   end
 
-  // Bypass for scan
-  assign port_clear = test_mode ? ~reset_pin_n : ~stage2;
+  // Clear the ports with the internal reset
+  // A pulse sampled low at one or two edges must leave the ports alone as it leaves the core, so
+  // the port clear comes from the same register as the internal reset.
+  assign port_clear = test_mode ? ~reset_pin_n : ~reset_reg;
   assign reset_n = test_mode ? reset_pin_n : reset_reg;
 
 endmodule
