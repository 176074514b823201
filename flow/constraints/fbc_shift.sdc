# fbc scan shift mode

# Shift clocks
# Both clock ports run at 25 MHz, and each domain shifts on its own chains.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift mode holds scan enable and the reset bypass high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# Core-clock ports and chains 0 to 11
set core_inputs [get_ports {cnv_rx_* rpt_tx_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_outputs [get_ports {cnv_tx_* rpt_rx_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Fabric-clock ports and chain 12
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn scan_in[12]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[12]}]
set_input_delay {*}$fabric_outside -max 10.0 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0 $fabric_outputs

# Core reset
# A shift needs core_rst_n held high, so the mode holds it there. Timed as an
# asynchronous input instead, the reset bypass put 3,477 registers under a
# false hold path that nothing proved.
set_case_analysis 1 [get_ports core_rst_n]

# Clock domain crossings
# The two shift clocks come from separate ports with no fixed phase, so the
# functional crossings keep their bound of one core period and no hold check.
# No chain crosses between the clocks, so these paths end only at data pins
# that a shift does not select.
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
