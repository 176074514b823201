# Resolved constraints of one mode

source [file join [file dirname [info script]] open_design.tcl]
set mode $::env(SDC_MODE)
set source_sdc $::env([string toupper $mode]_SDC)
set output $::env(SDC_OUTPUT)

# Read the final database with its parasitics
open_design $build_dir/6_final.odb
foreach corner {slow fast} {
  puts "Reading $build_dir/6_final_$corner.spef"
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}

# Read the mode's constraints with the tree built
# The parasitics come first, as in sign-off, so that each budget's reference
# register is the one nearest the mean clock arrival at both corners.
puts "Reading $source_sdc"
set ::clock_tree_built 1
source $source_sdc
set_propagated_clock [all_clocks]

# Name the reference registers
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  puts "Budgets of $clock count from $pin"
}

# Write the constraints as the timer holds them
write_sdc -no_timestamp -digits 4 $output
puts "Wrote $output"
