// Core reset synchronizer

module fbc_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic port_clear,
  output logic reset_n
);

  // No register here has an asynchronous clear, so both the port clear and the internal reset
  // change only on clock edges, on assertion as well as on release.
  logic stage1;
  logic stage2;
  logic clear_delay1;
  logic clear_delay2;
  logic reset_reg;

  // Synchronize the pin
  always_ff @(posedge clk) begin
    stage1 <= reset_pin_n;
  end

  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  // Delay the internal reset behind the port clear
  always_ff @(posedge clk) begin
    clear_delay1 <= ~stage2;
  end

  always_ff @(posedge clk) begin
    clear_delay2 <= clear_delay1 & ~stage2;
  end

  always_ff @(posedge clk) begin
    reset_reg <= stage2 | ~clear_delay2;
  end

  // Bypass for scan
  assign port_clear = test_mode ? ~reset_pin_n : ~stage2;
  assign reset_n = test_mode ? reset_pin_n : reset_reg;

endmodule
