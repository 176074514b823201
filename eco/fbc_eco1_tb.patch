--- a/tb/fbc_tb.sv
+++ b/tb/fbc_tb.sv
@@ -535,7 +535,8 @@
       2: return "rx_uncancelled";
       3: return "corr_skipped";
       4: return "tx_dropped";
-      default: return "windows_done";
+      5: return "windows_done";
+      default: return "rx_saturated";
     endcase
   endfunction
 
@@ -566,6 +567,8 @@
   longint last_rx_strobe = -1000, last_tx_strobe = -1000;
   bit     expect_accept = 0;
   bit     rx_every = 0, tx_every = 0;
+  bit     rx_fixed = 0, tx_fixed = 0;
+  logic [23:0] rx_fixed_data = 24'h0, tx_fixed_data = 24'h0;
 
   // Strobe history by edge modulo 256: strobe, data, output expected, check mode
   bit          rx_hist_v [0:255];
@@ -578,8 +581,11 @@
   int          tx_hist_mode [0:255];
   int          tx_hist_k [0:255];
 
-  // Output data checks: 0 none, 1 output equals input, 2 transmit with probe 2^(11-k)
+  // Output data checks: 0 none, 1 output equals input, 2 transmit with probe 2^(11-k),
+  // 3 receive output equals the input less a known estimate, saturated
   int     rx_mode = 0, tx_mode = 0, tx_k = 10;
+  int     rx_estimate_i = 0, rx_estimate_q = 0;
+  logic [23:0] last_rx_out = 24'h0;
   longint quiet_from = NEVER, quiet_to = NEVER;
   longint rx_checked = 0, tx_checked = 0;
   longint rx_strobes = 0, tx_strobes = 0;
@@ -599,7 +605,8 @@
   logic [63:0] exp_rx_mem [0:EXP_MAX-1];
   logic [63:0] exp_tx_mem [0:EXP_MAX-1];
   logic [31:0] exp_taps_mem [0:TAPS];
-  logic [31:0] exp_counters_mem [0:6];
+  logic [31:0] exp_counters_mem [0:7];
+  int          counter_count = 6;
   longint      vec_rx_strobes[$];
   longint      vec_rx_out_edges[$];
 
@@ -631,12 +638,12 @@
       end
     end else begin
       if (traffic_on && at_edge >= rx_next && rx_period > 0) begin
-        rx_valid = 1; rx_data = rand_sample(); rx_expected = expect_accept;
+        rx_valid = 1; rx_data = rx_fixed ? rx_fixed_data : rand_sample(); rx_expected = expect_accept;
         rx_next = at_edge + (rx_alt ? rx_period_alt : rx_period);
         rx_alt = !rx_alt;
       end
       if (traffic_on && at_edge >= tx_next && tx_period > 0) begin
-        tx_valid = 1; tx_data = rand_sample(); tx_expected = expect_accept;
+        tx_valid = 1; tx_data = tx_fixed ? tx_fixed_data : rand_sample(); tx_expected = expect_accept;
         tx_next = at_edge + (tx_alt ? tx_period_alt : tx_period);
         tx_alt = !tx_alt;
       end
@@ -810,6 +817,12 @@
         if (rx_hist_mode[rx_slot] == 1 && {rpt_rx_i, rpt_rx_q} !== rx_in)
           fail($sformatf("edge %0d: rpt_rx %03h %03h, expected the input %03h %03h (all taps zero)",
                          at_edge, rpt_rx_i, rpt_rx_q, rx_in[23:12], rx_in[11:0]));
