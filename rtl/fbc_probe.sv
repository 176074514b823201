// Probe generator and probe register

module fbc_probe #(
  parameter int LANES = 4,
  localparam int LENGTH = 2 + 48 * LANES
) (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  probe_enable,
  input  logic                  tx_step,
  output logic                  sign_i,
  output logic                  sign_q,

  input  logic                  shift,
  input  logic [2:0]            new_symbol,
  output logic [3*LENGTH-1:0]   symbols
);

  logic [22:0] lfsr;

  // Next two sequence bits give the current symbol
  assign sign_i = lfsr[22] ^ lfsr[17];
  assign sign_q = lfsr[21] ^ lfsr[16];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lfsr <= {23{1'b1}};
    end else if (tx_step && probe_enable) begin
      lfsr <= {lfsr[20:0], sign_i, sign_q};
    end
  end

  // Symbol 0 is the newest history write
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      symbols <= {LENGTH{3'b100}};
    end else if (shift) begin
      symbols <= {symbols[3*LENGTH-4:0], new_symbol};
    end
  end

endmodule
