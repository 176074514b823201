#!/bin/sh
# Endpoints under timing exceptions \
exec env EXCEPTION_ENDPOINTS_ARGS="$*" openroad -no_init -no_splash -exit "$0"

set usage "usage: flow/exception_endpoints.tcl DATABASE -sdc FILE \[-spef FILE\] \[-mode NAME\] \[-endpoints\]"
set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set constant_commands {set_case_analysis set_logic_zero set_logic_one set_logic_dc}
set other_commands {set_disable_timing unset_path_exceptions}

proc finish {failures} {
  puts ""
  if {[llength $failures]} {
    puts "[llength $failures] problem(s):"
    foreach message $failures { puts "  $message" }
    puts "FAIL"
    exit 1
  }
  puts "PASS"
  exit 0
}

# Read the arguments
set arguments {}
if {[info exists ::env(EXCEPTION_ENDPOINTS_ARGS)]} {
  set arguments $::env(EXCEPTION_ENDPOINTS_ARGS)
}
set database ""
set spef ""
set sdc ""
set mode ""
set list_endpoints 0
while {[llength $arguments]} {
  set arguments [lassign $arguments argument]
  switch -- $argument {
    -sdc { set arguments [lassign $arguments sdc] }
    -spef { set arguments [lassign $arguments spef] }
    -mode { set arguments [lassign $arguments mode] }
    -endpoints { set list_endpoints 1 }
    default {
      if {$database ne "" || [string match -* $argument]} {
        puts $usage
        finish [list "unknown argument $argument"]
      }
      set database $argument
    }
  }
}
if {$database eq "" || $sdc eq ""} {
  puts $usage
  finish [list "a database and an SDC are both needed"]
}
foreach path [list $database $spef $sdc] {
  if {$path ne "" && ![file isfile $path]} {
    finish [list "missing input $path"]
  }
}
if {$mode eq "" && ![regexp {_([A-Za-z0-9]+)\.sdc$} $sdc -> mode]} {
  set mode [file rootname [file tail $sdc]]
}

namespace eval ::exceptions {
  variable calls {}
  variable warnings {}
  variable replaying ""
  variable own_script [file normalize [info script]]
}

# Find the SDC line of a call
proc ::exceptions::site {} {
  variable replaying
  variable own_script
  if {$replaying ne ""} { return $replaying }
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source"} continue
    set file [file normalize [dict get $frame file]]
    if {$file eq $own_script} continue
    return "$file:[dict get $frame line]"
  }
  return ""
}

# Record exceptions
# Hold path exceptions back until they are counted. Sign-off counts each one
# with every delay limit in place and no false path yet.
proc ::exceptions::recorded {command real args} {
  lappend ::exceptions::calls [list $command [site] $real $args]
  if {$command ni $::path_commands} {
    $real {*}$args
  }
}

proc ::exceptions::warned {real number text} {
  set site [site]
  if {$site ne ""} { dict lappend ::exceptions::warnings $site [list $number $text] }
  $real $number $text
}

proc ::exceptions::wrap {command handler} {
  set origin [namespace origin $command]
  set import ::[namespace tail $origin]
  if {$import ne $origin && [info commands $import] ne ""} {
    rename $import {}
    interp alias {} $import {} $origin
  }
  set real [namespace qualifiers $origin]::real_[namespace tail $origin]
  rename $origin $real
  interp alias {} $origin {} {*}$handler $real
}

# Drop the reference pin of an input that gates or selects its own clock
# A search with -from never ends at such an input, so sign-off counts it from
# the clock's edge too. No time is read here.
proc ::exceptions::unlooped {real port edge clock clock_edge reference args} {
  variable ahead
  set waiting [expr {$reference eq "NULL" ? {} : [$reference vertices]}]
  for {set at 0} {$at < [llength $waiting]} {incr at} {
    set vertex [lindex $waiting $at]
    if {[incr ahead($vertex)] == 1} {
      set arcs [$vertex in_edge_iterator]
      while {[$arcs has_next]} { lappend waiting [[$arcs next] from] }
      $arcs finish
    }
  }
  foreach vertex [$port vertices] {
    if {[info exists ahead($vertex)]} { set reference NULL }
  }
  $real $port $edge $clock $clock_edge $reference {*}$args
}

# Give replayed exceptions their SDC line
# Take the line from the record. The timer's own versions parse every calling
# frame as a list, which a replay's frames are not.
proc ::exceptions::own_site {} {
  set original [info body ::sta::sdc_file_line]
  proc ::sta::sdc_file_line {} [format {
    if {[regexp {:(\d+)$} $::exceptions::replaying -> line]} { return $line }
    %s
  } $original]
  set original [info body ::sta::sdc_filename]
  proc ::sta::sdc_filename {} [format {
    if {[regexp {^(.*):\d+$} $::exceptions::replaying -> file]} { return $file }
    %s
  } $original]
}

proc ::exceptions::name {object} {
  if {$object in {NULL {}}} { return "" }
  sta::get_full_name $object
}

