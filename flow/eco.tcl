# Timing ECO on the routed database
# ECO_INPUT names the routed database (default 6_final.odb) and ECO_OUTPUT
# the result (default 6_eco.odb). ECO_SLOW_SPEF and ECO_FAST_SPEF name the
# parasitics; without them, sign-off's own extraction is read where it
# exists, else the final views'. The flow's own round after detailed routing
# (5_3_eco.odb) reads flow/extract.tcl's files and carries any markers on to
# sign-off, while a manual round on the final database stops on them.

source [file join [file dirname [info script]] open_design.tcl]
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/6_final.odb"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build_dir/6_eco.odb"}]
open_design $eco_input
set eco_name [file rootname [file tail $eco_output]]
constrain
set block [ord::get_db_block]

# Read the parasitics
if {[info exists ::env(ECO_SLOW_SPEF)] && [info exists ::env(ECO_FAST_SPEF)]} {
  set corner_files [list slow $::env(ECO_SLOW_SPEF) fast $::env(ECO_FAST_SPEF)]
} else {
  set signoff_parasitics build/signoff/$::env(DESIGN)/parasitics
  set corner_files [list slow $signoff_parasitics/slow_1p08V_125C.spef fast $signoff_parasitics/fast_1p32V_m40C.spef]
  if {![file exists [dict get $corner_files slow]] || ![file exists [dict get $corner_files fast]]} {
    set corner_files [list slow $build_dir/6_final_slow.spef fast $build_dir/6_final_fast.spef]
  }
}
proc read_parasitics {corner_files} {
  dict for {corner file} $corner_files {
    if {![file exists $file]} { error "missing parasitics $file" }
    puts "Reading $file for the $corner corner"
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    sta::set_path_divider $divider
    read_spef -corner $corner $file
    sta::set_path_divider /
  }
}
read_parasitics $corner_files

