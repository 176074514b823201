// Complex multiply-accumulate lane

module fbc_mac_lane (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [23:0] hist_data,
  input  logic [31:0] tap_data,
  input  logic        accumulate_next,
  input  logic        start_next,

  output logic [23:0] capture_hist,
  output logic [31:0] capture_tap,
  output logic [35:0] sum_i,
  output logic [35:0] sum_q,
  output logic        carry_i,
  output logic        carry_q
);

  // Each partial product row carries an offset of 2^17 at its weight, so every row is
  // non-negative and the carry-save pair needs no sign extension. The 48 products of a
  // sweep carry 48 x 2^18 x 1365 in total, which the accumulator start value removes.
  localparam logic [35:0] AccumulatorStart = 36'hC_0040_0000;

  logic [31:0] operand_tap;
  logic [23:0] operand_booth_i;
  logic [23:0] operand_booth_q;
  logic [29:0] product_sum_i;
  logic [29:0] product_carry_i;
  logic [29:0] product_sum_q;
  logic [29:0] product_carry_q;
  logic [35:0] accum_i;
  logic [35:0] accum_q;
  logic        accumulate_step;
  logic        accumulate_start;
  logic        accum_carry_i;
  logic        accum_carry_q;
  logic [18:0] low_i;
  logic [18:0] low_q;
  // Bit 0 only carries the pending carry into the high half
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] high_i;
  logic [18:0] high_q;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [23:0] booth_i;
  logic [23:0] booth_q;
  logic [23:0] booth_q_negated;
  logic [29:0] tree_sum_i;
  logic [29:0] tree_carry_i;
  logic [29:0] tree_sum_q;
  logic [29:0] tree_carry_q;
  logic [35:0] merge_sum_i;
  logic [35:0] merge_carry_i;
  logic [35:0] merge_sum_q;
  logic [35:0] merge_carry_q;

  // Radix-4 digit k of a 12-bit sample as {minus 2, minus 1, plus 2, plus 1}
  function automatic logic [23:0] booth_encode(input logic [11:0] sample);
    logic [12:0] extended;
    logic [23:0] digits;
    extended = {sample, 1'b0};
    for (int k = 0; k < 6; k++) begin
      digits[4*k]     = ~extended[2*k+2] & (extended[2*k+1] ^ extended[2*k]);
      digits[4*k + 1] = ~extended[2*k+2] & extended[2*k+1] & extended[2*k];
      digits[4*k + 2] = extended[2*k+2] & (extended[2*k+1] ^ extended[2*k]);
      digits[4*k + 3] = extended[2*k+2] & ~extended[2*k+1] & ~extended[2*k];
    end
    return digits;
  endfunction

  // Swap plus and minus selects to multiply by the negated sample
  function automatic logic [23:0] booth_negate(input logic [23:0] digits);
    logic [23:0] negated;
    for (int k = 0; k < 6; k++) begin
      negated[4*k +: 4] = {digits[4*k + 1], digits[4*k], digits[4*k + 3], digits[4*k + 2]};
    end
    return negated;
  endfunction

  // Offset partial product: digit times tap plus 2^17, less the correction bit
  function automatic logic [17:0] booth_row(input logic [15:0] tap, input logic [3:0] digit);
    logic [17:0] single;
    logic [17:0] double;
    logic [17:0] row;
    single = {{2{tap[15]}}, tap};
    double = {tap[15], tap, 1'b0};
    row = ({18{digit[0]}} & single) | ({18{digit[1]}} & double)
        | ({18{digit[2]}} & ~single) | ({18{digit[3]}} & ~double);
    return {~row[17], row[16:0]};
  endfunction

  // One compression tree over both products of a component
  function automatic logic [59:0] product_tree(input logic [15:0] tap_a, input logic [23:0] digits_a,
                                               input logic [15:0] tap_b, input logic [23:0] digits_b);
    logic [29:0] level0 [13];
    logic [29:0] level1 [9];
    logic [29:0] level2 [6];
    logic [29:0] level3 [4];
    logic [29:0] level4 [3];
    logic [29:0] sum;
    logic [29:0] carry;
    logic        correction_a;
    logic        correction_b;

    // Rows, each with the previous row's correction bit in its free low bits
    for (int k = 0; k < 6; k++) begin
      level0[k] = 30'(booth_row(tap_a, digits_a[4*k +: 4])) << (2*k);
      level0[6 + k] = 30'(booth_row(tap_b, digits_b[4*k +: 4])) << (2*k);
      if (k > 0) begin
        level0[k][2*k-2] = digits_a[4*k-2] | digits_a[4*k-1];
        level0[6 + k][2*k-2] = digits_b[4*k-2] | digits_b[4*k-1];
      end
    end
    correction_a = digits_a[22] | digits_a[23];
    correction_b = digits_b[22] | digits_b[23];
    level0[12] = 30'd0;
    level0[12][10] = correction_a ^ correction_b;
    level0[12][11] = correction_a & correction_b;

    // Carry-save reduction, 13 to 2 vectors
    for (int group = 0; group < 4; group++) begin
      level1[2*group] = level0[3*group] ^ level0[3*group+1] ^ level0[3*group+2];
      level1[2*group+1] = ((level0[3*group] & level0[3*group+1]) | (level0[3*group] & level0[3*group+2])
                        | (level0[3*group+1] & level0[3*group+2])) << 1;
    end
    level1[8] = level0[12];
    for (int group = 0; group < 3; group++) begin
      level2[2*group] = level1[3*group] ^ level1[3*group+1] ^ level1[3*group+2];
      level2[2*group+1] = ((level1[3*group] & level1[3*group+1]) | (level1[3*group] & level1[3*group+2])
                        | (level1[3*group+1] & level1[3*group+2])) << 1;
    end
    for (int group = 0; group < 2; group++) begin
      level3[2*group] = level2[3*group] ^ level2[3*group+1] ^ level2[3*group+2];
      level3[2*group+1] = ((level2[3*group] & level2[3*group+1]) | (level2[3*group] & level2[3*group+2])
                        | (level2[3*group+1] & level2[3*group+2])) << 1;
    end
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    level4[2] = level3[3];
    sum = level4[0] ^ level4[1] ^ level4[2];
    carry = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
    return {carry, sum};
  endfunction

  // Capture registers at the bank pins
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_hist <= 24'd0;
      capture_tap <= 32'd0;
    end else begin
      capture_hist <= hist_data;
      capture_tap <= tap_data;
    end
  end

  // Operand registers
  assign booth_i = booth_encode(capture_hist[23:12]);
  assign booth_q = booth_encode(capture_hist[11:0]);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      operand_tap <= 32'd0;
      operand_booth_i <= 24'd0;
      operand_booth_q <= 24'd0;
    end else begin
      operand_tap <= capture_tap;
      operand_booth_i <= booth_i;
      operand_booth_q <= booth_q;
    end
  end

  // Multiply into carry-save form
  assign booth_q_negated = booth_negate(operand_booth_q);
  assign {tree_carry_i, tree_sum_i} = product_tree(operand_tap[15:0], operand_booth_i,
                                                   operand_tap[31:16], booth_q_negated);
  assign {tree_carry_q, tree_sum_q} = product_tree(operand_tap[15:0], operand_booth_q,
                                                   operand_tap[31:16], operand_booth_i);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_sum_i <= 30'd0;
      product_carry_i <= 30'd0;
      product_sum_q <= 30'd0;
      product_carry_q <= 30'd0;
    end else begin
      product_sum_i <= tree_sum_i;
      product_carry_i <= tree_carry_i;
      product_sum_q <= tree_sum_q;
      product_carry_q <= tree_carry_q;
    end
  end

  // Accumulate controls, local to the lane to keep their fanout small
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      accumulate_step <= 1'b0;
      accumulate_start <= 1'b0;
    end else begin
      accumulate_step <= accumulate_next;
      accumulate_start <= start_next;
    end
  end

  // Accumulate
  assign merge_sum_i = accum_i ^ {6'd0, product_sum_i} ^ {6'd0, product_carry_i};
  assign merge_carry_i = ((accum_i & {6'd0, product_sum_i}) | (accum_i & {6'd0, product_carry_i})
                       | ({6'd0, product_sum_i} & {6'd0, product_carry_i})) << 1;
  assign merge_sum_q = accum_q ^ {6'd0, product_sum_q} ^ {6'd0, product_carry_q};
  assign merge_carry_q = ((accum_q & {6'd0, product_sum_q}) | (accum_q & {6'd0, product_carry_q})
                       | ({6'd0, product_sum_q} & {6'd0, product_carry_q})) << 1;

  // Two 18-bit halves; the carry out of the low half enters the high half one step later
  assign low_i = {1'b0, merge_sum_i[17:0]} + {1'b0, merge_carry_i[17:0]};
  assign low_q = {1'b0, merge_sum_q[17:0]} + {1'b0, merge_carry_q[17:0]};
  assign high_i = {merge_sum_i[35:18], 1'b1} + {merge_carry_i[35:18], accum_carry_i};
  assign high_q = {merge_sum_q[35:18], 1'b1} + {merge_carry_q[35:18], accum_carry_q};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      accum_i <= 36'd0;
      accum_q <= 36'd0;
      accum_carry_i <= 1'b0;
      accum_carry_q <= 1'b0;
    end else if (accumulate_start) begin
      accum_i <= AccumulatorStart;
      accum_q <= AccumulatorStart;
      accum_carry_i <= 1'b0;
      accum_carry_q <= 1'b0;
    end else if (accumulate_step) begin
      accum_i <= {high_i[18:1], low_i[17:0]};
      accum_q <= {high_q[18:1], low_q[17:0]};
      accum_carry_i <= low_i[18];
      accum_carry_q <= low_q[18];
    end
  end

  // The lane sum is accum plus the pending carry at bit 18
  assign sum_i = accum_i;
  assign sum_q = accum_q;
  assign carry_i = accum_carry_i;
  assign carry_q = accum_carry_q;

endmodule
