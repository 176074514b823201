// Core reset synchronizer

module fbc_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic port_clear,
  output logic reset_n
);

  // The pin is sampled by two separate chains, one for the port clear and one for the internal
  // reset, because each output must follow the second stage of its own chain to end on the
  // second edge that samples the pin high. Neither chain has an asynchronous clear, so the
  // output ports only change on clock edges.
  logic clear_stage1_reg;
  logic clear_stage2_reg;
  logic clear_delay_reg;
  logic reset_armed_reg;
  logic reset_stage1_reg;
  logic reset_stage2_reg;

  // Port clear chain
  always_ff @(posedge clk) begin
    clear_stage1_reg <= reset_pin_n;
  end

  always_ff @(posedge clk) begin
    clear_stage2_reg <= clear_stage1_reg;
  end

  // Arm the internal reset two edges after the port clear
  always_ff @(posedge clk) begin
    clear_delay_reg <= ~clear_stage2_reg;
  end

  always_ff @(posedge clk) begin
    reset_armed_reg <= clear_delay_reg & ~clear_stage2_reg;
  end

  // Internal reset chain
  always_ff @(posedge clk) begin
    reset_stage1_reg <= reset_pin_n;
  end

  always_ff @(posedge clk) begin
    reset_stage2_reg <= reset_stage1_reg | ~reset_armed_reg;
  end

  // Scan bypass
  assign port_clear = test_mode ? ~reset_pin_n : ~clear_stage2_reg;
  assign reset_n = test_mode ? reset_pin_n : reset_stage2_reg;

endmodule