# Read an SDC line for the listing
proc ::exceptions::line_text {site} {
  if {![regexp {^(.*):(\d+)$} $site -> file number]} { return "" }
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set text [regsub -all {\s+} [string trim [lindex $lines [expr {$number - 1}]]] " "]
  if {[string length $text] > 96} { set text "[string range $text 0 92]..." }
  return $text
}

proc ::exceptions::place {site} {
  if {![regexp {^(.*):(\d+)$} $site -> file number]} { return $site }
  return "[file tail $file]:$number"
}

# Split an exception into search filters
# Keep only -from, -to and -through and their edge forms, as sign-off does.
# Clock groups give one filter for each ordered pair of groups.
proc ::exceptions::filters {command arguments} {
  set filter {}
  set groups {}
  set empty {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {$word in {-comment -name}} {
      incr at
    } elseif {$word eq "-group"} {
      set objects [lindex $arguments [incr at]]
      if {![llength $objects]} { lappend empty $word }
      lappend groups [sta::get_clocks_warn clocks $objects]
    } elseif {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      set objects [lindex $arguments [incr at]]
      if {![llength $objects]} { lappend empty $word }
      lappend filter $word $objects
    }
  }
  if {[llength $empty]} {
    error "[join $empty {, }] names nothing"
  }
  if {$command ne "set_clock_groups"} {
    return [list $filter]
  }
  if {[llength $groups] == 1} {
    lappend groups [lmap clock [all_clocks] { if {$clock in [lindex $groups 0]} continue; set clock }]
  }
  set filters {}
  foreach one $groups {
    foreach other $groups {
      if {$one ne $other} { lappend filters [list -from $one -to $other] }
    }
  }
  return $filters
}

# Count the endpoints of one exception
proc ::exceptions::covered {command arguments} {
  set pins {}
  set pairs {}
  foreach filter [filters $command $arguments] {
    set ends [sta::find_timing_paths -path_delay min_max -group_path_count 10000000 {*}$filter]
    foreach end $ends {
      set pin [$end pin]
      if {[dict exists $pins $pin]} continue
      set launch [name [sta::get_property $end startpoint_clock]]
      set capture [name [$end target_clk]]
      if {$launch eq ""} { set launch unclocked }
      if {$capture eq ""} { set capture unclocked }
      dict set pins $pin [list $launch $capture]
      dict incr pairs "$launch to $capture"
    }
  }
  return [list $pins $pairs]
}

# Count the pins held constant
proc ::exceptions::constant_pins {} {
  set all 0
  set data 0
  foreach pin [get_pins -hierarchical *] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} { incr all }
  }
  foreach pin [all_registers -data_pins] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} { incr data }
  }
  return [list $all $data]
}

