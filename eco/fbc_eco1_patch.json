{
  "module": "fbc_eco1_patch",
  "inputs": {
    "check_readback": {"net": "u_regs.check_readback"},
    "check_probe_level": {"net": "u_regs.check_probe_level"},
    "check_window": {"net": "u_regs.check_window"},
    "rb_busy": {"net": "u_regs.rb_busy"},
    "rb_request_toggle": {"net": "u_cdc.rb_request_toggle"},
    "rb_acknowledge_delayed": {"net": "u_cdc.rb_acknowledge_delayed"},
    "core_ready_hclk": {"net": "core_ready_hclk"},
    "hwdata": {"net": "ahb_hwdata[*]"},
    "value_illegal_release": {"pin": "u_regs.value_illegal_reg/D"},
    "rb_counter": {"net": "u_core.rb_counter"},
    "rb_counter_index": {"net": "u_core.rb_counter_index[*]"},
    "saturated_count": {"net": "u_core.u_counters.saturated_count[*]"},
    "rb_data_release": {"pin": "u_core.u_taps.rb_data_reg[*]/D"}
  },
  "outputs": {
    "value_illegal_next": {"pin": "u_regs.value_illegal_reg/D"},
    "rb_data_next": {"pin": "u_core.u_taps.rb_data_reg[*]/D"}
  }
}
