// Echo estimate from the lane sums

module fbc_estimate (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [7:0]  slot_cycle,
  input  logic [71:0] pair_sum_i,
  input  logic [71:0] pair_sum_q,
  output logic [11:0] estimate_i,
  output logic [11:0] estimate_q,
  output logic        estimate_held
);

  localparam logic [35:0] RoundingHalf = 36'd8192;

  // Bits below the rounding point only feed the carries
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] total_i;
  logic [35:0] total_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [35:0] merge_sum_i;
  logic [35:0] merge_carry_i;
  logic [35:0] merge_sum_q;
  logic [35:0] merge_carry_q;
  logic [11:0] saturated_i;
  logic [11:0] saturated_q;

  // Add the two pair sums and the rounding half in carry-save form
  assign merge_sum_i = pair_sum_i[35:0] ^ pair_sum_i[71:36] ^ RoundingHalf;
  assign merge_carry_i = ((pair_sum_i[35:0] & pair_sum_i[71:36]) | ((pair_sum_i[35:0] | pair_sum_i[71:36]) & RoundingHalf)) << 1;
  assign merge_sum_q = pair_sum_q[35:0] ^ pair_sum_q[71:36] ^ RoundingHalf;
  assign merge_carry_q = ((pair_sum_q[35:0] & pair_sum_q[71:36]) | ((pair_sum_q[35:0] | pair_sum_q[71:36]) & RoundingHalf)) << 1;

  // Saturate bits 35:14 to 12 bits
  always_comb begin
    if (total_i[35:25] != {11{total_i[35]}}) begin
      saturated_i = {total_i[35], {11{~total_i[35]}}};
    end else begin
      saturated_i = total_i[25:14];
    end
    if (total_q[35:25] != {11{total_q[35]}}) begin
      saturated_q = {total_q[35], {11{~total_q[35]}}};
    end else begin
      saturated_q = total_q[25:14];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      total_i <= 36'd0;
      total_q <= 36'd0;
      estimate_i <= 12'd0;
      estimate_q <= 12'd0;
      estimate_held <= 1'b0;
    end else begin
      if (slot_cycle == 8'd57) begin
        total_i <= merge_sum_i + merge_carry_i;
        total_q <= merge_sum_q + merge_carry_q;
      end
      if (slot_cycle == 8'd58) begin
        estimate_i <= saturated_i;
        estimate_q <= saturated_q;
        estimate_held <= 1'b1;
      end
    end
  end

endmodule
