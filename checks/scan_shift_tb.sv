// Scan shift bench
`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 13
);

  localparam real SHIFT_PERIOD = 40.0;
  localparam int EXTRA_BITS = 64;

  logic        clock = 1'b0;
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
  logic        core_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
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

  // Both clock ports run at the shift period
  wire core_clk = clock;
  wire hclk = clock;

  fbc dut (.*);

  always #(SHIFT_PERIOD / 2.0) clock = ~clock;

  int length [CHAINS];
  int inverted [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int matched [CHAINS];
  int longest = 0;

  // Draw a fixed pattern for each chain
  function automatic logic pattern_bit(input int chain, input int position);
    logic [31:0] state;
    state = 32'h9e3779b9 ^ (chain * 32'h85ebca6b) ^ (position * 32'hc2b2ae35);
    state = state ^ (state >> 15);
    state = state * 32'h2c1b3c6d;
    state = state ^ (state >> 12);
    return state[7];
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("ERROR no +length%0d given", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) inverted[chain] = 0;
      errors[chain] = 0;
      matched[chain] = 0;
      first_error[chain] = -1;
      if (length[chain] > longest) longest = length[chain];
    end
    $display("Shifting %0d bits into each of %0d chains at %0.1f ns", longest + EXTRA_BITS, CHAINS, SHIFT_PERIOD);

    // Shift the pattern in and check each output after exactly its length
    for (int edge_count = 0; edge_count < 2 * longest + EXTRA_BITS; edge_count++) begin
      @(negedge clock);
      if (edge_count > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int position;
          position = edge_count - length[chain];
          if (position >= 0 && position < length[chain] + EXTRA_BITS) begin
            if (scan_out[chain] === (pattern_bit(chain, position) ^ inverted[chain][0])) begin
              matched[chain]++;
            end else begin
              if (first_error[chain] < 0) first_error[chain] = position;
              errors[chain]++;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, edge_count);
      end
    end

    // Report each chain
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (errors[chain] == 0 && matched[chain] == length[chain] + EXTRA_BITS) begin
          $display("chain %0d: %0d flops, %0d bits out after exactly %0d shifts", chain, length[chain], matched[chain],
                   length[chain]);
        end else begin
          $display("ERROR chain %0d: %0d flops, %0d of %0d bits wrong, first at bit %0d", chain, length[chain],
                   errors[chain], length[chain] + EXTRA_BITS, first_error[chain]);
          failed++;
        end
      end
      if (failed > 0) $display("SCAN SHIFT FAIL");
      else $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
