#!/bin/sh
# Core-clock latency by branch \
exec env BRANCH_LATENCY_ARGS="$*" openroad -no_init -no_splash -exit "$0"

# Each branch starts at a root clock gate (its copies on the trunk count as
# branches of their own) or at the always-on buffer. For each, the report
# gives the sinks' count and their earliest, mean and latest arrival at the
# slow corner with the SDC's derates, and the latest sink with its leaf.
# Without -spef the parasitics come from placement, or with -grt from a
# database saved after global routing.
set usage "usage: flow/branch_latency.tcl DATABASE -sdc FILE \[-spef FILE | -grt\]"
set arguments $::env(BRANCH_LATENCY_ARGS)
set database ""
set spef ""
set sdc ""
set grt 0
while {[llength $arguments]} {
  set arguments [lassign $arguments argument]
  switch -- $argument {
    -spef { set arguments [lassign $arguments spef] }
    -sdc { set arguments [lassign $arguments sdc] }
    -grt { set grt 1 }
    default {
      if {$database ne "" || [string match -* $argument]} {
        puts $usage
        puts "FAIL: unknown argument $argument"
        exit 1
      }
      set database $argument
    }
  }
}
foreach path [list $database $sdc] {
  if {$path eq "" || ![file isfile $path]} {
    puts $usage
    puts "FAIL: missing input '$path'"
    exit 1
  }
}

proc late_arrival {pin_name} {
  set pin [get_pins $pin_name]
  if {$pin eq ""} { return "" }
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\(core_clk \^\) r (\S+):(\S+)} $line -> early late]} {
      if {[string is double -strict $late]} { return $late }
    }
  }
  return ""
}

proc run {} {
  global database spef sdc grt
  # The cells come from the platform's view, as in the own insertion-delay
  # check, the flow and sign-off.
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  define_corners slow
  read_liberty -corner slow $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    read_spef $spef
    set source "extracted ($spef)"
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]
    if {$grt} {
      estimate_parasitics -global_routing
      set source "global route"
    } else {
      estimate_parasitics -placement
      set source "placement estimate"
    }
  }
  set block [ord::get_db_block]

  # Walk the tree and give each sink the branch above it
  set branches {}
  set pending [list [list [[$block findBTerm core_clk] getNet] trunk]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net branch
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|s?lgcp)_} $master]} {
        set below $branch
        if {$branch eq "trunk" && ([regexp {^sg13g2_s?lgcp_} $master] || [$inst getName] eq "clkbuf_always_on")} {
          set below [$inst getName]
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [list [$out getNet] $below] }
        }
      } elseif {[regexp {^sg13g2_s?df} $master] || [[$inst getMaster] isBlock]} {
        dict lappend branches $branch $iterm
      }
    }
  }
  if {![dict size $branches]} { error "core_clk reaches no sink" }

  puts "Core-clock latency by branch at the slow corner with derates, parasitics from $source"
  puts [format "%-40s %6s %8s %8s %8s  %s" branch sinks earliest mean latest "latest sink (leaf driver)"]
  set overall {0 ""}
  dict for {branch iterms} $branches {
    set arrivals {}
    set latest {-1 ""}
    foreach iterm $iterms {
      set path [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set late [late_arrival $path]
      if {$late eq ""} { error "no core_clk arrival at $path" }
      lappend arrivals $late
      if {$late > [lindex $latest 0]} { set latest [list $late $path $iterm] }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set leaf [[[lindex $latest 2] getNet] getFirstOutput]
    puts [format "%-40s %6d %8.3f %8.3f %8.3f  %s (%s)" $branch [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] $mean [lindex $latest 0] [lindex $latest 1] [[$leaf getInst] getName]]
    if {[lindex $latest 0] > [lindex $overall 0]} { set overall [lrange $latest 0 1] }
  }
  puts [format "Latest sink overall: %.3f ns at %s" {*}$overall]
}

if {[catch run message]} {
  puts "FAIL: $message"
  exit 1
}
