# fbc functional mode

# Core clock
create_clock -name core_clk -period 7.2727 [get_ports core_clk]
set_clock_uncertainty -setup 0.2182 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# Converter interface, west
set_input_delay {*}$core_outside -max 3.3 [get_ports {cnv_rx_valid cnv_rx_i[*] cnv_rx_q[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {cnv_rx_valid cnv_rx_i[*] cnv_rx_q[*]}]
set_output_delay {*}$core_outside -max 3.3 [get_ports {cnv_tx_valid cnv_tx_i[*] cnv_tx_q[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {cnv_tx_valid cnv_tx_i[*] cnv_tx_q[*]}]

# Repeater-core interface, east
set_input_delay {*}$core_outside -max 3.6 [get_ports {rpt_tx_valid rpt_tx_i[*] rpt_tx_q[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {rpt_tx_valid rpt_tx_i[*] rpt_tx_q[*]}]
set_output_delay {*}$core_outside -max 3.6 [get_ports {rpt_rx_valid rpt_rx_i[*] rpt_rx_q[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rpt_rx_valid rpt_rx_i[*] rpt_rx_q[*]}]

# AHB-Lite slave, north
# hresetn is released on an hclk edge by the AHB rule, so it is timed as an AHB input.
set_input_delay {*}$fabric_outside -max 9.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set_output_delay {*}$fabric_outside -max 9.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# Scan inputs
# scan_in reaches only the scan data pins of each chain's first flop, which
# functional operation never selects, so it is bounded like an asynchronous
# input and its hold is not checked. The proof is sign-off's comparison with
# the RTL, which holds scan_en at 0 and in which scan_in is unread.
set_input_delay -clock core_clk 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay -clock hclk 0.0 [get_ports {scan_in[12]}]
set_max_delay 7.2727 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# Asynchronous core reset
# core_rst_n reaches only the first stage of its synchronizer while test_mode
# holds the bypass off, so its delay is bounded by one core period and its
# hold is not checked.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_max_delay 7.2727 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Clock domain crossings
# core_clk and hclk are asynchronous. Every crossing goes through a synchronizer
# or a toggle handshake, so its delay is bounded by one core period and its hold
# is not checked.
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
