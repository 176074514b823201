// Antares-FBC top level

module fbc #(
  parameter int LANES = 4
) (
  // Converter, west edge
  input  logic        cnv_rx_valid,
  input  logic [11:0] cnv_rx_i,
  input  logic [11:0] cnv_rx_q,
  output logic        cnv_tx_valid,
  output logic [11:0] cnv_tx_i,
  output logic [11:0] cnv_tx_q,

  // Repeater core, east edge
  output logic        rpt_rx_valid,
  output logic [11:0] rpt_rx_i,
  output logic [11:0] rpt_rx_q,
  input  logic        rpt_tx_valid,
  input  logic [11:0] rpt_tx_i,
  input  logic [11:0] rpt_tx_q,

  // AHB-Lite slave, north edge
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // The slave decodes neither burst nor protection
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  // hresetn also crosses into the core domain as data
  /* verilator lint_off SYNCASYNCNET */
  input  logic        hclk,
  input  logic        hresetn,
  /* verilator lint_on SYNCASYNCNET */

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  // The scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [12:0] scan_out
);

  logic        port_clear;
  // The internal core reset also crosses into the fabric domain
  /* verilator lint_off SYNCASYNCNET */
  logic        core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic        cfg_valid;
  logic [16:0] cfg_data;
  logic        rb_request;
  logic [8:0]  rb_address;
  logic        rb_done;
  logic [31:0] rb_data;
  logic        core_ready;
  logic        cfg_send;
  logic [16:0] cfg_word;
  logic        cfg_idle;
  logic        rb_send;
  logic [8:0]  rb_send_address;
  logic        rb_idle;
  logic [31:0] rb_result;
  logic        core_ready_hclk;
  logic        core_reset_hclk;

  assign scan_out = 13'd0;

  fbc_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_pin_n (core_rst_n),
    .test_mode   (test_mode),
    .port_clear  (port_clear),
    .reset_n     (core_reset_n)
  );

  fbc_core #(
    .LANES (LANES)
  ) u_core (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .port_clear   (port_clear),
    .scan_en      (scan_en),
    .cnv_rx_valid (cnv_rx_valid),
    .cnv_rx_i     (cnv_rx_i),
    .cnv_rx_q     (cnv_rx_q),
    .cnv_tx_valid (cnv_tx_valid),
    .cnv_tx_i     (cnv_tx_i),
    .cnv_tx_q     (cnv_tx_q),
    .rpt_rx_valid (rpt_rx_valid),
    .rpt_rx_i     (rpt_rx_i),
    .rpt_rx_q     (rpt_rx_q),
    .rpt_tx_valid (rpt_tx_valid),
    .rpt_tx_i     (rpt_tx_i),
    .rpt_tx_q     (rpt_tx_q),
    .cfg_valid    (cfg_valid),
    .cfg_data     (cfg_data),
    .rb_request   (rb_request),
    .rb_address   (rb_address),
    .rb_done      (rb_done),
    .rb_data      (rb_data),
    .core_ready   (core_ready)
  );

  fbc_cdc u_cdc (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .cfg_send        (cfg_send),
    .cfg_word        (cfg_word),
    .cfg_idle        (cfg_idle),
    .rb_send         (rb_send),
    .rb_send_address (rb_send_address),
    .rb_idle         (rb_idle),
    .rb_result       (rb_result),
    .core_ready_hclk (core_ready_hclk),
    .core_reset_hclk (core_reset_hclk),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .rb_request      (rb_request),
    .rb_address      (rb_address),
    .rb_done         (rb_done),
    .rb_data         (rb_data),
    .core_ready      (core_ready)
  );

  fbc_ahb_regs #(
    .LANES (LANES)
  ) u_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .cfg_send        (cfg_send),
    .cfg_word        (cfg_word),
    .cfg_idle        (cfg_idle),
    .rb_send         (rb_send),
    .rb_send_address (rb_send_address),
    .rb_idle         (rb_idle),
    .rb_result       (rb_result),
    .core_ready_hclk (core_ready_hclk),
    .core_reset_hclk (core_reset_hclk)
  );

endmodule
