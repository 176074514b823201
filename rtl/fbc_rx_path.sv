// Receive path

module fbc_rx_path (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_clear,

  input  logic        rx_valid,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        rx_accept,

  input  logic        cancel_enable,
  input  logic        slot_fresh,
  input  logic [11:0] estimate_i,
  input  logic [11:0] estimate_q,

  output logic [11:0] residual_i,
  output logic [11:0] residual_q,
  output logic        uncancelled,
  output logic        saturated,
  output logic        busy,

  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  logic        in_valid;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        residual_valid;
  logic        cancel;
  logic [12:0] difference_i;
  logic [12:0] difference_q;
  logic [11:0] cancelled_i;
  logic [11:0] cancelled_q;
  logic        clipped_i;
  logic        clipped_q;

  // Input register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_i <= 12'd0;
      in_q <= 12'd0;
    end else begin
      in_valid <= rx_accept;
      if (rx_valid) begin
        in_i <= rx_i;
        in_q <= rx_q;
      end
    end
  end

  // Subtract and saturate
  assign cancel = cancel_enable & slot_fresh;
  assign difference_i = {in_i[11], in_i} - {estimate_i[11], estimate_i};
  assign difference_q = {in_q[11], in_q} - {estimate_q[11], estimate_q};
  assign uncancelled = in_valid & cancel_enable & ~slot_fresh;

  assign clipped_i = difference_i[12] != difference_i[11];
  assign clipped_q = difference_q[12] != difference_q[11];
  assign saturated = in_valid & cancel & (clipped_i | clipped_q);

  always_comb begin
    if (clipped_i) begin
      cancelled_i = {difference_i[12], {11{~difference_i[12]}}};
    end else begin
      cancelled_i = difference_i[11:0];
    end
    if (clipped_q) begin
      cancelled_q = {difference_q[12], {11{~difference_q[12]}}};
    end else begin
      cancelled_q = difference_q[11:0];
    end
  end

  // Residual register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      residual_valid <= 1'b0;
      residual_i <= 12'd0;
      residual_q <= 12'd0;
    end else begin
      residual_valid <= in_valid;
      if (in_valid) begin
        residual_i <= cancel ? cancelled_i : in_i;
        residual_q <= cancel ? cancelled_q : in_q;
      end
    end
  end

  // Output register at the east pins, cleared synchronously
  always_ff @(posedge clk) begin
    if (port_clear) begin
      out_valid <= 1'b0;
      out_i <= 12'd0;
      out_q <= 12'd0;
    end else begin
      out_valid <= residual_valid;
      out_i <= residual_valid ? residual_i : 12'd0;
      out_q <= residual_valid ? residual_q : 12'd0;
    end
  end

  assign busy = in_valid | residual_valid | out_valid;

endmodule