proc measure {} {
  global database spef sdc mode list_endpoints path_commands constant_commands other_commands

  # Read the slow corner
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    lappend libraries $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
  foreach library $libraries {
    if {![file isfile $library]} { finish [list "missing Liberty $library"] }
  }
  puts "Reading the slow corner (1.08 V, 125 C)"
  suppress_message STA 1212
  # Silence the warning that the two clocks share no period. Each search
  # between them would print it.
  suppress_message STA 1010
  foreach library $libraries { read_liberty $library }
  puts "Reading $database"
  read_db $database
  if {[ord::get_db_block] eq "NULL"} {
    finish [list "$database holds no block"]
  }
  if {$spef ne ""} {
    puts "Reading $spef"
    read_spef $spef
  }

  # Record the SDC's exceptions
  puts "Reading $sdc as mode $mode"
  foreach command [concat $path_commands $constant_commands $other_commands] {
    if {[info commands ::$command] ne ""} {
      ::exceptions::wrap ::$command [list ::exceptions::recorded $command]
    }
  }
  ::exceptions::wrap ::sta::sta_warn ::exceptions::warned
  ::exceptions::wrap ::sta::set_input_delay_cmd ::exceptions::unlooped
  ::exceptions::own_site
  set ::clock_tree_built 1
  if {[catch { uplevel #0 [list source $sdc] } message]} {
    set line ?
    regexp {\(file "[^"]*" line (\d+)\)} $::errorInfo -> line
    finish [list "[file tail $sdc]:$line: $message"]
  }

  # Time as sign-off does
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  # Ask for a slack before any endpoint is listed, or the inferred clock
  # gating checks are left out of the search.
  sta::worst_slack_cmd max

  # Check each exception
  set failures {}
  set path_calls {}
  set constant_calls {}
  foreach call $::exceptions::calls {
    lassign $call command site real arguments
    set place [::exceptions::place $site]
    if {[dict exists $::exceptions::warnings $site]} {
      foreach warning [dict get $::exceptions::warnings $site] {
        lassign $warning number text
        lappend failures "$place: $command cannot be read: [string trimright $text .] (STA-$number)"
      }
      continue
    }
    if {$command eq "unset_path_exceptions"} {
      lappend failures "$place: unset_path_exceptions is not counted by this script"
    } elseif {$command in $path_commands} {
      if {[catch { ::exceptions::filters $command $arguments } message]} {
        lappend failures "$place: $command cannot be read: $message"
      } else {
        lappend path_calls $call
      }
    } else {
      lappend constant_calls $call
    }
  }
  if {[llength $failures]} { finish $failures }
  puts [format "Found %d exceptions, %d of them on paths" \
    [expr {[llength $path_calls] + [llength $constant_calls]}] [llength $path_calls]]

  # Apply the delay limits
  set limits 0
  foreach call $path_calls {
    lassign $call command site real arguments
    if {$command ni {set_max_delay set_min_delay}} continue
    set ::exceptions::replaying $site
    if {[catch { $real {*}$arguments } message]} {
      lappend failures "[::exceptions::place $site]: $command cannot be applied: $message"
    }
    incr limits
  }
  set ::exceptions::replaying ""
  puts "Applied $limits delay limits"
  if {[llength $failures]} { finish $failures }

  # Count each path exception
  puts "Counting the endpoints of [llength $path_calls] path exceptions"
  set total 0
  set rows {}
  set blankets {}
  foreach call $path_calls {
    lassign $call command site real arguments
    set place [::exceptions::place $site]
    if {[catch { ::exceptions::covered $command $arguments } result]} {
      lappend failures "$place: $command could not be counted: $result"
      continue
    }
    lassign $result pins pairs
    if {[::exceptions::filters $command $arguments] eq {{}}} { lappend blankets $place }
    set count [dict size $pins]
    incr total $count
    set clocks [join [lmap {pair number} $pairs { format "%s %d" $pair $number }] ", "]
    lappend rows [list $place $command $count $clocks [::exceptions::line_text $site] $pins]
    puts [format "  %-18s %6d  %s" $place $count [::exceptions::line_text $site]]
  }
  if {[llength $failures]} { finish $failures }

  # Apply the other path exceptions
  foreach call $path_calls {
    lassign $call command site real arguments
    if {$command in {set_max_delay set_min_delay}} continue
    set ::exceptions::replaying $site
    if {[catch { $real {*}$arguments } message]} {
      lappend failures "[::exceptions::place $site]: $command cannot be applied: $message"
    }
  }
  set ::exceptions::replaying ""
  dict for {site warnings} $::exceptions::warnings {
    foreach call $path_calls {
      if {[lindex $call 1] ne $site} continue
      foreach warning $warnings {
        lassign $warning number text
        lappend failures "[::exceptions::place $site]: [lindex $call 0] cannot be applied: [string trimright $text .] (STA-$number)"
      }
    }
  }
  if {[llength $failures]} { finish $failures }

  # Measure each constant
  # Lift each case analysis for a moment to see what it alone holds. Sign-off
  # counts no endpoints for constants or disabled arcs.
  set constant_rows {}
  if {[llength $constant_calls]} {
    puts "Lifting the constants one at a time"
    lassign [::exceptions::constant_pins] all_with data_with
    foreach call $constant_calls {
      lassign $call command site real arguments
      set place [::exceptions::place $site]
      if {$command ne "set_case_analysis" || [llength $arguments] != 2} {
        lappend constant_rows [list $place $command {}]
        continue
      }
      if {[catch {
        unset_case_analysis [lindex $arguments 1]
        lassign [::exceptions::constant_pins] all_without data_without
        $real {*}$arguments
      } message]} {
        lappend failures "$place: $command could not be lifted: $message"
        continue
      }
      set held [list [expr {$data_with - $data_without}] [expr {$all_with - $all_without}]]
      lappend constant_rows [list $place $command $held]
    }
    if {[lindex [::exceptions::constant_pins] 0] != $all_with} {
      lappend failures "the constants did not come back as they were after lifting"
    }
  }
  if {[llength $failures]} { finish $failures }

  # Report the table
  puts ""
  puts "Endpoints under each exception of mode $mode (slow corner)"
  puts [format "  %-18s %-18s %9s  %s" Line Command Endpoints "Launch to capture"]
  foreach row $rows {
    lassign $row place command count clocks
    puts [format "  %-18s %-18s %9d  %s" $place $command $count $clocks]
  }
  puts [format "  %-37s %9d" "Total, as sign-off counts" $total]
  foreach row $constant_rows {
    lassign $row place command held
    if {![llength $held]} {
      puts [format "  %-18s %-18s %9s  not measured" $place $command -]
    } else {
      puts [format "  %-18s %-18s %9s  holds %d register data pins and %d pins in all constant" \
        $place $command - {*}$held]
    }
  }
  foreach row $rows {
    lassign $row place command count
    if {$count == 0} { puts "Note: $place $command matches no path in mode $mode" }
    if {$place in $blankets} { puts "Note: $place $command names no -from, -to or -through and covers every path" }
  }
  if {$list_endpoints} {
    foreach row $rows {
      lassign $row place command count clocks text pins
      puts ""
      puts "Endpoints of $place $command"
      foreach pin [lsort [lmap pin [dict keys $pins] { ::exceptions::name $pin }]] { puts "  $pin" }
    }
  }
  finish {}
}

# Fail on any error of the tools
if {[catch measure message]} {
  puts "Error: $message"
  finish [list "the count stopped: $message"]
}