+        if (rx_hist_mode[rx_slot] == 3 &&
+            ({rpt_rx_i, rpt_rx_q} !== {sat12(int'($signed(rx_in[23:12])) - rx_estimate_i),
+                                       sat12(int'($signed(rx_in[11:0])) - rx_estimate_q)}))
+          fail($sformatf("edge %0d: rpt_rx %03h %03h for input %03h %03h, expected the input less the estimate %0d %0d",
+                         at_edge, rpt_rx_i, rpt_rx_q, rx_in[23:12], rx_in[11:0], rx_estimate_i, rx_estimate_q));
+        last_rx_out = {rpt_rx_i, rpt_rx_q};
         rx_checked = rx_checked + 1;
       end
       if (arm_first && first_rx_out < 0) begin
@@ -945,7 +958,7 @@
     for (int i = 0; i < STIM_MAX; i++) stim_mem[i] = 64'h0;
     for (int i = 0; i < EXP_MAX; i++) begin exp_rx_mem[i] = 64'h0; exp_tx_mem[i] = 64'h0; end
     for (int i = 0; i <= TAPS; i++) exp_taps_mem[i] = 32'h0;
-    for (int i = 0; i <= 6; i++) exp_counters_mem[i] = 32'h0;
+    for (int i = 0; i <= 7; i++) exp_counters_mem[i] = 32'h0;
     $readmemh({dir, "/setup.hex"}, setup_mem);
     $readmemh({dir, "/stim.hex"}, stim_mem);
     $readmemh({dir, "/exp_rx.hex"}, exp_rx_mem);
@@ -960,8 +973,11 @@
     for (int i = 0; i < EXP_MAX; i++) if (exp_rx_mem[i] == '1) begin exp_rx_count = i; break; end
     exp_tx_count = -1;
     for (int i = 0; i < EXP_MAX; i++) if (exp_tx_mem[i] == '1) begin exp_tx_count = i; break; end
+
+    // Cases older than rx_saturated hold six counters, newer ones seven
+    counter_count = (exp_counters_mem[6] == '1) ? 6 : 7;
     if (setup_count < 0 || stim_count < 1 || exp_rx_count < 0 || exp_tx_count < 0 ||
-        exp_taps_mem[TAPS] != '1 || exp_counters_mem[6] != '1) begin
+        exp_taps_mem[TAPS] != '1 || exp_counters_mem[counter_count] != '1) begin
       note("vector files lack their terminator word or hold too many words");
       $display("BENCH FAIL");
       $finish;
@@ -982,8 +998,10 @@
   task automatic vec_writer();
     logic [11:0] addr;
     logic [31:0] value;
-    int writes;
+    int writes, reads;
+    longint at_edge;
     writes = 0;
+    reads = 0;
     for (int i = 0; i < stim_count; i++) begin
       if (stim_mem[i][31:28] == 4'd3) begin
         while (core_edges < vec_base + longint'(stim_mem[i][63:32])) @(posedge core_clk);
@@ -992,8 +1010,20 @@
         reg_write(addr, value, !config_write_legal(addr, value));
         writes = writes + 1;
       end
+
+      // Counter read, which the model expects to be served in the slot it starts in
+      if (stim_mem[i][31:28] == 4'd4) begin
+        at_edge = vec_base + longint'(stim_mem[i][63:32]);
+        while (core_edges < at_edge) @(posedge core_clk);
+        if (core_edges != at_edge)
+          fail($sformatf("counter read of edge %0d started %0d edges late", at_edge - vec_base, core_edges - at_edge));
+        check_readback(256 + int'(stim_mem[i][27:24]), {8'd0, stim_mem[i][23:0]},
+                       $sformatf("%s read at edge %0d", counter_name(int'(stim_mem[i][27:24])), at_edge - vec_base));
+        reads = reads + 1;
+      end
     end
     if (writes > 0) note($sformatf("%0d register writes made during the run", writes));
+    if (reads > 0) note($sformatf("%0d counter reads made during the run", reads));
     vec_writer_done = 1;
   endtask
 
@@ -1005,8 +1035,20 @@
     int strobe_index;
     if (!$value$plusargs("cases=%s", dir)) dir = "tests/cases";
     dir = {dir, "/", name};
+
+    // Clear what an earlier case of the same run left
+    vec_active = 0;
+    stim_ptr = 0;
+    exp_rx_ptr = 0;
+    exp_tx_ptr = 0;
+    vec_rx_ok = 0;
+    vec_tx_ok = 0;
+    vec_writer_done = 0;
+    vec_rx_strobes.delete();
+    vec_rx_out_edges.delete();
+
     load_vectors(dir);
-    watchdog_ns = 1.0e5 + (real'(vec_end) * period_ns * 1.3) + 1.0e6;
+    watchdog_ns = $realtime + 1.0e5 + (real'(vec_end) * period_ns * 1.3) + 1.0e6;
 
     note("phase reset and setup");
     reset_both();
@@ -1052,12 +1094,12 @@
         fail($sformatf("tap %0d (lane %0d, index %0d) reads Q %04h I %04h, expected Q %04h I %04h", a, a / 48, a % 48,
                        value[31:16], value[15:0], exp_taps_mem[a][31:16], exp_taps_mem[a][15:0]));
     end
-    for (int c = 0; c < 6; c++) begin
+    for (int c = 0; c < counter_count; c++) begin
       readback(256 + c, value);
       if (value !== exp_counters_mem[c])
         fail($sformatf("counter %s reads %0d, expected %0d", counter_name(c), value, exp_counters_mem[c]));
     end
-    note($sformatf("readback done: %0d taps and 6 counters compared", TAPS));
+    note($sformatf("readback done: %0d taps and %0d counters compared", TAPS, counter_count));
 
     // Throughput and latency from what was observed
     if (name == "workload") begin
@@ -1230,7 +1272,7 @@
     // RB_ADDR neither tap nor counter
     expect_error_write(RB_ADDR, TAPS, 3'd2, "RB_ADDR just above the taps");
     expect_error_write(RB_ADDR, 32'd255, 3'd2, "RB_ADDR 255");
-    expect_error_write(RB_ADDR, 32'd262, 3'd2, "RB_ADDR 262");
+    expect_error_write(RB_ADDR, 32'd263, 3'd2, "RB_ADDR 263");
     expect_error_write(RB_ADDR, 32'd511, 3'd2, "RB_ADDR 511");
     check_reg(RB_ADDR, 0, "RB_ADDR after refused writes");
     check_reg(STATUS, 32'h1, "STATUS after refused RB_ADDR writes");
@@ -1253,7 +1295,7 @@
     check_waits(1'b1, PROBE_LEVEL, 32'd3, 1'b1, 1, "illegal PROBE_LEVEL write");
     check_waits(1'b1, WINDOW, 32'd12, 1'b0, 1, "legal WINDOW write");
     check_waits(1'b1, WINDOW, 32'd17, 1'b1, 1, "illegal WINDOW write");
-    check_waits(1'b1, RB_ADDR, 32'd262, 1'b1, 1, "illegal RB_ADDR write");
+    check_waits(1'b1, RB_ADDR, 32'd263, 1'b1, 1, "illegal RB_ADDR write");
     check_waits(1'b1, RB_ADDR, 32'd260, 1'b0, 1, "legal RB_ADDR write");
     wait_rb_done(status);
     if (status[3]) fail("readback of tx_dropped ended with rb_error");
@@ -1849,6 +1891,162 @@
     quiet_to = core_edges;
   endtask
 
+  // Saturation run, directed part: rx_saturated around resets
+
+  // Start a quiet sample on the next receive strobe, and add the clipped strobes sent so far
+  task automatic end_clipped(inout logic [31:0] count, input longint from_strobes);
+    wait_rx_strobe();
+    rx_fixed_data = 24'h0;
+    count = count + 32'(rx_strobes - from_strobes);
+  endtask
+
+  // After the vector part, a constant transmit sample fills lane 0's history, so the estimate is
+  // constant. The bench measures it from a zero receive sample and clips against it.
+  task automatic saturation_resets();
+    logic [31:0] count, status;
+    logic [23:0] clipped, steady;
+    longint before_edge, release_edge, from_strobes, at_edge;
+
+    note("phase constant transmit sample with cancel alone");
+    vec_active = 0;
+    count = exp_counters_mem[6];
+    reg_write(CTRL, 32'h1);
+    wait_cfg_idle();
+    rx_fixed = 1;
+    tx_fixed = 1;
+    rx_fixed_data = 24'h0;
+    tx_fixed_data = {12'd1000, 12'd0};
+    tx_mode = 1;
+    rx_mode = 0;
+    expect_accept = 1;
+    start_traffic(64, 64, 64, 64, -5);
+    wait_slots(56);
+    wait_edges(4);
+    steady = last_rx_out;
+    wait_slots(4);
+    wait_edges(4);
+    if (last_rx_out !== steady)
+      fail($sformatf("rpt_rx %06h then %06h: the estimate is not constant", steady, last_rx_out));
+    rx_estimate_i = -int'($signed(last_rx_out[23:12]));
+    rx_estimate_q = -int'($signed(last_rx_out[11:0]));
+    note($sformatf("estimate %0d %0d for the transmit sample 1000 0", rx_estimate_i, rx_estimate_q));
+    if (rx_estimate_i == 0 || rx_estimate_q == 0 || rx_estimate_i < -2000 || rx_estimate_q < -2000)
+      fail("estimate unsuited to clipping both components");
+
+    // Full scale against the estimate's sign clips both components
+    clipped[23:12] = rx_estimate_i > 0 ? 12'h800 : 12'h7ff;
+    clipped[11:0] = rx_estimate_q > 0 ? 12'h800 : 12'h7ff;
+    rx_mode = 3;
+    check_readback(262, count, "rx_saturated with the estimate measured");
+
+    note("phase rx_saturated read in the slot of a clipped sample");
+    wait_rx_strobe();
+    rx_fixed_data = clipped;
+    from_strobes = rx_strobes;
+    for (int j = 0; j < 3; j++) begin
+      wait_slots(2 + j);
+      check_readback(262, count + 32'(rx_strobes - from_strobes), "rx_saturated read in the slot of a clipped sample");
+    end
+    end_clipped(count, from_strobes);
+
+    note("phase hresetn alone in traffic");
+    rx_mode = 0;
+    wait_slots(2);
+    @(posedge hclk);
+    #7.3 hresetn = 1'b0;
+    repeat (4) @(posedge hclk);
+    fork
+      #1 hresetn = 1'b1;
+    join_none
+    // First cycle after the release: core_ready is still being synchronized
+    reg_write(RB_ADDR, 32'd262, 1'b1);
+    wait_ready();
+    check_readback(262, count, "rx_saturated at once after hresetn");
+
+    // The reset values turn cancellation off, so clipped samples are sent unchanged
+    wait_slots(2);
+    rx_fixed_data = clipped;
+    wait_slots(3);
+    check_readback(262, count, "rx_saturated with cancel_en clear after hresetn");
+    rx_fixed_data = 24'h0;
+    reg_write(CTRL, 32'h1);
+    wait_cfg_idle();
+    wait_slots(2);
+    rx_mode = 3;
+    wait_rx_strobe();
+    rx_fixed_data = clipped;
+    from_strobes = rx_strobes;
+    wait_slots(4);
+    end_clipped(count, from_strobes);
+    wait_edges(4);
+    check_readback(262, count, "rx_saturated counting again after hresetn");
+
+    // The pin is low at three edges and a clipped sample arrives at the fourth, so saturated_event
+    // rises at the fifth edge as the internal reset starts. The port clear has ended by then and no
+    // strobe follows at once, so no stream clock edge falls within the reset.
+    note("phase short core_rst_n pulse on a clipped sample");
+    wait_rx_strobe();
+    rx_fixed_data = clipped;
+    at_edge = core_edges + 60;
+    while (core_edges < at_edge - 1) @(posedge core_clk);
+    short_reset = 1;
+    assert_core_reset(1.5, before_edge);
+    while (core_edges < before_edge + 3) @(posedge core_clk);
+    #1 core_rst_n = 1'b1;
+    release_edge = before_edge + 4;
+    quiet_to = release_edge + 256;
+    rx_mode = 1;
+    wait_rx_strobe();
+    rx_fixed_data = 24'h0;
+    if (core_edges != before_edge + 4)
+      fail($sformatf("clipped receive strobe at edge %0d, expected at the fourth edge %0d", core_edges, before_edge + 4));
+    note($sformatf("core_rst_n low at edges %0d to %0d only, clipped receive strobe at edge %0d",
+                   before_edge + 1, before_edge + 3, core_edges));
+    wait_edges(60);
+    short_reset = 0;
+    reg_read(STATUS, status);
+    if (status[0]) fail($sformatf("STATUS 0x%08h after a core reset pulse of three edges: core_ready must be 0", status));
+
+    // Write CTRL after the memory clear, since a pulse this short need not send the configuration again
+    wait_edges(300);
+    reg_write(CTRL, 32'h1);
+    wait_ready();
+    quiet_to = core_edges;
+    expect_accept = 1;
+    wait_slots(2);
+    check_readback(262, 32'd0, "rx_saturated after a short core reset on a clipped sample");
+
+    // The short pulse cleared the taps, so these samples are no longer clipped
+    note("phase core reset with full-scale samples in traffic");
+    wait_rx_strobe();
+    rx_fixed_data = clipped;
+    wait_slots(3);
+    assert_core_reset(2.3, before_edge);
+    while (core_edges < before_edge + 40) @(posedge core_clk);
+    @(posedge core_clk);
+    release_edge = core_edges + 1;
+    #1 core_rst_n = 1'b1;
+    quiet_to = release_edge + 256;
+
+    // First cycle after the release: the core is not ready
+    reg_write(RB_ADDR, 32'd262, 1'b1);
+    wait_ready();
+    check_readback(262, 32'd0, "rx_saturated at once after the core reset");
+    quiet_to = core_edges;
+
+    // Taps are zero after the reset, so the same samples are neither cancelled to a clip nor counted
+    rx_mode = 1;
+    expect_accept = 1;
+    wait_slots(6);
+    check_readback(262, 32'd0, "rx_saturated with zero taps after the core reset");
+    check_readback(258, 32'd1, "rx_uncancelled after the core reset");
+    traffic_on = 0;
+    rx_fixed = 0;
+    tx_fixed = 0;
+    wait_edges(70);
+    note($sformatf("%0d rpt_rx and %0d cnv_tx samples checked after the vectors", rx_checked, tx_checked));
+  endtask
+
   // Main
 
   initial begin
@@ -1872,8 +2070,17 @@
     #0;
     note($sformatf("start, core_clk period %0.4f ns, hclk period 20 ns", period_ns));
     case (test_name)
-      "workload", "dab_spacing", "saturation", "tx_stop", "rx_gap", "overrun", "config_change":
+      "workload", "dab_spacing", "tx_stop", "rx_gap", "overrun", "config_change":
         run_vectors(test_name);
+
+      // rx_saturated follows the release's case in the same run, because the bench has twelve runs at most
+      "saturation": begin
+        run_vectors("saturation");
+        note("phase rx_saturated vectors");
+        run_vectors("saturation_count");
+        watchdog_ns = watchdog_ns + 1.0e6;
+        saturation_resets();
+      end
       "idle": test_idle();
       "core_reset": begin watchdog_ns = 4.0e6; test_core_reset(); end
       "fabric_reset": test_fabric_reset();
