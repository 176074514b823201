--- a/tb/fbc_tb.sv
+++ b/tb/fbc_tb.sv
@@ -358,6 +358,7 @@
   localparam int OP_WAIT_CFG = 6;
   localparam int OP_WAIT_RB = 7;
   localparam int OP_WAITS = 8;
+  localparam int OP_READY_READBACK = 9;
 
   int          op_code = 0, op_count = 0, op_limit = 0;
   bit          op_write = 0, op_error = 0;
@@ -367,6 +368,8 @@
   string       op_what = "";
   longint      op_seq = 0, op_done = 0;
   bit          op_busy = 0;
+  bit          op_started = 0, op_written = 0;
+  logic [31:0] op_status = 0;
 
   task automatic request(input int code, input bit write = 1'b0, input logic [11:0] addr = 12'h0,
                          input logic [31:0] value = 32'h0, input bit error_expected = 1'b0,
@@ -411,6 +414,7 @@
   endtask
 
   initial begin
+    int polls;
     forever begin
       wait (op_seq != op_done);
       case (op_code)
@@ -449,6 +453,45 @@
             fail($sformatf("%s, %s: got %s, expected %s", op_what, xfer_text(0),
                            response_text(xs[0].waits, xs[0].err), response_text(op_limit, op_error)));
         end
+        OP_READY_READBACK: begin
+          // Poll STATUS, writing CTRL once from core edge op_limit on
+          polls = 0;
+          op_written = 0;
+          op_started = 0;
+          forever begin
+            single(1'b0, STATUS, 32'h0, 3'd2, 1'b0, "");
+            op_status = xs[0].rdata;
+            if (op_status[0] && !op_status[2]) break;
+            if (!op_written && core_edges >= op_limit) begin
+              single(1'b1, CTRL, op_value, 3'd2, 1'b0, "");
+              op_written = 1;
+            end
+            polls = polls + 1;
+            if (polls >= 600) begin
+              fail($sformatf("core ready with no readback busy: still not reached after %0d STATUS reads (STATUS 0x%08h)",
+                             polls, op_status));
+              break;
+            end
+          end
+
+          // Start the readback in the next address phase
+          single(1'b1, RB_ADDR, {20'h0, op_addr}, 3'd2, 1'b0,
+                 $sformatf("%s, right after STATUS 0x%08h: ", op_what, op_status));
+          op_result = 32'h0;
+          if (!xs[0].err) begin
+            single(1'b0, STATUS, 32'h0, 3'd2, 1'b0, "");
+            op_started = xs[0].rdata[2];
+            if (!op_started)
+              fail($sformatf("%s: STATUS 0x%08h right after the RB_ADDR write: rb_busy must be set", op_what,
+                             xs[0].rdata));
+            poll_status(2, 1'b0, 200, "readback completion");
+            if (op_result[3])
+              fail($sformatf("%s: readback of address %0d ended with rb_error (STATUS 0x%08h)", op_what, op_addr,
+                             op_result));
+            single(1'b0, RB_DATA, 32'h0, 3'd2, 1'b0, "readback data ");
+            op_result = xs[0].rdata;
+          end
+        end
         default: ;
       endcase
       op_done = op_seq;
@@ -495,6 +538,18 @@
     request(OP_CHECK_READBACK, 1'b0, address[11:0], expected, 1'b0, what);
   endtask
 
+  // Poll STATUS until core_ready is set and rb_busy clear, writing CTRL once from core edge
+  // ctrl_edge on, then write RB_ADDR in the next address phase and return the readback's data
+  task automatic ready_readback(input int address, input logic [31:0] ctrl, input longint ctrl_edge,
+                                input string what, output logic [31:0] data, output logic [31:0] status,
+                                output bit started, output bit ctrl_written);
+    request(OP_READY_READBACK, 1'b0, address[11:0], ctrl, 1'b0, what, int'(ctrl_edge));
+    data = op_result;
+    status = op_status;
+    started = op_started;
+    ctrl_written = op_written;
+  endtask
+
   // Check the exact wait state count and response of one word transfer
   task automatic check_waits(input bit write, input logic [11:0] addr, input logic [31:0] value,
                              input bit error_expected, input int waits, input string what);
@@ -566,6 +621,7 @@
   longint rx_next = 0, tx_next = 0;
   longint last_rx_strobe = -1000, last_tx_strobe = -1000;
   bit     expect_accept = 0;
+  longint accept_rx_to = -1, accept_tx_to = -1;
   bit     rx_every = 0, tx_every = 0;
   bit     rx_fixed = 0, tx_fixed = 0;
   logic [23:0] rx_fixed_data = 24'h0, tx_fixed_data = 24'h0;
@@ -646,12 +702,14 @@
       end
     end else begin
       if (traffic_on && at_edge >= rx_next && rx_period > 0) begin
-        rx_valid = 1; rx_data = rx_fixed ? rx_fixed_data : rand_sample(); rx_expected = expect_accept;
+        rx_valid = 1; rx_data = rx_fixed ? rx_fixed_data : rand_sample();
+        rx_expected = expect_accept || at_edge <= accept_rx_to;
         rx_next = at_edge + (rx_alt ? rx_period_alt : rx_period);
         rx_alt = !rx_alt;
       end
       if (traffic_on && at_edge >= tx_next && tx_period > 0) begin
-        tx_valid = 1; tx_data = tx_fixed ? tx_fixed_data : rand_sample(); tx_expected = expect_accept;
+        tx_valid = 1; tx_data = tx_fixed ? tx_fixed_data : rand_sample();
+        tx_expected = expect_accept || at_edge <= accept_tx_to;
         tx_next = at_edge + (tx_alt ? tx_period_alt : tx_period);
         tx_alt = !tx_alt;
       end
@@ -764,6 +822,20 @@
     exact = strobe_edge - edges_at(h_time) == target;
   endtask
 
+  // hclk rising edges strictly between two times
+  function automatic int hclk_edges_within(input realtime from_time, input realtime to_time);
+    int count;
+    realtime edge_time;
+    count = 0;
+    edge_time = hclk_rise_time;
+    while (edge_time <= from_time) edge_time = edge_time + 20.0;
+    while (edge_time < to_time) begin
+      count = count + 1;
+      edge_time = edge_time + 20.0;
+    end
+    return count;
+  endfunction
+
   // Write CTRL so that its data phase ends at the hclk edge H after which the core edge strobe_edge
   // is edge `target` (edges after H counted from 1). Nothing is written when no hclk edge gives that.
   task automatic timed_ctrl_write(input logic [31:0] value, input longint strobe_edge, input int target,
@@ -1021,18 +1093,23 @@
     end
   endtask
 
-  // Assert core_rst_n at offset_ns after a core edge; returns the edge before the assertion
+  // Assert core_rst_n at offset_ns after a core edge; returns the edge before the assertion.
+  // With the pin low at three edges or more, the outputs still load at the first five edges after
+  // the assertion and clear from the sixth.
   task automatic assert_core_reset(input real offset_ns, output longint before_edge);
     @(posedge core_clk);
     before_edge = core_edges;
     #(offset_ns);
     core_rst_n = 1'b0;
     core_reset_at = $realtime;
+
+    // Expect the traffic strobes whose outputs load by the fifth edge
+    if (expect_accept) begin
+      accept_rx_to = before_edge + 3;
+      accept_tx_to = before_edge + 4;
+    end
     expect_accept = 0;
-    // The strobe already driven for the next edge meets a reset in progress
-    rx_hist_x[int'((before_edge + 1) % 256)] = 0;
-    tx_hist_x[int'((before_edge + 1) % 256)] = 0;
-    quiet_from = before_edge + 3;
+    quiet_from = before_edge + 6;
     quiet_to = NEVER;
   endtask
 
@@ -1960,9 +2037,9 @@
   // Directed run: core reset asserted across the period
 
   task automatic test_reset_edges();
-    longint before_edge, at_edge, release_edge;
+    longint before_edge, at_edge, release_edge, due_edge;
     real offset;
-    bit tx_active;
+    bit tx_active, last_load;
 
     note("phase setup: probe enabled, k = 8");
     reset_both();
@@ -1976,24 +2053,28 @@
       offset = (j < 7) ? 0.5 + j : period_ns - 0.25;
       if (offset > period_ns - 0.2) offset = period_ns - 0.2;
       tx_active = (j % 2 == 0) || j == 7;
+      last_load = (j % 4 < 2) || j == 7;
       wait_edges(70);
       @(posedge core_clk);
       at_edge = core_edges + 6;
+      due_edge = last_load ? at_edge + 5 : at_edge + 6;
+
+      // One output valid across the assertion, and the other due at the fifth edge after it, the
+      // last that loads, or at the sixth, the first that clears
       if (tx_active) begin
-        // cnv_tx valid across the assertion; rpt_rx loads at the second edge that samples the reset low
         add_shot(at_edge - 1, 1'b1, 1'b1, rand_sample());
-        add_shot(at_edge, 1'b0, 1'b1, rand_sample());
+        add_shot(due_edge - 2, 1'b0, last_load, rand_sample());
       end else begin
-        // rpt_rx valid across the assertion; cnv_tx would load at the third edge
         add_shot(at_edge - 2, 1'b0, 1'b1, rand_sample());
-        add_shot(at_edge + 2, 1'b1, 1'b0, rand_sample());
+        add_shot(due_edge - 1, 1'b1, last_load, rand_sample());
       end
       add_shot(at_edge + 8, 1'b0, 1'b0, rand_sample());
       add_shot(at_edge + 9, 1'b1, 1'b0, rand_sample());
       while (core_edges < at_edge - 1) @(posedge core_clk);
       assert_core_reset(offset, before_edge);
-      note($sformatf("episode %0d: core_rst_n asserted %0.2f ns after edge %0d with %s valid", j + 1, offset,
-                     before_edge, tx_active ? "cnv_tx" : "rpt_rx"));
+      note($sformatf("episode %0d: core_rst_n asserted %0.2f ns after edge %0d with %s valid, %s due at edge %0d",
+                     j + 1, offset, before_edge, tx_active ? "cnv_tx" : "rpt_rx", tx_active ? "rpt_rx" : "cnv_tx",
+                     due_edge));
       while ($realtime - core_reset_at < 100.0) @(posedge core_clk);
       release_edge = core_edges + 1;
       #1 core_rst_n = 1'b1;
@@ -2032,12 +2113,15 @@
 
     short_core_reset(10, 1'b0);
     short_core_reset(11, 1'b1);
+    ignored_core_resets();
+    short_reset_readbacks();
     note($sformatf("%0d rpt_rx and %0d cnv_tx samples checked", rx_checked, tx_checked));
   endtask
 
   // Hold the pin low for exactly three edges, so that the internal reset lasts from the fifth edge to
-  // the sixth and the port clear ends as it starts. Strobes at the fourth and fifth edge reach the
-  // first stage, but the core is no longer ready, so no output valid may follow from them.
+  // the sixth and the outputs clear at the sixth edge alone. A transmit strobe at the fourth edge
+  // still leaves at the fifth, but a receive strobe at the fourth edge and any strobe at the fifth
+  // meet the internal reset, so no output valid may follow from them.
   task automatic short_core_reset(input int episode, input bit tx_first);
     longint before_edge, at_edge;
     logic [31:0] status;
@@ -2046,7 +2130,7 @@
     wait_edges(70);
     @(posedge core_clk);
     at_edge = core_edges + 6;
-    add_shot(at_edge + 4, tx_first, 1'b0, rand_sample());
+    add_shot(at_edge + 4, tx_first, tx_first, rand_sample());
     add_shot(at_edge + 5, !tx_first, 1'b0, rand_sample());
     add_shot(at_edge + 7, 1'b0, 1'b0, rand_sample());
     add_shot(at_edge + 7, 1'b1, 1'b0, rand_sample());
@@ -2072,6 +2156,150 @@
     quiet_to = core_edges;
   endtask
 
+  // Pulses sampled low at one edge and at two leave the core alone: the samples in flight leave on
+  // their ports, and STATUS, counters and streams carry on
+  task automatic ignored_core_resets();
+    longint first_edge, after_edge;
+
+    note("phase core_rst_n pulses sampled low at one and at two edges");
+
+    // Count one overrun on each stream
+    wait_edges(70);
+    first_edge = core_edges + 4;
+    add_shot(first_edge, 1'b0, 1'b1, rand_sample());
+    add_shot(first_edge, 1'b1, 1'b1, rand_sample());
+    add_shot(first_edge + 10, 1'b0, 1'b0, rand_sample());
+    add_shot(first_edge + 10, 1'b1, 1'b0, rand_sample());
+    wait_edges(20);
+    check_readback(256, 32'd1, "rx_overrun before the short pulses");
+    check_readback(257, 32'd1, "tx_overrun before the short pulses");
+
+    for (int low_edges = 1; low_edges <= 2; low_edges++) begin
+      // Receive strobe at the first low edge and transmit strobe at the second, both loading their
+      // outputs at the third, then one of each a slot later
+      wait_edges(70);
+      @(posedge core_clk);
+      first_edge = core_edges + 4;
+      after_edge = first_edge + 70;
+      add_shot(first_edge, 1'b0, 1'b1, rand_sample());
+      add_shot(first_edge + 1, 1'b1, 1'b1, rand_sample());
+      add_shot(after_edge, 1'b0, 1'b1, rand_sample());
+      add_shot(after_edge, 1'b1, 1'b1, rand_sample());
+
+      // Fall and rise half a period from the edges
+      while (core_edges < first_edge - 1) @(posedge core_clk);
+      short_reset = 1;
+      #(period_ns / 2.0);
+      core_rst_n = 1'b0;
+      core_reset_at = $realtime;
+      repeat (low_edges) @(posedge core_clk);
+      #(period_ns / 2.0);
+      core_rst_n = 1'b1;
+      note($sformatf("core_rst_n low at edge %0d to %0d only, receive strobe at edge %0d, transmit strobe at edge %0d",
+                     first_edge, first_edge + low_edges - 1, first_edge, first_edge + 1));
+
+      // Check that nothing was reset
+      wait_edges(4);
+      short_reset = 0;
+      check_reg(STATUS, 32'h1, $sformatf("STATUS after a core_rst_n pulse sampled low at %0d edges", low_edges));
+      while (core_edges < after_edge + 4) @(posedge core_clk);
+      check_reg(STATUS, 32'h1, $sformatf("STATUS a slot after a core_rst_n pulse sampled low at %0d edges", low_edges));
+      check_readback(257, 32'd1, $sformatf("tx_overrun after a core_rst_n pulse sampled low at %0d edges", low_edges));
+    end
+    check_readback(256, 32'd1, "rx_overrun after the short pulses");
+  endtask
+
+  // Reset the core with pulses sampled low at three or four edges, with both streams running and an
+  // odd number of readbacks since the last reset. The internal reset then lasts one or two cycles,
+  // and the fabric's synchronizer of the core reset sees it only when an hclk edge falls within it,
+  // so both placements are driven. The fabric sends the configuration again only after a pulse that
+  // it sees, so an extra CTRL write before some pulses leaves the core not ready after a missed one
+  // until CTRL is written again. Each time, the RB_ADDR write that follows a STATUS read of
+  // core_ready 1 with rb_busy 0 must start a readback.
+  task automatic short_reset_readbacks();
+    int low_edges [8] = '{3, 3, 3, 4, 4, 3, 4, 3};
+    bit hclk_within [8] = '{0, 1, 0, 0, 1, 0, 0, 1};
+    bit ctrl_before [8] = '{0, 0, 1, 0, 1, 0, 1, 1};
+    real offsets [8] = '{1.5, 2.7, 4.1, 5.6, 3.2, 6.3, 2.2, 5.0};
+    longint before_edge, release_edge, strobe_edge;
+    realtime reset_from, reset_to;
+    int edges_within, tries, readbacks;
+    logic [31:0] rx_overruns, tx_overruns, data, status;
+    bit started, ctrl_written;
+    string ctrl_text;
+
+    note("phase short core_rst_n pulses in traffic, then a readback at once");
+    readbacks = 0;
+    rx_overruns = 1;
+    tx_overruns = 1;
+    tx_mode = 2;
+    rx_mode = 1;
+    expect_accept = 1;
+    start_traffic(64, 80, 64, 80, 21);
+    wait_slots(2);
+    foreach (low_edges[j]) begin
+      // Count one overrun on each stream and read both counters, so that the readbacks since the
+      // last reset stay odd
+      wait_rx_strobe();
+      strobe_edge = core_edges;
+      add_shot(strobe_edge + 10, 1'b0, 1'b0, rand_sample());
+      add_shot(strobe_edge + 31, 1'b1, 1'b0, rand_sample());
+      wait_edges(40);
+      rx_overruns = rx_overruns + 1;
+      tx_overruns = tx_overruns + 1;
+      check_readback(256, rx_overruns, "rx_overrun before a short core reset");
+      check_readback(257, tx_overruns, "tx_overrun before a short core reset");
+      if (ctrl_before[j]) begin
+        reg_write(CTRL, 32'h4);
+        wait_cfg_idle();
+      end
+
+      // Find the next edge whose internal reset has the hclk placement wanted
+      tries = 0;
+      do begin
+        @(posedge core_clk);
+        reset_from = $realtime + 6.0 * core_period_seen;
+        reset_to = reset_from + real'(low_edges[j] - 2) * core_period_seen;
+        edges_within = hclk_edges_within(reset_from, reset_to);
+        tries = tries + 1;
+      end while ((edges_within > 0) != hclk_within[j] && tries < 40);
+
+      // Pulse the pin, falling after one edge and rising after the third or fourth
+      short_reset = 1;
+      assert_core_reset(offsets[j], before_edge);
+      while (core_edges < before_edge + low_edges[j]) @(posedge core_clk);
+      #(offsets[j]) core_rst_n = 1'b1;
+      release_edge = before_edge + low_edges[j] + 1;
+      quiet_to = release_edge + 256;
+      note($sformatf("episode %0d: core_rst_n low at edges %0d to %0d for %0.1f ns, %0d hclk edges in the internal reset",
+                     j + 1, before_edge + 1, before_edge + low_edges[j], $realtime - core_reset_at, edges_within));
+
+      // Check that the pulse reset the core, then write CTRL after the memory clear unless the core
+      // is ready before
+      wait_edges(30);
+      reg_read(STATUS, status);
+      if (status[0]) fail($sformatf("STATUS 0x%08h after a short core reset: core_ready must be 0", status));
+      ready_readback(257, 32'h4, release_edge + 280, "tx_overrun after a short core reset", data, status, started,
+                     ctrl_written);
+      short_reset = 0;
+      quiet_to = core_edges;
+      expect_accept = 1;
+      if (started && data !== 32'd0)
+        fail($sformatf("readback of tx_overrun after a short core reset returned %0d, expected 0", data));
+      ctrl_text = ctrl_written ? "CTRL written, then " : "";
+      if (started) begin
+        readbacks = readbacks + 1;
+        note($sformatf("%sSTATUS 0x%08h, then a readback", ctrl_text, status));
+      end
+      rx_overruns = 0;
+      tx_overruns = 0;
+      wait_slots(2);
+    end
+    note($sformatf("%0d of %0d readbacks started at once after a short core reset", readbacks, $size(low_edges)));
+    traffic_on = 0;
+    wait_edges(70);
+  endtask
+
   // Saturation run, directed part: rx_saturated around resets
 
   // Start a quiet sample on the next receive strobe, and add the clipped strobes sent so far
@@ -2163,8 +2391,8 @@
     check_readback(262, count, "rx_saturated counting again after hresetn");
 
     // The pin is low at three edges and a clipped sample arrives at the fourth, so saturated_event
-    // rises at the fifth edge as the internal reset starts. The port clear has ended by then and no
-    // strobe follows at once, so no stream clock edge falls within the reset.
+    // rises at the fifth edge as the internal reset starts, and the port clear opens the stream clock
+    // at the sixth edge as the reset ends.
     note("phase short core_rst_n pulse on a clipped sample");
     wait_rx_strobe();
     rx_fixed_data = clipped;
