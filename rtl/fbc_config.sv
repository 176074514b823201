// Applied configuration

module fbc_config (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        apply,
  input  logic [16:0] next,
  output logic        cancel_enable,
  output logic        adapt_enable,
  output logic        probe_enable,
  output logic [3:0]  probe_level,
  output logic [4:0]  window_log,
  output logic [4:0]  shift
);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cancel_enable <= 1'b0;
      adapt_enable <= 1'b0;
      probe_enable <= 1'b0;
      probe_level <= 4'd0;
      window_log <= 5'd0;
      shift <= 5'd0;
    end else if (apply) begin
      cancel_enable <= next[0];
      adapt_enable <= next[1];
      probe_enable <= next[2];
      probe_level <= next[6:3];
      window_log <= next[11:7];
      shift <= next[16:12];
    end
  end

endmodule