# Constrain again on the extracted tree
# The port budgets count from the mean register arrival, which the SDC reads
# when it is sourced. Sourced on the estimate alone, they missed an output
# hold that sign-off saw. The loads that the SDC sets count only once the
# parasitics are read again.
constrain
read_parasitics $corner_files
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
set eco_nets {}
if {$edits ne ""} {
  puts "Sourcing $edits"
  source $edits
} else {
  # Split gate copies with a slow clock output
  # The gate cell comes in one size, and a copy whose register wires take a
  # detour drives more than it can: at global route in runs/route_14.rst,
  # one copy's four registers with 28 fF of wire saw 168 ps at the typical
  # corner, against the 150 ps allowed. Each copy whose output slew at the
  # slow corner passes ECO_GATE_SLEW (0.22 ns there is about 135 ps at the
  # typical corner) gets a second copy for half of its registers, at their
  # centre.
  set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
  set split_gates 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $gate_master || [string match *u_cell* [$inst getName]]} continue
    set gclk [$inst findITerm GCLK]
    set branch [$gclk getNet]
    if {$branch eq "NULL" || [get_property [sta_pin $gclk] slew_max] <= $::env(ECO_GATE_SLEW)} continue
    set loads {}
    foreach iterm [$branch getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
    if {[llength $loads] < 2} continue
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    incr split_gates
    set copy [odb::dbInst_create $block $gate_master [$inst getName]_split]
    set net [odb::dbNet_create $block [$branch getName]_split]
    $net setSigType CLOCK
    foreach pin {CLK GATE SCE} {
      set source [[$inst findITerm $pin] getNet]
      if {$source ne "NULL"} { [$copy findITerm $pin] connect $source }
    }
    [$copy findITerm GCLK] connect $net
    lappend eco_nets $branch
    set sum_x 0
    set sum_y 0
    foreach load $moved {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $copy setPlacementStatus PLACED
    puts [format "  %s: %d of %d registers to %s" [$inst getName] [llength $moved] [llength $loads] [$copy getName]]
  }
  puts "Gate copies split for clock slew: $split_gates"

  # Re-hang the latest far leaf buffers of a register tree
  # In the routed database of fee3bcb the tree builder had split the lanes'
  # register tree at about y = 640 um, so three leaf buffers of capture
  # registers at y = 624 um hung on level-5 buffers 264 to 293 um south of
  # them, behind the slowest branch. Their twelve registers were the latest
  # sinks, 2.701 ns against the 2.7 ns insertion limit, while the level-5
  # buffers of the northern half, 75 to 180 um from them, gave their output
  # 0.45 ns earlier. A leaf buffer whose output comes within ECO_LEAF_WINDOW
  # of the latest leaf's and which lies more than ECO_LEAF_REACH from its
  # driver moves to the nearest driver of another leaf of the same tree that
  # is within half that distance, is earlier, and stays under the fanout
  # limit of 8. The hold repair below then sees the new arrivals.
  set leaf_drivers {}
  set leaf_outputs {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} continue
    set source [[$inst findITerm A] getNet]
    set output [$inst findITerm X]
    if {$source eq "NULL" || $output eq "NULL" || [$source getFirstOutput] eq "NULL"} continue
    set driver [[$source getFirstOutput] getInst]
    if {[$driver findITerm X] eq "NULL"} continue
    dict set leaf_drivers $tree [$driver getName] $driver
    lappend leaf_outputs [list [clock_arrival $output slow max] $inst $tree]
  }
  if {![llength $leaf_outputs]} { error "no leaf buffers of a register tree" }
  set latest_leaf [tcl::mathfunc::max {*}[lmap leaf $leaf_outputs {lindex $leaf 0}]]
  set leaf_moves 0
  foreach leaf $leaf_outputs {
    lassign $leaf arrival inst tree
    if {$arrival < $latest_leaf - $::env(ECO_LEAF_WINDOW)} continue
    set input [$inst findITerm A]
    set old_net [$input getNet]
    set driver [[$old_net getFirstOutput] getInst]
    lassign [$input getAvgXY] found x y
    lassign [[$driver findITerm X] getAvgXY] found driver_x driver_y
    set reach [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
    if {$reach <= $::env(ECO_LEAF_REACH)} continue
    set driver_arrival [clock_arrival [$driver findITerm X] slow max]
    set best ""
    dict for {name candidate} [dict get $leaf_drivers $tree] {
      if {$candidate eq $driver} continue
      set output [$candidate findITerm X]
      if {[llength [[$output getNet] getITerms]] - 1 >= 8} continue
      lassign [$output getAvgXY] found candidate_x candidate_y
      set distance [expr {(abs($x - $candidate_x) + abs($y - $candidate_y)) / 1000.0}]
      if {$distance > $reach / 2 || [clock_arrival $output slow max] >= $driver_arrival} continue
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts [format "  %s: %.0f um from %s, no nearer driver" [$inst getName] $reach [$driver getName]]
      continue
    }
    set new_net [[$best findITerm X] getNet]
    $input disconnect
    $input connect $new_net
    lappend eco_nets $old_net $new_net
    incr leaf_moves
    puts [format "  %s (%.3f ns): from %s, %.0f um, to %s, %.0f um" [$inst getName] $arrival \
      [$driver getName] $reach [$best getName] $best_distance]
  }
  puts "Leaf buffers re-hung: $leaf_moves"

  # Upsize the drivers of slew and capacitance misses
  # repair_design split nets that only antenna diodes took over a fanout of
  # 8, with sg13g2_buf_1 buffers that cost a lane path 1.1 ns, and a later
  # round left one capacitance miss it had buffered. The next size of the
  # driver mends such a miss in place.
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set rule_report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $rule_report "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
    # A register's name holds escaped brackets, while a macro's bus pin
    # (A_DIN[22] of an SRAM) and a port are found only as written.
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} { set pin [get_pins -quiet $name] }
    if {$pin ne ""} {
      set net [get_nets -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "no pin or port $name from the design-rule report"
    }
    if {$net eq ""} { error "no net at $name from the design-rule report" }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  puts "Drivers of slew and capacitance misses: [dict size $drivers]"
  set slew_buffers 0
  dict for {name cell} $drivers {
    set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> family size]} continue
    set upsized 0
    foreach larger {2 4 8 16} {
      if {$larger <= $size || [[ord::get_db] findMaster $family$larger] eq "NULL"} continue
      puts "  $name: $master to $family$larger"
      replace_cell $cell $family$larger
      set upsized 1
      break
    }
    if {$upsized} continue
    # A driver with no larger size gets a buffer beside it for all its loads
    set output [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
    set net [get_nets -of_objects $output]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {![llength $loads] || [llength $loads] > 8} continue
    lassign [[sta::sta_to_db_pin $output] getAvgXY] found driver_x driver_y
    incr slew_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}]] \
      -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
    puts "  $name: $master has no larger size, buffer eco_slew_$slew_buffers beside it"
  }

  # Repair setup by sizing and pin swaps only
  # Buffering a routed net stopped repair_timing when it could not build the
  # net's tree from its global route (RSZ-0074), and buffer removal merges
  # nets under the incremental global route.
  # The sizing aims ECO_REPAIR_MARGIN above zero, since sign-off's
  # extraction read the worst paths about 0.1 ns slower than the round's own.
  repair_timing -setup -setup_margin $::env(ECO_REPAIR_MARGIN) -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -verbose

  # Drive long single-load wires on the paths near a setup miss
  # In the routed database of fee3bcb lane product registers, placed in
  # their slice about 400 um from the adder cells that feed them, each hung
  # on one sg13g2_xnor2_1 through up to 150 fF of wire: 1.57 ns of delay and
  # 1.9 ns of slew, which also doubled the register's setup time, and a
  # correlator path had the same on an sg13g2_o21ai_1. These gates have no
  # larger size, so sizing could not mend them, and sign-off read such paths
  # 0.1 ns worse than this round's extraction (-0.126 ns against -0.030 ns).
  # On every path within ECO_SETUP_MARGIN of a setup miss, each net with one
  # load more than ECO_WIRE_REACH from a logic driver gets an sg13g2_buf_4
  # beside the driver. Nets driven by a buffer are left to sizing: a second
  # buffer halfway along the stream gate's 711 um enable wire cost that
  # path 0.1 ns in sign-off. The buffers come after the sizing, which thus
  # works on the extracted wires only.
  set wire_buffers 0
  set buffered {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $::env(ECO_SETUP_MARGIN) -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$pin eq "NULL" || ![$pin isOutputSignal]} continue
      set net [$pin getNet]
      if {$net eq "NULL" || [dict exists $buffered [$net getName]]} continue
      if {[llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} continue
      if {[regexp {^sg13g2_buf_} [[[$pin getInst] getMaster] getName]]} continue
      lassign [$pin getAvgXY] found driver_x driver_y
      set far {}
      set reach 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found load_x load_y
        set distance [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / 1000.0}]
        if {$distance <= $::env(ECO_WIRE_REACH)} continue
        lappend far [sta_pin $iterm]
        set reach [expr {max($reach, $distance)}]
      }
      if {![llength $far] || [llength $far] > 8} continue
      dict set buffered [$net getName] 1
      incr wire_buffers
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $far \
        -location [list [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}]] \
        -buffer_name eco_wire_$wire_buffers -net_name eco_wire_net_$wire_buffers
      puts [format "  %s to %s: %.0f um, path slack %.3f ns" [[$pin getInst] getName] \
        [join [lmap load $far {get_full_name $load}] ", "] $reach [get_property $path slack]]
    }
  }
  puts "Long wires buffered near setup misses: $wire_buffers"
  repair_timing -hold -hold_margin 0.08 -verbose

  # Delay each scan input at its chain's first flop
  # The repairs run in functional mode, where scan_in's hold is not checked.
  # In shift mode the port's minimum budget of 0 ns at the registers' mean
  # arrival missed hold by 0.076 ns at an always-on first flop, so every
  # chain's first scan data pin gets a delay cell. Shift setup has over 25 ns
  # to spare.
  set scan_delays 0
  foreach port [$block getBTerms] {
    if {![string match scan_in* [$port getName]]} continue
    set nets [list [$port getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
          continue
        }
        incr scan_delays
        set load [sta_pin $iterm]
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $load] \
          -load_pins [list $load] -buffer_name scan_delay_$scan_delays \
          -net_name scan_delay_net_$scan_delays
      }
    }
  }
  puts "Scan input delay cells: $scan_delays"
}

