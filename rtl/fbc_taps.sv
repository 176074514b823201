// Tap banks and readback data

module fbc_taps #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               reset_n,

  input  logic               clear_row,
  input  logic [5:0]         clear_address,
  input  logic [7:0]         slot_cycle,

  input  logic               rb_start,
  input  logic [5:0]         rb_row,
  input  logic               rb_load,
  input  logic               rb_counter,
  input  logic [1:0]         rb_lane,
  input  logic [31:0]        counter_value,
  output logic [31:0]        rb_data,

  input  logic               update_active,
  input  logic [1:0]         update_lane,
  input  logic [5:0]         update_row_base,
  input  logic [31:0]        new_tap,

  input  logic [32*LANES-1:0] capture_taps,
  output logic [63:0]        bank0_data,
  output logic [63:0]        bank1_data
);

  logic        sweep;
  logic        sweep_first;
  logic        update_read;
  logic        update_write;
  logic [1:0]  read_step;
  logic [1:0]  write_step;
  logic [31:0] capture_selected;

  logic        memory_enable [2];
  logic        write_enable [2];
  logic        read_enable [2];
  logic [5:0]  address [2];
  logic [31:0] write_data [2];
  logic [1:0]  field_mask [2];

  assign sweep = (slot_cycle >= 8'd3) & (slot_cycle <= 8'd50);
  assign sweep_first = (slot_cycle == 8'd3);
  assign update_read = update_active & (slot_cycle >= 8'd53) & (slot_cycle <= 8'd56);
  assign update_write = update_active & (slot_cycle >= 8'd59) & (slot_cycle <= 8'd62);
  assign read_step = 2'(slot_cycle - 8'd53);
  assign write_step = 2'(slot_cycle - 8'd59);

  // Bank control registers at the pins
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        memory_enable[bank] <= 1'b0;
        write_enable[bank] <= 1'b0;
        read_enable[bank] <= 1'b0;
        address[bank] <= 6'd0;
        write_data[bank] <= 32'd0;
        field_mask[bank] <= 2'b00;
      end else if (clear_row) begin
        memory_enable[bank] <= 1'b1;
        write_enable[bank] <= 1'b1;
        read_enable[bank] <= 1'b0;
        address[bank] <= clear_address;
        write_data[bank] <= 32'd0;
        field_mask[bank] <= 2'b11;
      end else if (sweep) begin
        memory_enable[bank] <= 1'b1;
        write_enable[bank] <= 1'b0;
        read_enable[bank] <= 1'b1;
        address[bank] <= sweep_first ? 6'd0 : address[bank] + 6'd1;
      end else if (rb_start) begin
        memory_enable[bank] <= 1'b1;
        write_enable[bank] <= 1'b0;
        read_enable[bank] <= 1'b1;
        address[bank] <= rb_row;
      end else if (update_read) begin
        memory_enable[bank] <= 1'b1;
        write_enable[bank] <= 1'b0;
        read_enable[bank] <= 1'b1;
        address[bank] <= update_row_base | {4'd0, read_step};
      end else if (update_write) begin
        memory_enable[bank] <= (update_lane[1] == 1'(bank));
        write_enable[bank] <= 1'b1;
        read_enable[bank] <= 1'b0;
        address[bank] <= update_row_base | {4'd0, write_step};
        write_data[bank] <= new_tap;
        field_mask[bank] <= {update_lane[0], ~update_lane[0]};
      end else begin
        memory_enable[bank] <= 1'b0;
        write_enable[bank] <= 1'b0;
        read_enable[bank] <= 1'b0;
      end
    end
  end

  fbc_sram_1p64x64 u_tap_bank0 (
    .clk           (clk),
    .memory_enable (memory_enable[0]),
    .write_enable  (write_enable[0]),
    .read_enable   (read_enable[0]),
    .address       (address[0]),
    .write_data    ({write_data[0], write_data[0]}),
    .bit_mask      ({{32{field_mask[0][1]}}, {32{field_mask[0][0]}}}),
    .read_data     (bank0_data)
  );

  fbc_sram_1p64x64 u_tap_bank1 (
    .clk           (clk),
    .memory_enable (memory_enable[1]),
    .write_enable  (write_enable[1]),
    .read_enable   (read_enable[1]),
    .address       (address[1]),
    .write_data    ({write_data[1], write_data[1]}),
    .bit_mask      ({{32{field_mask[1][1]}}, {32{field_mask[1][0]}}}),
    .read_data     (bank1_data)
  );

  // Readback data register
  always_comb begin
    capture_selected = capture_taps[31:0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (rb_lane == 2'(lane)) begin
        capture_selected = capture_taps[32*lane +: 32];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rb_data <= 32'd0;
    end else if (rb_load) begin
      rb_data <= rb_counter ? counter_value : capture_selected;
    end
  end

endmodule
