// Tap update after a window

module fbc_tap_update #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic [7:0]          slot_cycle,

  input  logic                window_end,
  input  logic [1:0]          window_lane,
  input  logic [4:0]          shift,

  input  logic [31:0]         acc_capture_i,
  input  logic [31:0]         acc_capture_q,
  input  logic [32*LANES-1:0] capture_taps,

  output logic                update_active,
  output logic [1:0]          update_lane,
  output logic [5:0]          update_row_base,
  output logic [7:0]          update_base,
  output logic [31:0]         new_tap
);

  logic        armed;
  logic [1:0]  armed_lane;
  logic [3:0]  update_slot;
  logic        shift_stage;
  logic        clamp_stage;
  logic        round_stage;
  logic        add_stage;
  logic        saturate_stage;
  logic [4:0]  first_shift;
  logic [32:0] shifted_i;
  logic [32:0] shifted_q;
  logic [32:0] halved_i;
  logic [32:0] halved_q;
  logic [17:0] limited_i;
  logic [17:0] limited_q;
  logic [17:0] clamped_i;
  logic [17:0] clamped_q;
  logic        round_i;
  logic        round_q;
  logic [18:0] rounded_i;
  logic [18:0] rounded_q;
  logic [31:0] tap_old;
  logic [31:0] tap_selected;
  logic [19:0] tap_sum_i;
  logic [19:0] tap_sum_q;
  logic [19:0] added_i;
  logic [19:0] added_q;
  logic [15:0] tap_new_i;
  logic [15:0] tap_new_q;

  // Four rows per slot, starting the slot after the window ends
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      armed <= 1'b0;
      armed_lane <= 2'd0;
      update_active <= 1'b0;
      update_lane <= 2'd0;
      update_slot <= 4'd0;
      update_row_base <= 6'd0;
      update_base <= 8'd0;
    end else begin
      if (slot_cycle == 8'd1) begin
        armed <= window_end;
        if (window_end) begin
          armed_lane <= window_lane;
        end
        if (armed) begin
          update_active <= 1'b1;
          update_lane <= armed_lane;
          update_slot <= 4'd0;
        end else if (update_active) begin
          if (update_slot == 4'd11) begin
            update_active <= 1'b0;
          end else begin
            update_slot <= update_slot + 4'd1;
          end
        end
      end
      if (slot_cycle == 8'd2) begin
        update_row_base <= {update_slot, 2'b00};
        update_base <= 8'(48 * update_lane) + {2'b00, update_slot, 2'b00};
      end
    end
  end

  // Round half up as (a >>> (s - 1) + 1) >>> 1, clamping before the increment.
  // Clamping to 18 bits first cannot change the 16-bit saturated sum.
  assign shift_stage = update_active & (slot_cycle >= 8'd54) & (slot_cycle <= 8'd57);
  assign clamp_stage = update_active & (slot_cycle >= 8'd55) & (slot_cycle <= 8'd58);
  assign round_stage = update_active & (slot_cycle >= 8'd56) & (slot_cycle <= 8'd59);
  assign add_stage = update_active & (slot_cycle >= 8'd57) & (slot_cycle <= 8'd60);
  assign saturate_stage = update_active & (slot_cycle >= 8'd58) & (slot_cycle <= 8'd61);
  assign first_shift = (shift == 5'd0) ? 5'd0 : shift - 5'd1;
  assign halved_i = (shift == 5'd0) ? shifted_i : {shifted_i[32], shifted_i[32:1]};
  assign halved_q = (shift == 5'd0) ? shifted_q : {shifted_q[32], shifted_q[32:1]};

  always_comb begin
    tap_selected = capture_taps[31:0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (update_lane == 2'(lane)) begin
        tap_selected = capture_taps[32*lane +: 32];
      end
    end
    if (halved_i[32:17] == {16{halved_i[32]}}) begin
      limited_i = halved_i[17:0];
    end else begin
      limited_i = {halved_i[32], {17{~halved_i[32]}}};
    end
    if (halved_q[32:17] == {16{halved_q[32]}}) begin
      limited_q = halved_q[17:0];
    end else begin
      limited_q = {halved_q[32], {17{~halved_q[32]}}};
    end
  end

  assign tap_sum_i = {{4{tap_old[15]}}, tap_old[15:0]} + {rounded_i[18], rounded_i};
  assign tap_sum_q = {{4{tap_old[31]}}, tap_old[31:16]} + {rounded_q[18], rounded_q};

  always_comb begin
    if (added_i[19:15] == {5{added_i[19]}}) begin
      tap_new_i = added_i[15:0];
    end else begin
      tap_new_i = {added_i[19], {15{~added_i[19]}}};
    end
    if (added_q[19:15] == {5{added_q[19]}}) begin
      tap_new_q = added_q[15:0];
    end else begin
      tap_new_q = {added_q[19], {15{~added_q[19]}}};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      shifted_i <= 33'd0;
      shifted_q <= 33'd0;
      clamped_i <= 18'd0;
      clamped_q <= 18'd0;
      round_i <= 1'b0;
      round_q <= 1'b0;
      rounded_i <= 19'd0;
      rounded_q <= 19'd0;
      tap_old <= 32'd0;
      added_i <= 20'd0;
      added_q <= 20'd0;
      new_tap <= 32'd0;
    end else begin
      if (shift_stage) begin
        shifted_i <= signed'({acc_capture_i[31], acc_capture_i}) >>> first_shift;
        shifted_q <= signed'({acc_capture_q[31], acc_capture_q}) >>> first_shift;
      end
      if (clamp_stage) begin
        clamped_i <= limited_i;
        clamped_q <= limited_q;
        round_i <= (shift != 5'd0) & shifted_i[0];
        round_q <= (shift != 5'd0) & shifted_q[0];
      end
      if (round_stage) begin
        rounded_i <= {clamped_i[17], clamped_i} + {18'd0, round_i};
        rounded_q <= {clamped_q[17], clamped_q} + {18'd0, round_q};
        tap_old <= tap_selected;
      end
      if (add_stage) begin
        added_i <= tap_sum_i;
        added_q <= tap_sum_q;
      end
      if (saturate_stage) begin
        new_tap <= {tap_new_q, tap_new_i};
      end
    end
  end

endmodule
