# Timing ECO on the routed database

source [file join [file dirname [info script]] open_design.tcl]
open_design $build_dir/6_final.odb
constrain
set block [ord::get_db_block]

# Read the parasitics
# Sign-off's own extraction is preferred, so that the repair sees its figures.
set signoff_parasitics build/signoff/$::env(DESIGN)/parasitics
set corner_files [list slow $signoff_parasitics/slow_1p08V_125C.spef fast $signoff_parasitics/fast_1p32V_m40C.spef]
if {![file exists [dict get $corner_files slow]] || ![file exists [dict get $corner_files fast]]} {
  set corner_files [list slow $build_dir/6_final_slow.spef fast $build_dir/6_final_fast.spef]
}
dict for {corner file} $corner_files {
  puts "Reading $file for the $corner corner"
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef -corner $corner $file
  sta::set_path_divider /
}
report_worst_slack -max
report_worst_slack -min

# Record the placement
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the routed database
remove_fillers
global_route -start_incremental
set edits [expr {[info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : ""}]
if {$edits ne ""} {
  puts "Sourcing $edits"
  source $edits
} else {
  repair_design -verbose
  repair_timing -setup -verbose
  repair_timing -hold -hold_margin 0.05 -verbose
}

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Clear the wires of every touched net
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { incr added }
}
puts "ECO: $added cells added, [dict size $touched] nets to reroute"
global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion.rpt

# Route the changes
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_options [list -output_drc $report_dir/6_eco_drc.rpt -verbose 1]
detailed_route {*}$route_options
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_options
  incr rounds
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
set markers 0
if {[file exists $report_dir/6_eco_drc.rpt]} {
  set markers [regexp -all {violation type} [exec cat $report_dir/6_eco_drc.rpt]]
}
puts "ECO route: $markers markers"
if {$markers} {
  write_db $::env(OBJECTS_DIR)/6_eco_markers.odb
  error "the ECO route left $markers markers: see $report_dir/6_eco_drc.rpt"
}
write_db $build_dir/6_eco.odb
