// Event counters

module fbc_counters (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        rx_overrun,
  input  logic        tx_overrun,
  input  logic        rx_uncancelled,
  input  logic        corr_skipped,
  input  logic        tx_dropped,
  input  logic        windows_done,
  input  logic        rx_saturated,
  input  logic [2:0]  select,
  output logic [31:0] value,
  output logic        busy
);

  logic [5:0]  events;
  logic [31:0] count [6];
  logic [5:0]  low_full;
  logic        saturated_event;
  logic [31:0] saturated_count;
  logic        saturated_low_full;

  // Register events, then count; the upper half steps on a registered all-ones flag
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      events <= 6'd0;
      low_full <= 6'd0;
      for (int index = 0; index < 6; index++) begin
        count[index] <= 32'd0;
      end
    end else begin
      events <= {windows_done, tx_dropped, corr_skipped, rx_uncancelled, tx_overrun, rx_overrun};
      for (int index = 0; index < 6; index++) begin
        if (events[index]) begin
          count[index][15:0] <= count[index][15:0] + 16'd1;
          low_full[index] <= (count[index][15:0] == 16'hfffe);
        end
        if (events[index] && low_full[index]) begin
          count[index][31:16] <= count[index][31:16] + 16'd1;
        end
      end
    end
  end

  // Count saturated residuals
  // The seventh counter stands apart from the array, so that the six
  // counters of release 1.1 keep their register names. Its event
  // always follows a residual-stage sample, which keeps the stream clock
  // running, so it stays out of busy.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      saturated_event <= 1'b0;
      saturated_low_full <= 1'b0;
      saturated_count <= 32'd0;
    end else begin
      saturated_event <= rx_saturated;
      if (saturated_event) begin
        saturated_count[15:0] <= saturated_count[15:0] + 16'd1;
        saturated_low_full <= (saturated_count[15:0] == 16'hfffe);
      end
      if (saturated_event && saturated_low_full) begin
        saturated_count[31:16] <= saturated_count[31:16] + 16'd1;
      end
    end
  end

  always_comb begin
    value = 32'd0;
    for (int index = 0; index < 6; index++) begin
      if (select == 3'(index)) begin
        value = count[index];
      end
    end
    if (select == 3'd6) begin
      value = saturated_count;
    end
  end

  assign busy = |events;

endmodule
