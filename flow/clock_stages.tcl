#!/bin/sh
# Core-clock latency by stage \
exec env CLOCK_STAGES_ARGS="$*" openroad -no_init -no_splash -exit "$0"

# Read the arguments
# Without -spef the parasitics come from placement, or with -grt from a
# database saved after global routing.
set usage "usage: flow/clock_stages.tcl DATABASE -sdc FILE \[-spef FILE | -grt\] \[-sink PIN\] \[-top N\]"
set arguments $::env(CLOCK_STAGES_ARGS)
set database ""
set spef ""
set sdc ""
set grt 0
set sink ""
set top 0
while {[llength $arguments]} {
  set arguments [lassign $arguments argument]
  switch -- $argument {
    -spef { set arguments [lassign $arguments spef] }
    -sdc { set arguments [lassign $arguments sdc] }
    -sink { set arguments [lassign $arguments sink] }
    -top { set arguments [lassign $arguments top] }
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

# Name the stage that a cell belongs to
proc stage_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$name eq "clkbuf_port"} { return "port buffer" }
  if {[string match clkbuf_trunk* $name]} { return "trunk" }
  if {[string match clkbuf_always_on $name]} { return "always-on root buffer" }
  if {[regexp {^sg13g2_s?lgcp_} $master]} {
    if {[string match *u_cell $name]} { return "root gate" }
    return "fine gate"
  }
  if {[string match clkbuf_gate_* $name]} { return "gate driver" }
  if {[string match clkbalance_root_* $name]} { return "balancing above the gate" }
  if {[string match clkleaf_* $name] || [string match clkfine_* $name]} { return "leaf buffer" }
  if {[string match clksplit_* $name]} { return "fanout split" }
  if {[string match clkbuf_sram_* $name]} { return "SRAM lead buffer" }
  if {[regexp {^sg13g2_(buf|inv)_} $master]} { return "distribution" }
  if {[[$inst getMaster] isBlock]} { return "SRAM" }
  return "sink"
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
  global database spef sdc grt sink top
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  define_corners slow
  read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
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

  # Find the latest sink
  set sinks {}
  set pending [list [[$block findBTerm core_clk] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master] || [regexp {^sg13g2_s?lgcp_} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } elseif {[regexp {^sg13g2_s?df} $master] || [[$inst getMaster] isBlock]} {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {![llength $sinks]} { error "core_clk reaches no sink" }
  set arrivals {}
  foreach path $sinks {
    set late [late_arrival $path]
    if {$late eq ""} { error "no core_clk arrival at $path" }
    lappend arrivals [list $path $late]
  }
  set arrivals [lsort -real -decreasing -index 1 $arrivals]
  if {$sink eq ""} { set sink [lindex $arrivals 0 0] }

  # Walk back from the sink to the pin
  set steps {}
  set inst_name [file dirname $sink]
  set iterm [[$block findInst $inst_name] findITerm [file tail $sink]]
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    set load_arrival [late_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$driver eq "NULL"} {
      lappend steps [list wire "core_clk pin to [[$iterm getInst] getName]" $load_arrival [$net getName]]
      break
    }
    set driver_inst [$driver getInst]
    set out_arrival [late_arrival [$driver_inst getName]/[[$driver getMTerm] getName]]
    set loads 0
    foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
    lappend steps [list wire [format "%s, %d loads" [$net getName] $loads] [expr {$load_arrival - $out_arrival}] [$net getName]]
    set input [$driver_inst findITerm [expr {[$driver_inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    set in_arrival [late_arrival [$driver_inst getName]/[[$input getMTerm] getName]]
    lappend steps [list [stage_of $driver_inst] [format "%s (%s)" [$driver_inst getName] [[$driver_inst getMaster] getName]] \
      [expr {$out_arrival - $in_arrival}] ""]
    set iterm $input
  }
  set steps [lreverse $steps]

  puts [format "Core-clock latency at the slow corner with derates, parasitics from %s" $source]
  puts [format "Sink %s" $sink]
  puts [format "%-22s %8s %8s  %s" stage delay arrival "cell or net"]
  set total 0.0
  set by_stage [dict create]
  set last_stage ""
  foreach step $steps {
    lassign $step kind text delay net
    set total [expr {$total + $delay}]
    set stage [expr {$kind eq "wire" ? ($last_stage eq "" ? "pin wire" : $last_stage) : $kind}]
    if {$kind ne "wire"} { set last_stage $kind }
    if {![dict exists $by_stage $stage]} { dict set by_stage $stage 0.0 }
    dict set by_stage $stage [expr {[dict get $by_stage $stage] + $delay}]
    puts [format "%-22s %8.3f %8.3f  %s" [expr {$kind eq "wire" ? "  wire" : $kind}] $delay $total $text]
  }
  puts ""
  puts "By stage (each cell with the wire that it drives):"
  dict for {stage delay} $by_stage {
    puts [format "  %-22s %8.3f ns" $stage $delay]
  }
  puts [format "  %-22s %8.3f ns" total $total]
  if {$top > 0} {
    puts ""
    puts "Latest $top sinks:"
    foreach entry [lrange $arrivals 0 [expr {$top - 1}]] {
      lassign $entry path late
      set leaf [[[[$block findInst [file dirname $path]] findITerm [file tail $path]] getNet] getFirstOutput]
      puts [format "  %8.3f %s (leaf %s)" $late $path [[$leaf getInst] getName]]
    }
  }
}

if {[catch run message]} {
  puts "FAIL: $message"
  exit 1
}
