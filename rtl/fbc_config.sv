// Applied configuration

module fbc_config (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        apply,
  input  logic [16:0] next,
  output logic        cancel_enable,
  output logic        adapt_enable,
  output logic        probe_enable,
  output logic [7:0]  probe_amplitude,
  output logic [4:0]  window_log,
  output logic [4:0]  shift
);

  logic [7:0] amplitude;

  // Decode the probe amplitude once, at the apply edge
  // Levels below 4 are refused by the register file, so eight bits hold 2^(11-k).
  assign amplitude = 8'd128 >> (next[6:3] - 4'd4);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cancel_enable <= 1'b0;
      adapt_enable <= 1'b0;
      probe_enable <= 1'b0;
      probe_amplitude <= 8'd0;
      window_log <= 5'd0;
      shift <= 5'd0;
    end else if (apply) begin
      cancel_enable <= next[0];
      adapt_enable <= next[1];
      probe_enable <= next[2];
      probe_amplitude <= next[2] ? amplitude : 8'd0;
      window_log <= next[11:7];
      shift <= next[16:12];
    end
  end

endmodule
