// Echo estimate from the lane sums

module fbc_estimate #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [7:0]           slot_cycle,
  input  logic [36*LANES-1:0]  lane_sum_i,
  input  logic [36*LANES-1:0]  lane_sum_q,
  input  logic [LANES-1:0]     lane_carry_i,
  input  logic [LANES-1:0]     lane_carry_q,
  output logic [11:0]          estimate_i,
  output logic [11:0]          estimate_q,
  output logic                 estimate_held
);

  localparam logic [35:0] RoundingHalf = 36'd8192;

  logic [35:0] partial_sum_i;
  logic [35:0] partial_carry_i;
  logic [35:0] partial_sum_q;
  logic [35:0] partial_carry_q;
  logic [35:0] compress_sum_i;
  logic [35:0] compress_carry_i;
  logic [35:0] compress_sum_q;
  logic [35:0] compress_carry_q;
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

  // Compress the lane sums and their pending carries to two vectors
  always_comb begin
    logic [35:0] sum_i;
    logic [35:0] carry_i;
    logic [35:0] sum_q;
    logic [35:0] carry_q;
    logic [35:0] pending_i;
    logic [35:0] pending_q;
    pending_i = 36'd0;
    pending_q = 36'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      pending_i = pending_i + {17'd0, lane_carry_i[lane], 18'd0};
      pending_q = pending_q + {17'd0, lane_carry_q[lane], 18'd0};
    end
    sum_i = lane_sum_i[35:0] ^ lane_sum_i[71:36] ^ lane_sum_i[107:72];
    carry_i = ((lane_sum_i[35:0] & lane_sum_i[71:36]) | (lane_sum_i[35:0] & lane_sum_i[107:72])
            | (lane_sum_i[71:36] & lane_sum_i[107:72])) << 1;
    sum_q = lane_sum_q[35:0] ^ lane_sum_q[71:36] ^ lane_sum_q[107:72];
    carry_q = ((lane_sum_q[35:0] & lane_sum_q[71:36]) | (lane_sum_q[35:0] & lane_sum_q[107:72])
            | (lane_sum_q[71:36] & lane_sum_q[107:72])) << 1;
    for (int lane = 3; lane < LANES; lane++) begin
      logic [35:0] next_sum_i;
      logic [35:0] next_sum_q;
      next_sum_i = sum_i ^ carry_i ^ lane_sum_i[36*lane +: 36];
      carry_i = ((sum_i & carry_i) | ((sum_i | carry_i) & lane_sum_i[36*lane +: 36])) << 1;
      sum_i = next_sum_i;
      next_sum_q = sum_q ^ carry_q ^ lane_sum_q[36*lane +: 36];
      carry_q = ((sum_q & carry_q) | ((sum_q | carry_q) & lane_sum_q[36*lane +: 36])) << 1;
      sum_q = next_sum_q;
    end
    compress_sum_i = sum_i ^ carry_i ^ pending_i;
    compress_carry_i = ((sum_i & carry_i) | ((sum_i | carry_i) & pending_i)) << 1;
    compress_sum_q = sum_q ^ carry_q ^ pending_q;
    compress_carry_q = ((sum_q & carry_q) | ((sum_q | carry_q) & pending_q)) << 1;
  end

  // Add the rounding half in carry-save form
  assign merge_sum_i = partial_sum_i ^ partial_carry_i ^ RoundingHalf;
  assign merge_carry_i = ((partial_sum_i & partial_carry_i) | ((partial_sum_i | partial_carry_i) & RoundingHalf)) << 1;
  assign merge_sum_q = partial_sum_q ^ partial_carry_q ^ RoundingHalf;
  assign merge_carry_q = ((partial_sum_q & partial_carry_q) | ((partial_sum_q | partial_carry_q) & RoundingHalf)) << 1;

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
      partial_sum_i <= 36'd0;
      partial_carry_i <= 36'd0;
      partial_sum_q <= 36'd0;
      partial_carry_q <= 36'd0;
      total_i <= 36'd0;
      total_q <= 36'd0;
      estimate_i <= 12'd0;
      estimate_q <= 12'd0;
      estimate_held <= 1'b0;
    end else begin
      if (slot_cycle == 8'd56) begin
        partial_sum_i <= compress_sum_i;
        partial_carry_i <= compress_carry_i;
        partial_sum_q <= compress_sum_q;
        partial_carry_q <= compress_carry_q;
      end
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
