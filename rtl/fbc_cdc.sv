// Clock domain crossing

module fbc_cdc (
  // Fabric domain
  // Each domain's reset is also synchronized into the other domain
  /* verilator lint_off SYNCASYNCNET */
  input  logic        hclk,
  input  logic        hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        cfg_send,
  input  logic [16:0] cfg_word,
  output logic        cfg_idle,
  input  logic        rb_send,
  input  logic [8:0]  rb_send_address,
  output logic        rb_idle,
  output logic [31:0] rb_result,
  output logic        core_ready_hclk,
  output logic        core_reset_hclk,

  // Core domain
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_clk,
  input  logic        core_reset_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic        cfg_valid,
  output logic [16:0] cfg_data,
  output logic        rb_request,
  output logic [8:0]  rb_address,
  input  logic        rb_done,
  input  logic [31:0] rb_data,
  input  logic        core_ready
);

  // Each toggle passes through a synchronizer and one more register before it is compared,
  // while the other domain's reset passes through a synchronizer only. A toggle that a reset
  // forces back to zero is therefore never taken as a handshake, because the receiving side
  // sees the reset first and clears its own end.

  logic        core_reset_n_hclk;
  logic        cfg_request_toggle;
  logic [16:0] cfg_hold;
  logic        cfg_acknowledge_hclk;
  logic        cfg_acknowledge_delayed;
  logic        rb_request_toggle;
  logic [8:0]  rb_hold_address;
  logic        rb_acknowledge_hclk;
  logic        rb_acknowledge_delayed;

  logic        fabric_running;
  logic        hresetn_core;
  logic        fabric_reset_core;
  logic        cfg_request_core;
  logic        cfg_request_delayed;
  logic        cfg_acknowledge;
  logic        cfg_take;
  logic        rb_request_core;
  logic        rb_request_delayed;
  logic        rb_seen;
  logic        rb_take;
  logic        rb_outstanding;
  logic        rb_abandoned;
  logic        rb_deliver;
  logic        rb_acknowledge;
  logic [31:0] rb_data_hold;

  // Core state into the fabric domain
  fbc_sync u_core_reset_sync (
    .clk     (hclk),
    .reset_n (hresetn),
    .d       (core_reset_n),
    .q       (core_reset_n_hclk)
  );

  assign core_reset_hclk = ~core_reset_n_hclk;

  fbc_sync u_core_ready_sync (
    .clk     (hclk),
    .reset_n (hresetn),
    .d       (core_ready),
    .q       (core_ready_hclk)
  );

  // Fabric reset into the core domain
  // A register on hclk carries the reset across, because hresetn arrives late in the hclk
  // period (AHB budget) and would leave no time for the crossing bound.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_running <= 1'b0;
    end else begin
      fabric_running <= 1'b1;
    end
  end

  fbc_sync u_fabric_reset_sync (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .d       (fabric_running),
    .q       (hresetn_core)
  );

  assign fabric_reset_core = ~hresetn_core;

  // Configuration request
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_request_toggle <= 1'b0;
    end else if (core_reset_hclk) begin
      cfg_request_toggle <= 1'b0;
    end else if (cfg_send) begin
      cfg_request_toggle <= ~cfg_request_toggle;
    end
  end

  // Keep the held word through a fabric reset, so that a toggle cut short by the reset
  // can only deliver a word the register file already sent.
  always_ff @(posedge hclk) begin
    if (cfg_send) begin
      cfg_hold <= cfg_word;
    end
  end

  fbc_sync u_cfg_acknowledge_sync (
    .clk     (hclk),
    .reset_n (hresetn),
    .d       (cfg_acknowledge),
    .q       (cfg_acknowledge_hclk)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_acknowledge_delayed <= 1'b0;
    end else begin
      cfg_acknowledge_delayed <= cfg_acknowledge_hclk;
    end
  end

  assign cfg_idle = cfg_request_toggle == cfg_acknowledge_delayed;

  // Configuration delivery
  fbc_sync u_cfg_request_sync (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .d       (cfg_request_toggle),
    .q       (cfg_request_core)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cfg_request_delayed <= 1'b0;
    end else begin
      cfg_request_delayed <= cfg_request_core;
    end
  end

  assign cfg_take = (cfg_request_delayed != cfg_acknowledge) & ~fabric_reset_core;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cfg_acknowledge <= 1'b0;
    end else if (fabric_reset_core) begin
      cfg_acknowledge <= 1'b0;
    end else if (cfg_take) begin
      cfg_acknowledge <= cfg_request_delayed;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= cfg_take;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cfg_data <= '0;
    end else if (cfg_take) begin
      cfg_data <= cfg_hold;
    end
  end

  // Readback request
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      rb_request_toggle <= 1'b0;
    end else if (core_reset_hclk) begin
      rb_request_toggle <= 1'b0;
    end else if (rb_send) begin
      rb_request_toggle <= ~rb_request_toggle;
    end
  end

  always_ff @(posedge hclk) begin
    if (rb_send) begin
      rb_hold_address <= rb_send_address;
    end
  end

  fbc_sync u_rb_acknowledge_sync (
    .clk     (hclk),
    .reset_n (hresetn),
    .d       (rb_acknowledge),
    .q       (rb_acknowledge_hclk)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      rb_acknowledge_delayed <= 1'b0;
    end else begin
      rb_acknowledge_delayed <= rb_acknowledge_hclk;
    end
  end

  assign rb_idle = rb_request_toggle == rb_acknowledge_delayed;
  assign rb_result = rb_data_hold;

  // Readback service
  fbc_sync u_rb_request_sync (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .d       (rb_request_toggle),
    .q       (rb_request_core)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rb_request_delayed <= 1'b0;
    end else begin
      rb_request_delayed <= rb_request_core;
    end
  end

  // Hold a new request back while the core still owes an abandoned one, so that the core
  // never has two requests outstanding, and while the core is not ready, because the core
  // drops a request then.
  assign rb_take = (rb_request_delayed != rb_seen) & ~fabric_reset_core & ~rb_outstanding & core_ready;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rb_seen <= 1'b0;
    end else if (fabric_reset_core) begin
      rb_seen <= 1'b0;
    end else if (rb_take) begin
      rb_seen <= rb_request_delayed;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rb_request <= 1'b0;
    end else begin
      rb_request <= rb_take;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rb_address <= '0;
    end else if (rb_take) begin
      rb_address <= rb_hold_address;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rb_outstanding <= 1'b0;
    end else if (rb_take) begin
      rb_outstanding <= 1'b1;
    end else if (rb_done) begin
      rb_outstanding <= 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rb_abandoned <= 1'b0;
    end else if (rb_done) begin
      rb_abandoned <= 1'b0;
    end else if (fabric_reset_core & rb_outstanding) begin
      rb_abandoned <= 1'b1;
    end
  end

  // Readback return
  assign rb_deliver = rb_done & rb_outstanding & ~rb_abandoned & ~fabric_reset_core;

  always_ff @(posedge core_clk) begin
    if (rb_deliver) begin
      rb_data_hold <= rb_data;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rb_acknowledge <= 1'b0;
    end else if (fabric_reset_core) begin
      rb_acknowledge <= 1'b0;
    end else if (rb_deliver) begin
      rb_acknowledge <= ~rb_acknowledge;
    end
  end

endmodule
