// Transmit history banks

module fbc_history #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               reset_n,

  input  logic               clear_row,
  input  logic [5:0]         clear_address,
  input  logic [7:0]         slot_cycle,

  input  logic               write_start,
  input  logic               write_go,
  input  logic               queue_ready,
  input  logic [23:0]        queue_sample,
  input  logic [2:0]         queue_symbol,

  // Three lanes leave the third field unused, since it drops out on a write
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]        capture_fields,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0]        bank0_data,
  output logic [63:0]        bank1_data,

  output logic               symbol_shift,
  output logic [2:0]         new_symbol
);

  logic [5:0]  head;
  logic [5:0]  write_row;
  logic [5:0]  next_row;
  logic [23:0] new_sample;
  logic [2:0]  write_pending;
  logic        sweep;
  logic        sweep_first;
  logic [47:0] shifted_row [2];

  logic        memory_enable [2];
  logic        write_enable [2];
  logic        read_enable [2];
  logic [5:0]  address [2];
  logic [47:0] write_data [2];

  assign next_row = (head == 6'd47) ? 6'd0 : head + 6'd1;
  assign sweep = (slot_cycle >= 8'd3) & (slot_cycle <= 8'd50);
  assign sweep_first = (slot_cycle == 8'd3);
  assign symbol_shift = write_pending[0];

  // Row contents after the shift by one field
  assign shifted_row[0] = {capture_fields[23:0], new_sample};
  generate
    if (LANES > 3) begin : g_four_lanes
      assign shifted_row[1] = {capture_fields[71:48], capture_fields[47:24]};
    end else begin : g_three_lanes
      assign shifted_row[1] = {24'd0, capture_fields[47:24]};
    end
  endgenerate

  // Write decision pipeline
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head <= 6'd0;
      write_row <= 6'd0;
      new_sample <= 24'd0;
      new_symbol <= 3'b100;
      write_pending <= 3'd0;
    end else begin
      write_pending <= {write_pending[1:0], write_go};
      if (write_start) begin
        write_row <= next_row;
        new_sample <= queue_ready ? queue_sample : 24'd0;
        new_symbol <= queue_ready ? queue_symbol : 3'b100;
      end
      if (write_pending[0]) begin
        head <= write_row;
      end
    end
  end

  // Bank control registers at the pins
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        memory_enable[bank] <= 1'b0;
        write_enable[bank] <= 1'b0;
        read_enable[bank] <= 1'b0;
        address[bank] <= 6'd0;
        write_data[bank] <= 48'd0;
      end else if (clear_row) begin
        memory_enable[bank] <= 1'b1;
        write_enable[bank] <= 1'b1;
        read_enable[bank] <= 1'b0;
        address[bank] <= clear_address;
        write_data[bank] <= 48'd0;
      end else if (write_pending[2]) begin
        memory_enable[bank] <= 1'b1;
        write_enable[bank] <= 1'b1;
        read_enable[bank] <= 1'b0;
        address[bank] <= write_row;
        write_data[bank] <= shifted_row[bank];
      end else if (write_start) begin
        memory_enable[bank] <= 1'b1;
        write_enable[bank] <= 1'b0;
        read_enable[bank] <= 1'b1;
        address[bank] <= next_row;
      end else if (sweep) begin
        memory_enable[bank] <= 1'b1;
        write_enable[bank] <= 1'b0;
        read_enable[bank] <= 1'b1;
        if (sweep_first) begin
          address[bank] <= head;
        end else if (address[bank] == 6'd0) begin
          address[bank] <= 6'd47;
        end else begin
          address[bank] <= address[bank] - 6'd1;
        end
      end else begin
        memory_enable[bank] <= 1'b0;
        write_enable[bank] <= 1'b0;
        read_enable[bank] <= 1'b0;
      end
    end
  end

  // Fields sit at bits 23:0 and 55:32, under their lanes
  fbc_sram_1p64x64 u_hist_bank0 (
    .clk           (clk),
    .memory_enable (memory_enable[0]),
    .write_enable  (write_enable[0]),
    .read_enable   (read_enable[0]),
    .address       (address[0]),
    .write_data    ({8'd0, write_data[0][47:24], 8'd0, write_data[0][23:0]}),
    .bit_mask      ({64{1'b1}}),
    .read_data     (bank0_data)
  );

  fbc_sram_1p64x64 u_hist_bank1 (
    .clk           (clk),
    .memory_enable (memory_enable[1]),
    .write_enable  (write_enable[1]),
    .read_enable   (read_enable[1]),
    .address       (address[1]),
    .write_data    ({8'd0, write_data[1][47:24], 8'd0, write_data[1][23:0]}),
    .bit_mask      ({64{1'b1}}),
    .read_data     (bank1_data)
  );

endmodule
