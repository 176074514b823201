// Sum of two lane sums

module fbc_lane_pair (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [7:0]  slot_cycle,
  input  logic [35:0] first_sum_i,
  input  logic [35:0] first_sum_q,
  input  logic        first_carry_i,
  input  logic        first_carry_q,
  input  logic [35:0] second_sum_i,
  input  logic [35:0] second_sum_q,
  input  logic        second_carry_i,
  input  logic        second_carry_q,
  output logic [35:0] pair_sum_i,
  output logic [35:0] pair_sum_q
);

  logic [35:0] pending_i;
  logic [35:0] pending_q;
  logic [35:0] compress_sum_i;
  logic [35:0] compress_carry_i;
  logic [35:0] compress_sum_q;
  logic [35:0] compress_carry_q;

  // Weigh both pending carries at bit 18
  assign pending_i = {16'd0, first_carry_i & second_carry_i, first_carry_i ^ second_carry_i, 18'd0};
  assign pending_q = {16'd0, first_carry_q & second_carry_q, first_carry_q ^ second_carry_q, 18'd0};

  // Compress three terms to two
  assign compress_sum_i = first_sum_i ^ second_sum_i ^ pending_i;
  assign compress_carry_i = ((first_sum_i & second_sum_i) | ((first_sum_i | second_sum_i) & pending_i)) << 1;
  assign compress_sum_q = first_sum_q ^ second_sum_q ^ pending_q;
  assign compress_carry_q = ((first_sum_q & second_sum_q) | ((first_sum_q | second_sum_q) & pending_q)) << 1;

  // Register the pair sum once the lanes have finished
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_sum_i <= 36'd0;
      pair_sum_q <= 36'd0;
    end else if (slot_cycle == 8'd56) begin
      pair_sum_i <= compress_sum_i + compress_carry_i;
      pair_sum_q <= compress_sum_q + compress_carry_q;
    end
  end

endmodule
