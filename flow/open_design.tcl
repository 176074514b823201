# Stage database loading

set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set report_dir $::env(REPORTS_DIR)
set constraints $::env(FUNC_SDC)
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $report_dir

set_thread_count $::env(THREADS)

# Read a database at its corners
# The SRAM views come from the kit, because the platform's copy of the
# single-port view gives the read data's max_capacitance in farads where the
# unit is pF, which stops repair_design.
proc open_design {database {corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    set name [string toupper $corner]
    foreach lib $::env(${name}_LIBS) {
      read_liberty -corner $corner $lib
    }
    foreach lib $::env(MACRO_${name}_LIBS) {
      read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[file tail $lib]
    }
  }
  puts "Reading $database at the corners $corners"
  read_db $database
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform's layer capacitance reads up to 60% under extraction on
  # Metal5, so global route's repair missed long nets.
  source $::flow_dir/layer_rc.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Set the routing layers and their global-route capacity
# TopMetal1 carries the power grid and TopMetal2 belongs to the chip. Every
# north-south net passes beside a bank on the channels' Metal2 and Metal4
# tracks; with 0.65 on Metal2 and 0.15 above, about 180 nets stayed over the
# banks. The clock tree's sizing routes with the same settings as the
# route stage, so that it sees the same detours.
proc routing_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4 0.0
  set_global_routing_layer_adjustment Metal5 0.0
}

# Constrain with the tree built
proc constrain {} {
  set ::clock_tree_built 1
  uplevel #0 [list source $::constraints]
  set_propagated_clock [all_clocks]
}

# Follow a clock net down to its register and macro clock pins
proc clock_sinks {net {through_gates 1}} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master] || ($through_gates && [regexp {^sg13g2_s?lgcp_} $master])} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Clock arrival at one pin and corner, in ns
proc clock_arrival {iterm corner {side max}} {
  # Update arrivals first, because the path iterator reads them as they stand
  sta::worst_slack_cmd max
  set vertex [lindex [[sta_pin $iterm] vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set found {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner && [string match "*(clock prop)*" [$path tag]]} {
      lappend found [expr {[$path arrival] * 1e9}]
    }
  }
  if {[llength $found]} { set found [tcl::mathfunc::$side {*}$found] }
  $paths finish
  return $found
}

# Write worst and total negative slack by corner
proc report_corners {file} {
  set report [open $file w]
  foreach {corner side} {slow max fast max slow min fast min} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-4s %-3s worst slack %8.3f ns, total negative slack %9.3f ns" $corner $side \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
  close $report
  puts [exec cat $file]
}

proc sta_pin {iterm} {
  return [[sta::find_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
