#!/bin/sh
# Core-clock insertion delay \
exec env INSERTION_DELAY_ARGS="$*" openroad -no_init -no_splash -exit "$0"

set limit_ns 2.7
set lead_target_ns 0.8
set usage "usage: checks/insertion_delay.tcl DATABASE \[-spef FILE\] \[-sdc FILE\] \[-limit NS\]"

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
if {[info exists ::env(INSERTION_DELAY_ARGS)]} {
  set arguments $::env(INSERTION_DELAY_ARGS)
}
set database ""
set spef ""
set sdc ""
while {[llength $arguments]} {
  set arguments [lassign $arguments argument]
  switch -- $argument {
    -spef { set arguments [lassign $arguments spef] }
    -sdc { set arguments [lassign $arguments sdc] }
    -limit { set arguments [lassign $arguments limit_ns] }
    default {
      if {$database ne "" || [string match -* $argument]} {
        puts $usage
        finish [list "unknown argument $argument"]
      }
      set database $argument
    }
  }
}
if {$database eq ""} {
  puts $usage
  finish [list "no database given"]
}
foreach path [list $database $spef $sdc] {
  if {$path ne "" && ![file isfile $path]} {
    finish [list "missing input $path"]
  }
}

# Read the clock arrival of a pin
proc clock_arrival {path clock} {
  set pin [get_pins $path]
  if {$pin eq ""} { return {} }
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+)" $line -> early late]} {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        return [list $early $late]
      }
    }
  }
  return {}
}

# Find the flops next to a macro pin
# An output's loads and an input's driver are followed through buffers.
proc neighbour_flops {iterm} {
  set flops {}
  set pending [list [list [$iterm getNet] [$iterm isOutputSignal]]]
  set steps 0
  while {[llength $pending] && [incr steps] < 200} {
    set pending [lassign $pending item]
    lassign $item net forward
    if {$forward} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?df} $master]} {
          lappend flops [$inst getName]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [list [$out getNet] 1] }
          }
        }
      }
    } else {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?df} $master]} {
          lappend flops [$inst getName]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [list [$input getNet] 0] }
          }
        }
      }
    }
  }
  return $flops
}

