// Slot sequencer

module fbc_slot_ctrl (
  input  logic        clk,
  input  logic        reset_n,

  // Strobe acceptance
  input  logic        rx_valid,
  input  logic        tx_valid,
  output logic        rx_accept,
  output logic        tx_accept,
  output logic        rx_overrun,
  output logic        tx_overrun,
  output logic        tx_dropped,
  output logic [7:0]  slot_cycle,

  // Transmit queue
  output logic        queue_push,
  output logic [1:0]  queue_write_index,
  output logic [1:0]  queue_read_index,
  output logic        queue_ready,

  // History write decisions
  output logic        write_start,
  output logic        write_go,
  output logic [1:0]  slot_writes,
  output logic        slot_fresh,
  input  logic        estimate_held,

  // Memory clear
  output logic        clearing,
  output logic        clear_row,
  output logic [7:0]  clear_address,

  // Lane accumulate window
  output logic        accumulate_next,
  output logic        accumulate_start_next,

  // Configuration
  input  logic        cfg_valid,
  input  logic [16:0] cfg_data,
  output logic        cfg_apply,
  output logic        cfg_pending,
  output logic [16:0] cfg_next,
  output logic        ready,

  // Readback
  input  logic        rb_request,
  input  logic [8:0]  rb_address,
  output logic        rb_start,
  output logic        rb_load,
  output logic        rb_done,
  output logic        rb_counter,
  output logic [2:0]  rb_counter_index,
  output logic [1:0]  rb_lane,
  output logic [5:0]  rb_row,

  // Root clock gate enables
  output logic        lanes_enable,
  output logic        correlator_enable
);

  logic [8:0] init_count;
  logic [7:0] tx_count;
  logic [6:0] last_write;
  logic [7:0] zero_run;
  logic [2:0] queue_count;
  logic       push_previous;
  logic [1:0] write_count;
  logic       rb_pending;
  logic [2:0] rb_stage;
  logic [1:0] write_busy;

  logic       rx_spaced;
  logic       tx_spaced;
  logic       queue_full;
  logic       rx_idle;
  logic       tx_quiet;
  logic       slot_point;
  logic       idle_point;
  logic       zero_allowed;
  logic       write_zero;
  logic       queue_pop;
  logic       predict_write;
  logic       predict_readback;
  logic       lanes_slot;
  logic       correlator_slot;
  logic [1:0] tap_lane;
  logic [7:0] tap_offset;
  logic [5:0] tap_row;

  // Acceptance
  assign clearing = ~init_count[8];
  assign clear_address = init_count[7:0];
  assign clear_row = clearing & (init_count[7:6] == 2'd0);
  assign accumulate_next = (slot_cycle >= 8'd7) & (slot_cycle <= 8'd54);
  assign accumulate_start_next = (slot_cycle == 8'd6);
  assign rx_spaced = slot_cycle[7] | slot_cycle[6];
  assign tx_spaced = tx_count[7] | tx_count[6];
  assign rx_accept = rx_valid & ready & rx_spaced;
  assign rx_overrun = rx_valid & ready & ~rx_spaced;
  assign tx_accept = tx_valid & ready & tx_spaced;
  assign tx_overrun = tx_valid & ready & ~tx_spaced;
  assign queue_full = queue_count[2];
  assign tx_dropped = tx_accept & queue_full;
  assign queue_push = tx_accept & ~queue_full;

  // Write decisions
  assign rx_idle = slot_cycle[7];
  assign tx_quiet = tx_count[7];
  assign slot_point = (slot_cycle == 8'd51);
  assign idle_point = rx_idle & (last_write >= 7'd4);
  assign queue_ready = (queue_count != 3'd0) & ~((queue_count == 3'd1) & push_previous);
  assign zero_allowed = tx_quiet & (zero_run < 8'd192) & (slot_point | last_write[6]);
  assign write_start = ready & (slot_point | idle_point) & (queue_ready | zero_allowed);
  // A receive strobe at the decision edge ends receive idle, and a transmit strobe there vetoes a zero write
  assign write_go = write_start & ~(idle_point & rx_accept) & (queue_ready | ~tx_accept);
  assign write_zero = write_go & ~queue_ready;
  assign queue_pop = write_go & queue_ready;

  // Configuration apply
  assign cfg_apply = cfg_pending & ~clearing & (rx_accept | rx_idle);

  // Readback service
  assign rb_start = rb_pending & ready & (slot_point | rx_idle);
  assign rb_load = rb_stage[2];

  // Tap address split
  always_comb begin
    if (rb_address[7:0] >= 8'd144) begin
      tap_lane = 2'd3;
      tap_offset = 8'd144;
    end else if (rb_address[7:0] >= 8'd96) begin
      tap_lane = 2'd2;
      tap_offset = 8'd96;
    end else if (rb_address[7:0] >= 8'd48) begin
      tap_lane = 2'd1;
      tap_offset = 8'd48;
    end else begin
      tap_lane = 2'd0;
      tap_offset = 8'd0;
    end
    tap_row = 6'(rb_address[7:0] - tap_offset);
  end

  // Gate enables, one cycle ahead of the edges they open
  assign lanes_slot = (slot_cycle >= 8'd2) & (slot_cycle <= 8'd62);
  assign correlator_slot = (slot_cycle >= 8'd1) & (slot_cycle <= 8'd62);
  assign predict_write = ready & (slot_cycle >= 8'd127) & (last_write >= 7'd3)
                       & ((queue_count != 3'd0) | ((tx_count >= 8'd127) & (zero_run < 8'd192) & (last_write >= 7'd63)));
  assign predict_readback = (rb_request | rb_pending) & ready & (slot_cycle >= 8'd127);

  // Memory clear and readiness
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      init_count <= 9'd0;
      ready <= 1'b0;
    end else begin
      if (clearing) begin
        init_count <= init_count + 9'd1;
      end
      if (cfg_apply) begin
        ready <= 1'b1;
      end
    end
  end

  // Strobe timers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_cycle <= 8'd128;
      tx_count <= 8'd128;
    end else begin
      if (rx_accept) begin
        slot_cycle <= 8'd1;
      end else if (!slot_cycle[7]) begin
        slot_cycle <= slot_cycle + 8'd1;
      end
      if (tx_accept) begin
        tx_count <= 8'd1;
      end else if (!tx_count[7]) begin
        tx_count <= tx_count + 8'd1;
      end
    end
  end

  // History write state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      last_write <= 7'd64;
      zero_run <= 8'd192;
      write_count <= 2'd0;
      slot_writes <= 2'd0;
      slot_fresh <= 1'b0;
      write_busy <= 2'd0;
    end else begin
      if (write_go) begin
        last_write <= 7'd1;
      end else if (!last_write[6]) begin
        last_write <= last_write + 7'd1;
      end
      if (write_zero) begin
        zero_run <= zero_run + 8'd1;
      end else if (queue_pop) begin
        zero_run <= 8'd0;
      end
      if (rx_accept) begin
        write_count <= 2'd0;
        slot_writes <= write_count;
        slot_fresh <= estimate_held & (write_count != 2'd3);
      end else if (write_go && write_count != 2'd3) begin
        write_count <= write_count + 2'd1;
      end
      if (write_start) begin
        write_busy <= 2'd3;
      end else if (write_busy != 2'd0) begin
        write_busy <= write_busy - 2'd1;
      end
    end
  end

  // Transmit queue pointers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= 3'd0;
      queue_write_index <= 2'd0;
      queue_read_index <= 2'd0;
      push_previous <= 1'b0;
    end else begin
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
      if (queue_push) begin
        queue_write_index <= queue_write_index + 2'd1;
      end
      if (queue_pop) begin
        queue_read_index <= queue_read_index + 2'd1;
      end
      push_previous <= queue_push;
    end
  end

  // Pending configuration
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_pending <= 1'b0;
      cfg_next <= 17'd0;
    end else begin
      if (cfg_valid) begin
        cfg_pending <= 1'b1;
        cfg_next <= cfg_data;
      end else if (cfg_apply) begin
        cfg_pending <= 1'b0;
      end
    end
  end

  // Readback request
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rb_pending <= 1'b0;
      rb_counter <= 1'b0;
      rb_counter_index <= 3'd0;
      rb_lane <= 2'd0;
      rb_row <= 6'd0;
      rb_stage <= 3'd0;
      rb_done <= 1'b0;
    end else begin
      if (rb_request && ready) begin
        rb_pending <= 1'b1;
        rb_counter <= rb_address[8];
        rb_counter_index <= rb_address[2:0];
        rb_lane <= tap_lane;
        rb_row <= tap_row;
      end else if (rb_start) begin
        rb_pending <= 1'b0;
      end
      rb_stage <= {rb_stage[1:0], rb_start};
      rb_done <= rb_stage[2];
    end
  end

  // Root gate enables
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lanes_enable <= 1'b1;
      correlator_enable <= 1'b1;
    end else begin
      lanes_enable <= clearing | lanes_slot | predict_write | write_start | (write_busy != 2'd0)
                    | predict_readback | rb_start | rb_stage[0] | rb_stage[1];
      correlator_enable <= clearing | rx_accept | correlator_slot | write_go | tx_accept;
    end
  end

endmodule
