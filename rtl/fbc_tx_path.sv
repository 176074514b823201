// Transmit path and queue storage

module fbc_tx_path (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_clear,

  input  logic        tx_valid,
  input  logic [11:0] tx_i,
  input  logic [11:0] tx_q,
  input  logic        tx_accept,
  input  logic        queue_push,
  input  logic [1:0]  queue_write_index,

  input  logic        probe_enable,
  input  logic [7:0]  probe_amplitude,
  input  logic        probe_sign_i,
  input  logic        probe_sign_q,

  input  logic [1:0]  queue_read_index,
  output logic [23:0] queue_sample,
  output logic [2:0]  queue_symbol,

  output logic        in_valid,
  output logic        busy,

  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        in_push;
  logic [1:0]  in_index;
  logic [12:0] plus_i;
  logic [12:0] plus_q;
  logic [12:0] minus_i;
  logic [12:0] minus_q;
  logic [12:0] sum_i;
  logic [12:0] sum_q;
  logic [11:0] sent_i;
  logic [11:0] sent_q;
  logic [2:0]  symbol;
  logic [23:0] entry_sample [4];
  logic [2:0]  entry_symbol [4];

  // Input register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_push <= 1'b0;
      in_index <= 2'd0;
      in_i <= 12'd0;
      in_q <= 12'd0;
    end else begin
      in_valid <= tx_accept;
      in_push <= queue_push;
      in_index <= queue_write_index;
      if (tx_valid) begin
        in_i <= tx_i;
        in_q <= tx_q;
      end
    end
  end

  // Probe add and saturate
  // Both signs are formed in parallel and selected, to keep one adder on the path.
  assign plus_i = {in_i[11], in_i} + {5'd0, probe_amplitude};
  assign plus_q = {in_q[11], in_q} + {5'd0, probe_amplitude};
  assign minus_i = {in_i[11], in_i} - {5'd0, probe_amplitude};
  assign minus_q = {in_q[11], in_q} - {5'd0, probe_amplitude};
  assign sum_i = probe_sign_i ? minus_i : plus_i;
  assign sum_q = probe_sign_q ? minus_q : plus_q;
  assign symbol = {~probe_enable, probe_enable & probe_sign_i, probe_enable & probe_sign_q};

  always_comb begin
    if (sum_i[12] != sum_i[11]) begin
      sent_i = {sum_i[12], {11{~sum_i[12]}}};
    end else begin
      sent_i = sum_i[11:0];
    end
    if (sum_q[12] != sum_q[11]) begin
      sent_q = {sum_q[12], {11{~sum_q[12]}}};
    end else begin
      sent_q = sum_q[11:0];
    end
  end

  // Output register at the west pins, cleared synchronously
  always_ff @(posedge clk) begin
    if (port_clear) begin
      out_valid <= 1'b0;
      out_i <= 12'd0;
      out_q <= 12'd0;
    end else begin
      out_valid <= in_valid;
      out_i <= in_valid ? sent_i : 12'd0;
      out_q <= in_valid ? sent_q : 12'd0;
    end
  end

  // Queue storage
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int entry = 0; entry < 4; entry++) begin
        entry_sample[entry] <= 24'd0;
        entry_symbol[entry] <= 3'b100;
      end
    end else if (in_push) begin
      entry_sample[in_index] <= {sent_i, sent_q};
      entry_symbol[in_index] <= symbol;
    end
  end

  assign queue_sample = entry_sample[queue_read_index];
  assign queue_symbol = entry_symbol[queue_read_index];
  assign busy = in_valid | out_valid;

endmodule
