// Top with an unreset ahb_hresp, for the four-state check

module fbc (
  input         cnv_rx_valid,
  input  [11:0] cnv_rx_i,
  input  [11:0] cnv_rx_q,
  output        cnv_tx_valid,
  output [11:0] cnv_tx_i,
  output [11:0] cnv_tx_q,
  output        rpt_rx_valid,
  output [11:0] rpt_rx_i,
  output [11:0] rpt_rx_q,
  input         rpt_tx_valid,
  input  [11:0] rpt_tx_i,
  input  [11:0] rpt_tx_q,
  input         ahb_hsel,
  input  [11:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input  [2:0]  ahb_hburst,
  input  [3:0]  ahb_hprot,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  output [31:0] ahb_hrdata,
  output        ahb_hreadyout,
  output        ahb_hresp,
  input         core_clk,
  input         core_rst_n,
  input         hclk,
  input         hresetn,
  input         scan_en,
  input         test_mode,
  input  [12:0] scan_in,
  output [12:0] scan_out
);

  reg response;

  // Hold the response register without a reset
  always @(posedge hclk)
    response <= response | ahb_hsel;

  assign cnv_tx_valid = 1'b0;
  assign cnv_tx_i = 12'd0;
  assign cnv_tx_q = 12'd0;
  assign rpt_rx_valid = 1'b0;
  assign rpt_rx_i = 12'd0;
  assign rpt_rx_q = 12'd0;
  assign ahb_hrdata = 32'd0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = response;
  assign scan_out = 13'd0;
endmodule
