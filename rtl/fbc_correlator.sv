// Residual correlator and accumulators

module fbc_correlator #(
  parameter int LANES = 4,
  localparam int LENGTH = 2 + 48 * LANES
) (
  input  logic                clk,
  input  logic                reset_n,

  input  logic                clearing,
  input  logic [7:0]          clear_address,
  input  logic [7:0]          slot_cycle,

  input  logic                adapt_enable,
  input  logic                cancel_enable,
  input  logic [4:0]          window_log,
  input  logic                slot_fresh,
  input  logic [1:0]          slot_writes,

  input  logic [11:0]         residual_i,
  input  logic [11:0]         residual_q,
  input  logic [3*LENGTH-1:0] probe_symbols,

  input  logic                update_active,
  input  logic [7:0]          update_base,

  output logic [31:0]         acc_capture_i,
  output logic [31:0]         acc_capture_q,
  output logic                window_end,
  output logic [1:0]          window_lane,
  output logic                corr_skipped
);

  logic [16:0] window_count;
  logic [16:0] window_next;
  logic [16:0] window_limit;
  logic        slot_start;
  logic        correlate;
  logic        active;
  logic [7:0]  lane_base;
  logic [7:0]  position;
  logic [2:0]  symbol;
  logic        term_valid;
  logic [13:0] term_i;
  logic [13:0] term_q;
  logic [12:0] signed_i_by_i;
  logic [12:0] signed_q_by_q;
  logic [12:0] signed_q_by_i;
  logic [12:0] signed_i_by_q;
  logic [2:0]  symbol_selected;
  logic [767:0] candidates;
  logic        correlation_read;
  logic        update_read;
  logic        correlation_write;
  logic        update_clear;
  logic [7:0]  read_step;
  logic [7:0]  write_step;
  logic [1:0]  clear_step;

  logic        read_enable [2];
  logic [7:0]  read_address [2];
  logic [31:0] read_data [2];
  logic        write_enable [2];
  logic [7:0]  write_address [2];
  logic [31:0] write_data [2];
  logic [16:0] low_sum [2];
  logic [15:0] high_part [2];
  logic        term_negative [2];
  logic [31:0] accumulated [2];
  logic        sum_valid;

  // Slot start: correlation decision and window count
  assign slot_start = (slot_cycle == 8'd1);
  assign correlate = adapt_enable & cancel_enable & slot_fresh & (slot_writes != 2'd0);
  assign corr_skipped = slot_start & adapt_enable & ~correlate;
  assign window_next = window_count + 17'd1;
  assign window_limit = 17'd1 << window_log;
  assign window_end = slot_start & adapt_enable & (window_next >= window_limit);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_count <= 17'd0;
      window_lane <= 2'd0;
      active <= 1'b0;
      lane_base <= 8'd0;
      position <= 8'd0;
    end else if (slot_start) begin
      active <= correlate;
      lane_base <= 8'(48 * window_lane);
      position <= 8'(48 * window_lane) + {6'd0, slot_writes};
      if (window_end) begin
        window_count <= 17'd0;
        window_lane <= (window_lane == 2'(LANES - 1)) ? 2'd0 : window_lane + 2'd1;
      end else if (adapt_enable) begin
        window_count <= window_next;
      end
    end else if (slot_cycle >= 8'd4 && slot_cycle <= 8'd51) begin
      position <= position + 8'd1;
    end
  end

  // Probe symbol of the lag
  // A balanced tree over the position bits, each level halving the candidates in place, keeps
  // the select to eight mux levels and one mux per candidate pair.
  always_comb begin
    candidates = {{(256 - LENGTH){3'b100}}, probe_symbols};
    for (int level = 0; level < 8; level++) begin
      for (int index = 0; index < (128 >> level); index++) begin
        candidates[3*index +: 3] = position[level] ? candidates[3*(2*index+1) +: 3] : candidates[3*(2*index) +: 3];
      end
    end
    symbol_selected = candidates[2:0];
  end

  // Residual times the conjugate probe sign
  assign signed_i_by_i = symbol[1] ? -{residual_i[11], residual_i} : {residual_i[11], residual_i};
  assign signed_q_by_q = symbol[0] ? -{residual_q[11], residual_q} : {residual_q[11], residual_q};
  assign signed_q_by_i = symbol[1] ? -{residual_q[11], residual_q} : {residual_q[11], residual_q};
  assign signed_i_by_q = symbol[0] ? {residual_i[11], residual_i} : -{residual_i[11], residual_i};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      symbol <= 3'b100;
      term_valid <= 1'b0;
      term_i <= 14'd0;
      term_q <= 14'd0;
    end else begin
      if (slot_cycle >= 8'd4 && slot_cycle <= 8'd51) begin
        symbol <= symbol_selected;
      end
      if (slot_cycle >= 8'd5 && slot_cycle <= 8'd52) begin
        term_valid <= active & ~symbol[2];
        term_i <= {signed_i_by_i[12], signed_i_by_i} + {signed_q_by_q[12], signed_q_by_q};
        term_q <= {signed_q_by_i[12], signed_q_by_i} + {signed_i_by_q[12], signed_i_by_q};
      end
    end
  end

  // Accumulator port schedule
  assign correlation_read = active & (slot_cycle >= 8'd3) & (slot_cycle <= 8'd50);
  assign update_read = update_active & (slot_cycle >= 8'd51) & (slot_cycle <= 8'd54);
  assign correlation_write = (slot_cycle >= 8'd7) & (slot_cycle <= 8'd54);
  assign update_clear = update_active & (slot_cycle >= 8'd58) & (slot_cycle <= 8'd61);
  assign read_step = slot_cycle - 8'd3;
  assign write_step = slot_cycle - 8'd7;
  assign clear_step = 2'(slot_cycle - 8'd58);

  // Read, add and write back, one lag per cycle: low half first, then the high half
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      low_sum[0] <= 17'd0;
      low_sum[1] <= 17'd0;
      high_part[0] <= 16'd0;
      high_part[1] <= 16'd0;
      term_negative[0] <= 1'b0;
      term_negative[1] <= 1'b0;
    end else if (slot_cycle >= 8'd6 && slot_cycle <= 8'd53) begin
      sum_valid <= term_valid;
      low_sum[0] <= {1'b0, acc_capture_i[15:0]} + {1'b0, {2{term_i[13]}}, term_i};
      low_sum[1] <= {1'b0, acc_capture_q[15:0]} + {1'b0, {2{term_q[13]}}, term_q};
      high_part[0] <= acc_capture_i[31:16];
      high_part[1] <= acc_capture_q[31:16];
      term_negative[0] <= term_i[13];
      term_negative[1] <= term_q[13];
    end
  end

  // High half moves by the low carry less the term sign
  for (genvar bank = 0; bank < 2; bank++) begin : g_high_half
    assign accumulated[bank][15:0] = low_sum[bank][15:0];
    assign accumulated[bank][31:16] = high_part[bank] + {16{term_negative[bank]}} + {15'd0, low_sum[bank][16]};
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_accumulator
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        read_enable[bank] <= 1'b0;
        read_address[bank] <= 8'd0;
      end else if (correlation_read) begin
        read_enable[bank] <= 1'b1;
        read_address[bank] <= lane_base + read_step;
      end else if (update_read) begin
        read_enable[bank] <= 1'b1;
        read_address[bank] <= update_base + {6'd0, read_step[1:0]};
      end else begin
        read_enable[bank] <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        write_enable[bank] <= 1'b0;
        write_address[bank] <= 8'd0;
        write_data[bank] <= 32'd0;
      end else if (clearing) begin
        write_enable[bank] <= 1'b1;
        write_address[bank] <= clear_address;
        write_data[bank] <= 32'd0;
      end else if (correlation_write) begin
        write_enable[bank] <= sum_valid;
        write_address[bank] <= lane_base + write_step;
        write_data[bank] <= accumulated[bank];
      end else if (update_clear) begin
        write_enable[bank] <= 1'b1;
        write_address[bank] <= update_base + {6'd0, clear_step};
        write_data[bank] <= 32'd0;
      end else begin
        write_enable[bank] <= 1'b0;
      end
    end
  end

  fbc_sram_2p256x32 u_acc_i (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0])
  );

  fbc_sram_2p256x32 u_acc_q (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1])
  );

  // Capture registers at the read pins
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      acc_capture_i <= 32'd0;
      acc_capture_q <= 32'd0;
    end else begin
      acc_capture_i <= read_data[0];
      acc_capture_q <= read_data[1];
    end
  end

endmodule
