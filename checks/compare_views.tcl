# Port timing of the netlist at one corner

# Read the arguments
# checks/compare_views.py passes REPORT NETLIST SPEF SDC DRIVERS LIBERTY...
lassign $::env(COMPARE_VIEWS_ARGS) report_file netlist spef sdc drivers
set libraries [lrange $::env(COMPARE_VIEWS_ARGS) 5 end]

proc report_text {command} {
  sta::redirect_string_begin
  if {[catch {uplevel #0 $command} message]} {
    sta::redirect_string_end
    error "$command: $message"
  }
  return [sta::redirect_string_end]
}

proc pin_count {port} {
  set net [get_nets -quiet $port]
  if {$net eq ""} { return 0 }
  return [llength [get_pins -quiet -of_objects $net]]
}

proc measure {} {
  global report_file netlist spef sdc drivers libraries
  set digits 4

  # Read the design at the corner
  foreach library $libraries {
    puts "Reading $library"
    read_liberty $library
  }
  puts "Reading $netlist"
  read_verilog $netlist
  link_design fbc

  # Constrain as the view was written
  # flow/timing_model.tcl drops the port drivers, and write_timing_model sets
  # the derates aside, so both are left out here unless the drivers are asked for.
  if {$drivers ne "sdc"} {
    rename set_driving_cell set_driving_cell_unused
    proc set_driving_cell {args} {}
  }
  puts "Reading $sdc"
  read_sdc $sdc
  unset_timing_derate
  puts "Reading $spef"
  read_spef $spef
  set report [open $report_file w]

  # Clock port delays
  # A max_delay end that ignores clock latency prints no capture clock, so the
  # port's own delay is taken here once for each clock.
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources {}
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
    if {[llength $sources] != 1} {
      error "clock $name has the sources {$sources}, where one port is expected"
    }
    puts $report "=== clock $name $sources"
    puts $report [report_text [list report_checks -from $clock -to $clock -path_delay max \
      -format full_clock_expanded -digits $digits]]
    puts $report [report_text [list report_checks -from $clock -to $clock -path_delay min \
      -format full_clock_expanded -digits $digits]]
  }

  # Inputs to registers
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set inputs {}
  foreach port [all_inputs] { lappend inputs [get_full_name $port] }
  set count 0
  foreach port [lsort $inputs] {
    puts $report "=== pins $port [pin_count $port]"
    if {$port in $clock_ports} continue
    if {[incr count] % 25 == 0} { puts "  $count inputs measured" }
    foreach edge {rise fall} {
      foreach side {max min} {
        set text [report_text [list report_checks -${edge}_from [get_ports $port] -path_delay $side \
          -format full_clock_expanded -digits $digits]]
        puts $report "=== input $port $edge $side"
        puts $report $text
        # Clock latency at a path-delay end
        foreach {match endpoint} [regexp -all -inline -line {^Endpoint: (\S+)} $text] {
          set instance [get_cells -quiet $endpoint]
          if {$instance eq ""} continue
          foreach pin [get_pins -of_objects $instance] {
            if {[sta::is_clock $pin]} {
              puts $report "=== clock_pin $endpoint [get_full_name $pin]"
              puts $report [report_text [list report_arrival -digits $digits $pin]]
            }
          }
        }
      }
    }
  }
  puts "  $count inputs measured"

  # Registers to outputs
  set outputs {}
  foreach port [all_outputs] { lappend outputs [get_full_name $port] }
  foreach port [lsort $outputs] {
    puts $report "=== pins $port [pin_count $port]"
    set capacitance [sta::port_ext_pin_cap [get_ports $port] max]
    puts $report "=== load $port [format %.6f [expr {$capacitance * 1e12}]]"
    foreach edge {rise fall} {
      set text [report_text [list report_checks -${edge}_to [get_ports $port] -path_delay max \
        -format full_clock_expanded -fields {cap} -digits $digits]]
      puts $report "=== output $port $edge max"
      puts $report $text
    }
  }
  puts "  [llength $outputs] outputs measured"
  puts $report "=== end"
  close $report
  puts "Wrote $report_file"
}

if {[catch measure message]} {
  puts "Error: $message"
  exit 1
}
exit 0
