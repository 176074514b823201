// Four-state reset bench
`timescale 1ns / 1ps

module four_state_tb #(
  parameter int CHAINS = 13
);

  localparam real CORE_PERIOD = 7.2727;
  localparam real FABRIC_PERIOD = 20.0;
  localparam int RUN_CYCLES = 400;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;

  logic        cnv_rx_valid = 1'b0;
  logic [11:0] cnv_rx_i = '0;
  logic [11:0] cnv_rx_q = '0;
  logic        rpt_tx_valid = 1'b0;
  logic [11:0] rpt_tx_i = '0;
  logic [11:0] rpt_tx_q = '0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;

  wire         cnv_tx_valid;
  wire  [11:0] cnv_tx_i;
  wire  [11:0] cnv_tx_q;
  wire         rpt_rx_valid;
  wire  [11:0] rpt_rx_i;
  wire  [11:0] rpt_rx_q;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [CHAINS-1:0] scan_out;

  fbc dut (.*);

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2.0) hclk = ~hclk;

  // Check on the falling edges once each reset has acted
  logic core_checked = 1'b0;
  logic fabric_checked = 1'b0;
  int   errors = 0;
  int   stream_data_unknown = 0;
  int   read_data_unknown = 0;
  int   core_checks = 0;
  int   fabric_checks = 0;

  // Icarus gives a wrong $isunknown for some wide concatenations
  function automatic logic unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic report_unknown(input string name, input logic [12:0] value);
    if (errors < 20) begin
      $display("ERROR %t: %s = %h is unknown", $realtime, name, value);
    end
    errors++;
  endtask

  always @(negedge core_clk) begin
    if (core_checked) begin
      core_checks++;
      if (unknown(cnv_tx_valid)) report_unknown("cnv_tx_valid", 13'(cnv_tx_valid));
      if (unknown(rpt_rx_valid)) report_unknown("rpt_rx_valid", 13'(rpt_rx_valid));
      if (unknown(scan_out)) report_unknown("scan_out", 64'(scan_out));
      if (unknown({16'd0, cnv_tx_i, cnv_tx_q, rpt_rx_i, rpt_rx_q})) stream_data_unknown++;
    end
  end

  always @(negedge hclk) begin
    if (fabric_checked) begin
      fabric_checks++;
      if (unknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", 13'(ahb_hreadyout));
      if (unknown(ahb_hresp)) report_unknown("ahb_hresp", 13'(ahb_hresp));
      if (unknown(ahb_hrdata)) read_data_unknown++;
    end
  end

  // Watch the run
  initial begin
    #(200_000);
    $display("ERROR watchdog expired");
    $display("FOUR-STATE FAIL");
    $finish;
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("Both resets asserted");
    repeat (6) @(posedge core_clk);
    core_checked = 1'b1;
    repeat (2) @(posedge hclk);
    fabric_checked = 1'b1;
    repeat (6) @(posedge hclk);

    // Release both resets
    @(posedge hclk);
    #1 hresetn = 1'b1;
    #(3 * CORE_PERIOD) core_rst_n = 1'b1;
    $display("Both resets released at %t", $realtime);
    repeat (RUN_CYCLES) @(posedge core_clk);

    // Reset the core alone
    $display("Core reset alone at %t", $realtime);
    #1 core_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    repeat (RUN_CYCLES / 2) @(posedge core_clk);

    // Reset the fabric alone
    $display("Fabric reset alone at %t", $realtime);
    @(posedge hclk);
    #1 hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #1 hresetn = 1'b1;
    repeat (RUN_CYCLES / 2) @(posedge core_clk);

    $display("Checked %0d core cycles and %0d fabric cycles", core_checks, fabric_checks);
    if (stream_data_unknown > 0) begin
      $display("note: stream data outputs were unknown in %0d checked core cycles", stream_data_unknown);
    end
    if (read_data_unknown > 0) begin
      $display("note: ahb_hrdata was unknown in %0d checked fabric cycles", read_data_unknown);
    end
    if (errors > 0) begin
      $display("%0d unknown control outputs", errors);
      $display("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
