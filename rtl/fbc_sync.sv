// Two-flop synchronizer

module fbc_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic stage1_reg;
  logic stage2_reg;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_reg <= 1'b0;
    end else begin
      stage1_reg <= d;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage2_reg <= 1'b0;
    end else begin
      stage2_reg <= stage1_reg;
    end
  end

  assign q = stage2_reg;

endmodule