# Legalize only the new and resized cells
# A resized register that the slice script placed stays FIRM at its site,
# and the unchanged cells beside it in its row are freed so that the
# legalization moves them instead. Freed itself, such a register grew out
# of its slot between locked neighbours and moved 11.4 um into the next
# rows, past the 5 um that the slice check allows.
set grown {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "FIRM"} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} { lappend grown [$inst getBBox] }
}
set reach [ord::microns_to_dbu 30]
set locked {}
set neighbours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  set box [$inst getBBox]
  set near 0
  foreach register $grown {
    if {[$box yMin] == [$register yMin] && [$box xMax] > [$register xMin] - $reach && \
        [$box xMin] < [$register xMax] + $reach} { set near 1 }
  }
  if {$near} {
    incr neighbours
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "Resized slice registers held at their sites: [llength $grown], neighbours freed: $neighbours"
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
foreach net $eco_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { incr added }
}
puts "ECO: $added cells added, [dict size $touched] nets to reroute"
# Route the new wires globally
# The incremental router can end with a few congested places around the new
# cells (GRT-0116 on the routed database of the run at 2581003). Detailed
# routing then decides, and a round that leaves markers is discarded below.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${eco_name}_congestion.rpt

# Route the changes
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# Bound the router's passes
# After its first passes the router's guide-tile passes took 15 to 30 minutes
# each on a few dozen shorts, so the round has a pass limit.
set route_options [list -output_drc $report_dir/${eco_name}_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_END_ITER)]

