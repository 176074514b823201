# Liberty view of one corner

# Load one corner only
# With both corners loaded, the fast view takes the slow corner's
# clock-to-output.
source [file join [file dirname [info script]] open_design.tcl]
set corner $::env(CORNER)
open_design $build_dir/6_final.odb [list $corner]
puts "Reading $build_dir/6_final_$corner.spef"
read_spef $build_dir/6_final_$corner.spef

# Constrain without the port drivers and loads
# write_timing_model would count the driving cell into every arc, and the
# output load into the clock-to-output delay, which the table then adds
# again at the integrator's load.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
rename set_load set_load_unused
proc set_load {args} {}
constrain
set_clock_latency -source 0 [all_clocks]

# Write the model
set design $::env(DESIGN)
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
puts "Wrote $build_dir/${design}_$corner.lib"