# Measure the design
proc measure {} {
  global database spef sdc limit_ns lead_target_ns
  # Read the slow corner
  # The cells come from the platform's view, which the flow, the hand-off model
  # and sign-off read. The kit's newer view adds pin capacitance ranges, which
  # put the latest sink 0.034 ns later than every other timing of the block.
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  puts "Reading the slow corner (1.08 V, 125 C)"
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
  puts "Reading $database"
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    finish [list "$database holds no block"]
  }

  # Constrain the clocks
  if {$sdc ne ""} {
    puts "Reading $sdc"
    set ::clock_tree_built 1
    read_sdc $sdc
  } else {
    puts "No SDC given: core_clk at 7.2727 ns and hclk at 20 ns"
    create_clock -name core_clk -period 7.2727 [get_ports core_clk]
    create_clock -name hclk -period 20.0 [get_ports hclk]
    set_clock_groups -asynchronous -group core_clk -group hclk
  }
  set_propagated_clock [all_clocks]
  set core_clock ""
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq "core_clk"} { set core_clock [get_name $clock] }
    }
  }
  if {$core_clock eq ""} {
    finish [list "no clock is defined on the core_clk port"]
  }

  # Read or estimate the parasitics
  if {$spef ne ""} {
    puts "Reading $spef"
    read_spef $spef
  } else {
    puts "No SPEF given: parasitics estimated from placement"
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }

  # Find the core-clock sinks
  # The walk passes clock buffers, inverters and clock gates, and keeps each
  # gate's clock input as a sink of its own.
  set clock_net [[$block findBTerm core_clk] getNet]
  if {$clock_net eq "NULL"} {
    finish [list "the core_clk port drives no net"]
  }
  set flop_pins {}
  set sram_pins {}
  set gate_pins {}
  set other_pins {}
  set buffers 0
  set diodes 0
  set pending [list $clock_net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      set path [$inst getName]/$pin_name
      if {[regexp {^sg13g2_s?lgcp_} $master] && $pin_name eq "CLK"} {
        lappend gate_pins $path
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
        incr buffers
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } elseif {[regexp {^sg13g2_s?df} $master] && $pin_name eq "CLK"} {
        lappend flop_pins $path
      } elseif {[[$inst getMaster] isBlock] && [regexp {^[AB]_CLK$} $pin_name]} {
        lappend sram_pins $path
      } elseif {[regexp {^sg13g2_antenna} $master]} {
        # Antenna repair puts diodes on long clock nets too; they load the
        # net but are no sink.
        incr diodes
      } else {
        lappend other_pins $path
      }
    }
  }
  puts [format "Sinks of core_clk: %d flops, %d SRAM clock pins, %d clock gates, %d others, behind %d buffers and inverters, with %d antenna diodes" \
    [llength $flop_pins] [llength $sram_pins] [llength $gate_pins] [llength $other_pins] $buffers $diodes]
  set failures {}
  if {![llength $flop_pins] || ![llength $sram_pins]} {
    lappend failures "the core_clk net reaches no flop or no SRAM clock pin"
  }
  foreach path [lrange $other_pins 0 9] {
    lappend failures "core_clk reaches $path, which is neither a flop, an SRAM clock pin nor a clock gate"
  }
  if {$buffers == 0} {
    lappend failures "core_clk reaches its sinks through no clock buffer: run this after clock tree synthesis"
  }

  # Measure each sink at the rising edge
  set sinks [dict create]
  foreach {kind pins} [list flop $flop_pins sram $sram_pins gate $gate_pins other $other_pins] {
    foreach path $pins {
      set arrival [clock_arrival $path $core_clock]
      if {![llength $arrival]} {
        lappend failures "no $core_clock arrival at $path"
        continue
      }
      dict set sinks $path [list $kind {*}$arrival]
    }
  }
  if {![dict size $sinks]} {
    finish [concat $failures [list "no sink has a clock arrival"]]
  }

  # Report the spread by kind
  set late_max -1e9
  set early_min 1e9
  set late_pin ""
  set early_pin ""
  foreach kind {flop sram gate other} {
    set count 0
    set kind_min 1e9
    set kind_max -1e9
    set total 0.0
    dict for {path value} $sinks {
      lassign $value sink_kind early late
      if {$sink_kind ne $kind} continue
      incr count
      set total [expr {$total + $late}]
      set kind_min [expr {min($kind_min, $early)}]
      set kind_max [expr {max($kind_max, $late)}]
      if {$late > $late_max} { set late_max $late; set late_pin $path }
      if {$early < $early_min} { set early_min $early; set early_pin $path }
    }
    if {$count} {
      set mean($kind) [expr {$total / $count}]
      puts [format "  %-6s %5d sinks: min %.3f ns, mean %.3f ns, max %.3f ns" $kind $count $kind_min $mean($kind) $kind_max]
    }
  }
  puts [format "Insertion delay at the slow corner: max %.3f ns at %s" $late_max $late_pin]
  puts [format "                                    min %.3f ns at %s" $early_min $early_pin]

  # Report the SRAM clock lead
  # The lead is taken over the mean of all core-clock flops, and over the mean of
  # the flops that its port's outputs load or that drive its inputs, through
  # buffers.
  if {[info exists mean(flop)]} {
    puts [format "SRAM clock lead (target about %.1f ns):" $lead_target_ns]
    foreach path $sram_pins {
      if {![dict exists $sinks $path]} continue
      lassign [dict get $sinks $path] kind early late
      regexp {^(.*)/([AB])_CLK$} $path -> inst_name port
      set inst [$block findInst $inst_name]
      set registers [dict create]
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match ${port}_* $name] || [string match ${port}_BIST* $name]} continue
        if {[$iterm getNet] eq "NULL" || $name in [list ${port}_CLK ${port}_DLY]} continue
        foreach register [neighbour_flops $iterm] {
          dict set registers $register 1
        }
      }
      set total 0.0
      set count 0
      foreach register [dict keys $registers] {
        if {![dict exists $sinks $register/CLK]} continue
        set total [expr {$total + [lindex [dict get $sinks $register/CLK] 2]}]
        incr count
      }
      set own ""
      if {$count} {
        set own [format ", %.3f ns over its %d flops" [expr {$total / $count - $late}] $count]
      }
      puts [format "  %s at %.3f ns: %.3f ns over the mean flop%s" $path $late [expr {$mean(flop) - $late}] $own]
    }
  }

  # Hold the maximum to the limit
  if {$late_max > $limit_ns} {
    lappend failures [format "insertion delay %.3f ns at %s is above %.2f ns" $late_max $late_pin $limit_ns]
  } else {
    puts [format "Insertion delay %.3f ns is within %.2f ns" $late_max $limit_ns]
  }
  finish $failures
}

# Fail on any error of the tools
if {[catch measure message]} {
  puts "Error: $message"
  finish [list "the measurement stopped: $message"]
}
