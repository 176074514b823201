// Canceller core, core_clk domain

module fbc_core #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        port_clear,
  input  logic        scan_en,

  input  logic        cnv_rx_valid,
  input  logic [11:0] cnv_rx_i,
  input  logic [11:0] cnv_rx_q,
  output logic        cnv_tx_valid,
  output logic [11:0] cnv_tx_i,
  output logic [11:0] cnv_tx_q,

  output logic        rpt_rx_valid,
  output logic [11:0] rpt_rx_i,
  output logic [11:0] rpt_rx_q,
  input  logic        rpt_tx_valid,
  input  logic [11:0] rpt_tx_i,
  input  logic [11:0] rpt_tx_q,

  input  logic        cfg_valid,
  input  logic [16:0] cfg_data,
  input  logic        rb_request,
  input  logic [8:0]  rb_address,
  output logic        rb_done,
  output logic [31:0] rb_data,
  output logic        core_ready
);

  localparam int ProbeLength = 2 + 48 * LANES;

  // Gated clocks
  logic clk_lanes;
  logic clk_correlator;
  logic clk_stream;
  logic clk_config;

  // Sequencer
  logic        rx_accept;
  logic        tx_accept;
  logic        rx_overrun;
  logic        tx_overrun;
  logic        tx_dropped;
  logic [7:0]  slot_cycle;
  logic        queue_push;
  logic [1:0]  queue_write_index;
  logic [1:0]  queue_read_index;
  logic        queue_ready;
  logic        write_start;
  logic        write_go;
  logic [1:0]  slot_writes;
  logic        slot_fresh;
  logic        clearing;
  logic        clear_row;
  logic [7:0]  clear_address;
  logic        accumulate_next;
  logic        accumulate_start_next;
  logic        cfg_apply;
  logic        cfg_pending;
  logic [16:0] cfg_next;
  logic        rb_start;
  logic        rb_load;
  logic        rb_counter;
  logic [2:0]  rb_counter_index;
  logic [1:0]  rb_lane;
  logic [5:0]  rb_row;
  logic        lanes_enable;
  logic        correlator_enable;
  logic        stream_enable;

  // Configuration
  logic        cancel_enable;
  logic        adapt_enable;
  logic        probe_enable;
  logic [7:0]  probe_amplitude;
  logic [4:0]  window_log;
  logic [4:0]  shift;

  // Streams
  logic [11:0] residual_i;
  logic [11:0] residual_q;
  logic        rx_uncancelled;
  logic        rx_saturated;
  logic        rx_busy;
  logic        tx_busy;
  logic        tx_step;
  logic [23:0] queue_sample;
  logic [2:0]  queue_symbol;
  logic        probe_sign_i;
  logic        probe_sign_q;
  logic        counters_busy;
  logic [31:0] counter_value;

  // History, probe and taps
  logic                     symbol_shift;
  logic [2:0]               new_symbol;
  logic [3*ProbeLength-1:0] probe_symbols;
  // History fields use 24 of each 32-bit half
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]              hist_bank0_data;
  logic [63:0]              hist_bank1_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]              tap_bank0_data;
  // Three lanes leave the upper field of the second bank unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]              tap_bank1_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [71:0]              capture_fields;
  logic [32*LANES-1:0]      capture_taps;
  logic [36*LANES-1:0]      lane_sum_i;
  logic [36*LANES-1:0]      lane_sum_q;
  logic [LANES-1:0]         lane_carry_i;
  logic [LANES-1:0]         lane_carry_q;
  logic [35:0]              last_sum_i;
  logic [35:0]              last_sum_q;
  logic                     last_carry_i;
  logic                     last_carry_q;
  logic [71:0]              pair_sum_i;
  logic [71:0]              pair_sum_q;
  logic [11:0]              estimate_i;
  logic [11:0]              estimate_q;
  logic                     estimate_held;

  // Correlation and update
  logic [31:0] acc_capture_i;
  logic [31:0] acc_capture_q;
  logic        window_end;
  logic [1:0]  window_lane;
  logic        corr_skipped;
  logic        update_active;
  logic [1:0]  update_lane;
  logic [5:0]  update_row_base;
  logic [7:0]  update_base;
  logic [31:0] new_tap;

  // Root clock gates
  assign stream_enable = cnv_rx_valid | rpt_tx_valid | port_clear | rx_busy | tx_busy | counters_busy;

  fbc_clock_gate u_gate_lanes (
    .clk         (core_clk),
    .enable      (lanes_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_lanes)
  );

  fbc_clock_gate u_gate_correlator (
    .clk         (core_clk),
    .enable      (correlator_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_correlator)
  );

  fbc_clock_gate u_gate_stream (
    .clk         (core_clk),
    .enable      (stream_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_stream)
  );

  fbc_clock_gate u_gate_config (
    .clk         (core_clk),
    .enable      (cfg_pending),
    .test_enable (scan_en),
    .gated_clk   (clk_config)
  );

  // Always-on sequencer
  fbc_slot_ctrl u_slot_ctrl (
    .clk                   (core_clk),
    .reset_n               (core_reset_n),
    .rx_valid              (cnv_rx_valid),
    .tx_valid              (rpt_tx_valid),
    .rx_accept             (rx_accept),
    .tx_accept             (tx_accept),
    .rx_overrun            (rx_overrun),
    .tx_overrun            (tx_overrun),
    .tx_dropped            (tx_dropped),
    .slot_cycle            (slot_cycle),
    .queue_push            (queue_push),
    .queue_write_index     (queue_write_index),
    .queue_read_index      (queue_read_index),
    .queue_ready           (queue_ready),
    .write_start           (write_start),
    .write_go              (write_go),
    .slot_writes           (slot_writes),
    .slot_fresh            (slot_fresh),
    .estimate_held         (estimate_held),
    .clearing              (clearing),
    .clear_row             (clear_row),
    .clear_address         (clear_address),
    .accumulate_next       (accumulate_next),
    .accumulate_start_next (accumulate_start_next),
    .cfg_valid             (cfg_valid),
    .cfg_data              (cfg_data),
    .cfg_apply             (cfg_apply),
    .cfg_pending           (cfg_pending),
    .cfg_next              (cfg_next),
    .ready                 (core_ready),
    .rb_request            (rb_request),
    .rb_address            (rb_address),
    .rb_start              (rb_start),
    .rb_load               (rb_load),
    .rb_done               (rb_done),
    .rb_counter            (rb_counter),
    .rb_counter_index      (rb_counter_index),
    .rb_lane               (rb_lane),
    .rb_row                (rb_row),
    .lanes_enable          (lanes_enable),
    .correlator_enable     (correlator_enable)
  );

  fbc_config u_config (
    .clk           (clk_config),
    .reset_n       (core_reset_n),
    .apply         (cfg_apply),
    .next          (cfg_next),
    .cancel_enable (cancel_enable),
    .adapt_enable  (adapt_enable),
    .probe_enable  (probe_enable),
    .probe_amplitude (probe_amplitude),
    .window_log    (window_log),
    .shift         (shift)
  );

  // Stream paths
  fbc_rx_path u_rx_path (
    .clk           (clk_stream),
    .reset_n       (core_reset_n),
    .port_clear    (port_clear),
    .rx_valid      (cnv_rx_valid),
    .rx_i          (cnv_rx_i),
    .rx_q          (cnv_rx_q),
    .rx_accept     (rx_accept),
    .cancel_enable (cancel_enable),
    .slot_fresh    (slot_fresh),
    .estimate_i    (estimate_i),
    .estimate_q    (estimate_q),
    .residual_i    (residual_i),
    .residual_q    (residual_q),
    .uncancelled   (rx_uncancelled),
    .saturated     (rx_saturated),
    .busy          (rx_busy),
    .out_valid     (rpt_rx_valid),
    .out_i         (rpt_rx_i),
    .out_q         (rpt_rx_q)
  );

  fbc_tx_path u_tx_path (
    .clk               (clk_stream),
    .reset_n           (core_reset_n),
    .port_clear        (port_clear),
    .tx_valid          (rpt_tx_valid),
    .tx_i              (rpt_tx_i),
    .tx_q              (rpt_tx_q),
    .tx_accept         (tx_accept),
    .queue_push        (queue_push),
    .queue_write_index (queue_write_index),
    .probe_enable      (probe_enable),
    .probe_amplitude   (probe_amplitude),
    .probe_sign_i      (probe_sign_i),
    .probe_sign_q      (probe_sign_q),
    .queue_read_index  (queue_read_index),
    .queue_sample      (queue_sample),
    .queue_symbol      (queue_symbol),
    .in_valid          (tx_step),
    .busy              (tx_busy),
    .out_valid         (cnv_tx_valid),
    .out_i             (cnv_tx_i),
    .out_q             (cnv_tx_q)
  );

  fbc_counters u_counters (
    .clk            (clk_stream),
    .reset_n        (core_reset_n),
    .rx_overrun     (rx_overrun),
    .tx_overrun     (tx_overrun),
    .rx_uncancelled (rx_uncancelled),
    .corr_skipped   (corr_skipped),
    .tx_dropped     (tx_dropped),
    .windows_done   (window_end),
    .rx_saturated   (rx_saturated),
    .select         (rb_counter_index),
    .value          (counter_value),
    .busy           (counters_busy)
  );

  // MAC lanes with their history and tap banks
  fbc_history #(
    .LANES (LANES)
  ) u_history (
    .clk            (clk_lanes),
    .reset_n        (core_reset_n),
    .clear_row      (clear_row),
    .clear_address  (clear_address[5:0]),
    .slot_cycle     (slot_cycle),
    .write_start    (write_start),
    .write_go       (write_go),
    .queue_ready    (queue_ready),
    .queue_sample   (queue_sample),
    .queue_symbol   (queue_symbol),
    .capture_fields (capture_fields),
    .bank0_data     (hist_bank0_data),
    .bank1_data     (hist_bank1_data),
    .symbol_shift   (symbol_shift),
    .new_symbol     (new_symbol)
  );

  fbc_taps #(
    .LANES (LANES)
  ) u_taps (
    .clk             (clk_lanes),
    .reset_n         (core_reset_n),
    .clear_row       (clear_row),
    .clear_address   (clear_address[5:0]),
    .slot_cycle      (slot_cycle),
    .rb_start        (rb_start),
    .rb_row          (rb_row),
    .rb_load         (rb_load),
    .rb_counter      (rb_counter),
    .rb_lane         (rb_lane),
    .counter_value   (counter_value),
    .rb_data         (rb_data),
    .update_active   (update_active),
    .update_lane     (update_lane),
    .update_row_base (update_row_base),
    .new_tap         (new_tap),
    .capture_taps    (capture_taps),
    .bank0_data      (tap_bank0_data),
    .bank1_data      (tap_bank1_data)
  );

  fbc_mac_lane u_lane0 (
    .clk             (clk_lanes),
    .reset_n         (core_reset_n),
    .hist_data       (hist_bank0_data[23:0]),
    .tap_data        (tap_bank0_data[31:0]),
    .accumulate_next (accumulate_next),
    .start_next      (accumulate_start_next),
    .capture_hist    (capture_fields[23:0]),
    .capture_tap     (capture_taps[31:0]),
    .sum_i           (lane_sum_i[35:0]),
    .sum_q           (lane_sum_q[35:0]),
    .carry_i         (lane_carry_i[0]),
    .carry_q         (lane_carry_q[0])
  );

  fbc_mac_lane u_lane1 (
    .clk             (clk_lanes),
    .reset_n         (core_reset_n),
    .hist_data       (hist_bank0_data[55:32]),
    .tap_data        (tap_bank0_data[63:32]),
    .accumulate_next (accumulate_next),
    .start_next      (accumulate_start_next),
    .capture_hist    (capture_fields[47:24]),
    .capture_tap     (capture_taps[63:32]),
    .sum_i           (lane_sum_i[71:36]),
    .sum_q           (lane_sum_q[71:36]),
    .carry_i         (lane_carry_i[1]),
    .carry_q         (lane_carry_q[1])
  );

  fbc_mac_lane u_lane2 (
    .clk             (clk_lanes),
    .reset_n         (core_reset_n),
    .hist_data       (hist_bank1_data[23:0]),
    .tap_data        (tap_bank1_data[31:0]),
    .accumulate_next (accumulate_next),
    .start_next      (accumulate_start_next),
    .capture_hist    (capture_fields[71:48]),
    .capture_tap     (capture_taps[95:64]),
    .sum_i           (lane_sum_i[107:72]),
    .sum_q           (lane_sum_q[107:72]),
    .carry_i         (lane_carry_i[2]),
    .carry_q         (lane_carry_q[2])
  );

  generate
    if (LANES > 3) begin : g_lane3
      // The last field drops out of the history on a write
      /* verilator lint_off UNUSEDSIGNAL */
      logic [23:0] capture_last;
      /* verilator lint_on UNUSEDSIGNAL */

      fbc_mac_lane u_lane3 (
        .clk             (clk_lanes),
        .reset_n         (core_reset_n),
        .hist_data       (hist_bank1_data[55:32]),
        .tap_data        (tap_bank1_data[63:32]),
        .accumulate_next (accumulate_next),
        .start_next      (accumulate_start_next),
        .capture_hist    (capture_last),
        .capture_tap     (capture_taps[127:96]),
        .sum_i           (lane_sum_i[143:108]),
        .sum_q           (lane_sum_q[143:108]),
        .carry_i         (lane_carry_i[3]),
        .carry_q         (lane_carry_q[3])
      );

      assign last_sum_i = lane_sum_i[143:108];
      assign last_sum_q = lane_sum_q[143:108];
      assign last_carry_i = lane_carry_i[3];
      assign last_carry_q = lane_carry_q[3];
    end else begin : g_no_lane3
      assign last_sum_i = 36'd0;
      assign last_sum_q = 36'd0;
      assign last_carry_i = 1'b0;
      assign last_carry_q = 1'b0;
    end
  endgenerate

  // Lane pairs, summed inside their bands
  fbc_lane_pair u_pair01 (
    .clk            (clk_lanes),
    .reset_n        (core_reset_n),
    .slot_cycle     (slot_cycle),
    .first_sum_i    (lane_sum_i[35:0]),
    .first_sum_q    (lane_sum_q[35:0]),
    .first_carry_i  (lane_carry_i[0]),
    .first_carry_q  (lane_carry_q[0]),
    .second_sum_i   (lane_sum_i[71:36]),
    .second_sum_q   (lane_sum_q[71:36]),
    .second_carry_i (lane_carry_i[1]),
    .second_carry_q (lane_carry_q[1]),
    .pair_sum_i     (pair_sum_i[35:0]),
    .pair_sum_q     (pair_sum_q[35:0])
  );

  fbc_lane_pair u_pair23 (
    .clk            (clk_lanes),
    .reset_n        (core_reset_n),
    .slot_cycle     (slot_cycle),
    .first_sum_i    (lane_sum_i[107:72]),
    .first_sum_q    (lane_sum_q[107:72]),
    .first_carry_i  (lane_carry_i[2]),
    .first_carry_q  (lane_carry_q[2]),
    .second_sum_i   (last_sum_i),
    .second_sum_q   (last_sum_q),
    .second_carry_i (last_carry_i),
    .second_carry_q (last_carry_q),
    .pair_sum_i     (pair_sum_i[71:36]),
    .pair_sum_q     (pair_sum_q[71:36])
  );

  fbc_estimate u_estimate (
    .clk           (clk_lanes),
    .reset_n       (core_reset_n),
    .slot_cycle    (slot_cycle),
    .pair_sum_i    (pair_sum_i),
    .pair_sum_q    (pair_sum_q),
    .estimate_i    (estimate_i),
    .estimate_q    (estimate_q),
    .estimate_held (estimate_held)
  );

  // Correlator, accumulators, probe and tap update
  fbc_probe #(
    .LANES (LANES)
  ) u_probe (
    .clk          (clk_correlator),
    .reset_n      (core_reset_n),
    .probe_enable (probe_enable),
    .tx_step      (tx_step),
    .sign_i       (probe_sign_i),
    .sign_q       (probe_sign_q),
    .shift        (symbol_shift),
    .new_symbol   (new_symbol),
    .symbols      (probe_symbols)
  );

  fbc_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk           (clk_correlator),
    .reset_n       (core_reset_n),
    .clearing      (clearing),
    .clear_address (clear_address),
    .slot_cycle    (slot_cycle),
    .adapt_enable  (adapt_enable),
    .cancel_enable (cancel_enable),
    .window_log    (window_log),
    .slot_fresh    (slot_fresh),
    .slot_writes   (slot_writes),
    .residual_i    (residual_i),
    .residual_q    (residual_q),
    .probe_symbols (probe_symbols),
    .update_active (update_active),
    .update_base   (update_base),
    .acc_capture_i (acc_capture_i),
    .acc_capture_q (acc_capture_q),
    .window_end    (window_end),
    .window_lane   (window_lane),
    .corr_skipped  (corr_skipped)
  );

  fbc_tap_update #(
    .LANES (LANES)
  ) u_tap_update (
    .clk             (clk_correlator),
    .reset_n         (core_reset_n),
    .slot_cycle      (slot_cycle),
    .window_end      (window_end),
    .window_lane     (window_lane),
    .shift           (shift),
    .acc_capture_i   (acc_capture_i),
    .acc_capture_q   (acc_capture_q),
    .capture_taps    (capture_taps),
    .update_active   (update_active),
    .update_lane     (update_lane),
    .update_row_base (update_row_base),
    .update_base     (update_base),
    .new_tap         (new_tap)
  );

endmodule
