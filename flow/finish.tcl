# Final database and views

source [file join [file dirname [info script]] open_design.tcl]
open_design $::env(FINISH_INPUT)
constrain
set block [ord::get_db_block]

# Connect the supplies of added cells
global_connect

# Write the database, DEF and netlist
# Both are written ahead of extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v
write_sdc -no_timestamp $build_dir/6_final.sdc

# Extract parasitics
# The platform's rules are nominal. The slow and fast files scale every
# capacitance by the spread of the kit's maximum and minimum rule sets.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
set nominal [read [set file [open $build_dir/6_final.spef]]]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
    error "6_final.spef has no *C_UNIT 1 PF line to scale"
  }
  set file [open $build_dir/6_final_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}
unset nominal scaled

# Report the final timing
report_checks -path_delay max -corner slow -digits 3 -format full_clock_expanded \
  > $report_dir/6_final_setup.rpt
report_checks -path_delay min -corner fast -digits 3 -format full_clock_expanded \
  > $report_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/6_final_electrical.rpt
report_corners $report_dir/6_final_timing.rpt
set clock_net [[$block findBTerm core_clk] getNet]
set latest 0
foreach sink [clock_sinks $clock_net] {
  set arrival [clock_arrival $sink slow]
  if {$arrival ne "" && $arrival > $latest} { set latest $arrival }
}
set report [open $report_dir/6_final_timing.rpt a]
puts $report [format "core_clk insertion delay slow: %.3f ns" $latest]
close $report

# Write the abstract
write_abstract_lef -bloat_occupied_layers $build_dir/6_final.lef
