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
  input  logic [2:0]  select,
  output logic [31:0] value,
  output logic        busy
);

  logic [5:0]  events;
  logic [31:0] count [6];
  logic [5:0]  low_full;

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

  always_comb begin
    value = 32'd0;
    for (int index = 0; index < 6; index++) begin
      if (select == 3'(index)) begin
        value = count[index];
      end
    end
  end

  assign busy = |events;

endmodule
