# Routing

source [file join [file dirname [info script]] open_design.tcl]
if {$::env(ROUTE_STEP) eq "global"} {
  open_design $build_dir/4_cts.odb
  constrain
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # Check the tracks against the cell grid
  # The platform's own tracks miss the site grid, which slows pin access.
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$grid eq "NULL"} { error "$layer has no tracks" }
    set x_pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
    set y_pitch [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 2]]
    if {$x_pitch != 0.48 || $y_pitch != 0.42} {
      error "$layer tracks are $x_pitch by $y_pitch um, not 0.48 by 0.42"
    }
  }

  # Set the routing layers and keep the channels' vertical tracks
  routing_layers

  # Route globally
  proc congested_places {file} {
    if {![file exists $file]} { return 0 }
    return [regexp -all {violation type} [exec cat $file]]
  }
  file delete {*}[glob -nocomplain $report_dir/5_1_congestion*.rpt]
  pin_access
  global_route -allow_congestion -verbose \
    -congestion_report_file $report_dir/5_1_congestion.rpt
  set overflow [congested_places $report_dir/5_1_congestion.rpt]
  puts "Global route: $overflow congested places"

  # Buffer the nets left over the banks
  source [file join [file dirname [info script]] detour_buffers.tcl]
  for {set round 1} {$overflow && $round <= $::env(DETOUR_ROUNDS)} {incr round} {
    global_route -start_incremental
    set added [buffer_detours]
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_$round.rpt
    set overflow [congested_places $report_dir/5_1_congestion_$round.rpt]
    puts "Global route after detour round $round: $overflow congested places"
    if {!$added} break
  }

  # Report timing at global route
  # The SDC is sourced again on the routed estimate, so that the port
  # budgets count from the mean register arrival that sign-off will see.
  estimate_parasitics -global_routing
  constrain
  estimate_parasitics -global_routing
  report_checks -path_delay max -corner slow -digits 3 -format full_clock_expanded \
    > $report_dir/5_1_setup.rpt
  report_checks -path_delay min -corner fast -digits 3 -format full_clock_expanded \
    > $report_dir/5_1_hold.rpt
  report_corners $report_dir/5_1_timing.rpt
  if {$overflow} {
    file mkdir $::env(OBJECTS_DIR)
    write_db $::env(OBJECTS_DIR)/5_1_grt_congested.odb
    if {!$::env(ROUTE_CONGESTED)} {
      error "global route left $overflow congested places: see $report_dir/5_1_congestion.rpt"
    }
    # Carry a congested route on
    # The incremental router does not finish on a congested design, so timing
    # repair waits for the routed database.
    puts "WARNING: global route left $overflow congested places, carried on to detailed routing"
  } else {

    # Repair timing with global-route parasitics
    # The design rules get a margin of 20% and setup 0.1 ns, because detailed
    # routing lengthens some nets past their global route and the repair
    # round on the routed database cannot buffer them. Buffer chains stay,
    # because remove_buffers inside the incremental global route crashed
    # OpenROAD (signal 11 in GlobalRouter::removeNet).
    #
    # A second round runs when the first leaves setup worse than -0.2 ns,
    # because the incremental route can detour a repaired net round a bank.
    for {set round 1} {$round <= 2} {incr round} {
      global_route -start_incremental
      repair_design -slew_margin 20 -cap_margin 20 -verbose
      repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -verbose
      repair_timing -hold -hold_margin 0.08 -verbose
      detailed_placement
      check_placement -verbose
      global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repaired.rpt
      if {[set overflow [congested_places $report_dir/5_1_congestion_repaired.rpt]]} {
        write_db $::env(OBJECTS_DIR)/5_1_grt_congested.odb
        error "global route after repair left $overflow congested places"
      }
      estimate_parasitics -global_routing
      set setup_slack [sta::worst_slack_cmd max]
      puts [format "Repair round %d at global route: setup %.3f ns" $round [expr {$setup_slack * 1e9}]]
      if {$setup_slack > -0.2e-9} break
    }
    report_checks -path_delay max -corner slow -digits 3 -format full_clock_expanded \
      > $report_dir/5_1_setup.rpt
    report_checks -path_delay min -corner fast -digits 3 -format full_clock_expanded \
      > $report_dir/5_1_hold.rpt
    report_corners $report_dir/5_1_timing.rpt
  }

  # Repair antennas
  # The margin keeps nets that grow in detailed routing under the ratio.
  if {!$overflow} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    check_placement -verbose
  }

  # Place fill cells before detailed routing
  # Plain fill only, because decap cells break Metal1 spacing.
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  write_db $build_dir/5_1_grt.odb
} else {
  open_design $build_dir/5_1_grt.odb
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} { incr guided }
  }
  if {!$guided} {
    error "5_1_grt.odb holds no global route"
  }

  # Route in detail
  # Metal1 serves only pin access.
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set route_options [list \
    -output_drc $report_dir/5_route_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITER) \
    -verbose 1]
  detailed_route {*}$route_options

  # Repair the remaining antennas
  set rounds 0
  while {$rounds < $::env(ANTENNA_ROUNDS) && [check_antennas]} {
    remove_fillers
    repair_antennas sg13g2_antennanp
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    detailed_route {*}$route_options
    incr rounds
  }
  check_antennas -report_file $report_dir/5_route_antennas.rpt
  set markers 0
  if {[file exists $report_dir/5_route_drc.rpt]} {
    set markers [regexp -all {violation type} [exec cat $report_dir/5_route_drc.rpt]]
  }
  puts "Detailed route: $markers markers"
  if {$markers} {
    file mkdir $::env(OBJECTS_DIR)
    write_db $::env(OBJECTS_DIR)/5_route_markers.odb
    if {!$::env(ROUTE_CONGESTED)} {
      error "detailed route left $markers markers: see $report_dir/5_route_drc.rpt"
    }
    puts "WARNING: detailed route left $markers markers, carried on to the final database"
  }
  write_db $build_dir/5_route.odb
}
