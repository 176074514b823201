// Readback patch of ECO 1

module fbc_eco1_patch (
  input  logic        check_readback,
  input  logic        check_probe_level,
  input  logic        check_window,
  input  logic        rb_busy,
  input  logic        rb_request_toggle,
  input  logic        rb_acknowledge_delayed,
  input  logic        core_ready_hclk,
  input  logic [8:0]  hwdata,
  input  logic        value_illegal_release,
  output logic        value_illegal_next,

  input  logic        rb_counter,
  input  logic [2:0]  rb_counter_index,
  input  logic [31:0] saturated_count,
  input  logic [31:0] rb_data_release,
  output logic [31:0] rb_data_next
);

  logic address_262;
  logic level_illegal;
  logic window_illegal;
  logic readback_blocked;
  logic counter_262;

  // Accept 262 in the fabric's readback check
  // Address 262 was refused by the address range alone, so only the other
  // terms of the check decide once it is a counter.
  assign address_262 = hwdata == 9'd262;
  assign level_illegal = (hwdata[3:0] < 4'd4) | (hwdata[3:0] > 4'd10);
  assign window_illegal = (hwdata[4:0] < 5'd10) | (hwdata[4:0] > 5'd16);
  assign readback_blocked = rb_busy | (rb_request_toggle != rb_acknowledge_delayed) | ~core_ready_hclk;
  assign value_illegal_next = (check_readback & address_262)
                            ? ((check_probe_level & level_illegal) | (check_window & window_illegal) | readback_blocked)
                            : value_illegal_release;

  // Load the seventh counter into the readback register
  // The release loads zero for counter index 6, so the new count replaces
  // the loaded word only there.
  assign counter_262 = rb_counter & (rb_counter_index == 3'd6);
  assign rb_data_next = counter_262 ? saturated_count : rb_data_release;

endmodule