# Let detailed routing decide on congested guides
# The detailed router refuses any guide that the global router marked
# congested (DRT-0352). The antenna repair's incremental global route marked
# some in the ECO round of tree t9, whose first detailed route had passed.
# Such guides are written again unmarked before each detailed route, and the
# markers check below still discards a round that does not route clean.
proc route_eco {route_options} {
  set congested {}
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} { lappend congested $guide }
    }
  }
  foreach guide $congested {
    odb::dbGuide_create [$guide getNet] [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0
    odb::dbGuide_destroy $guide
  }
  puts "Congested guides written again unmarked: [llength $congested]"
  detailed_route {*}$route_options
}
route_eco $route_options
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp
  route_eco $route_options
  incr rounds
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
set markers 0
if {[file exists $report_dir/${eco_name}_drc.rpt]} {
  set markers [regexp -all {violation type} [exec cat $report_dir/${eco_name}_drc.rpt]]
}
puts "ECO route: $markers markers"
if {$markers && ![info exists ::env(ECO_OUTPUT)]} {
  write_db $::env(OBJECTS_DIR)/6_eco_markers.odb
  error "the ECO route left $markers markers: see $report_dir/${eco_name}_drc.rpt"
}

# Keep the routed database if the round left markers
# A round that can't route clean would trade timing for shorts, so the
# routed database goes on unchanged and the report says so.
if {$markers} {
  write_db $::env(OBJECTS_DIR)/${eco_name}_markers.odb
  set file [open $report_dir/${eco_name}_discarded.txt w]
  puts $file "ECO round discarded: $markers route markers after $::env(ECO_END_ITER) passes; $eco_input goes on unchanged"
  close $file
  puts "ECO round discarded: $markers route markers; copying $eco_input to $eco_output"
  file copy -force $eco_input $eco_output
} else {
  file delete -force $report_dir/${eco_name}_discarded.txt
  write_db $eco_output
}
