# Clock tree

source [file join [file dirname [info script]] open_design.tcl]
open_design $build_dir/3_place.odb
uplevel #0 [list source $constraints]
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]

# Find the root clock gates
# Each fbc_clock_gate wrapper names its cell u_cell. The gates that synthesis
# adds for enabled registers are the same cell, on core_clk or below the roots.
set root_gates {}
foreach sink [clock_sinks $clock_net 0] {
  set inst [$sink getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match *u_cell [$inst getName]]} {
    lappend root_gates $inst
  }
}
if {![llength $root_gates]} {
  error "no sg13g2_slgcp_1 root gate hangs on the core_clk net"
}
puts "Root gates: [llength $root_gates]"

# Find the end of the trunk
# The trunk runs south from the core_clk pin down the east channel between
# the SRAM rows and the core edge, where no bank blocks it. It ends in that
# channel at the height of the band between the history banks, which holds
# the stream ports. The stream branch's gate enable starts at ports on both
# side edges, and with the trunk end 650 um north of them it missed setup
# by 0.74 ns at global route. Every branch leaves the channel towards its
# sinks without running round a bank's end first.
set always_on {}
foreach sink [clock_sinks $clock_net 0] {
  if {[lsearch $root_gates [$sink getInst]] < 0} { lappend always_on $sink }
}
set macro_east 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_east [expr {max($macro_east, [[$inst getBBox] xMax])}]
  if {[string match *u_hist_bank0* [$inst getName]]} { set bank_above [$inst getBBox] }
  if {[string match *u_hist_bank1* [$inst getName]]} { set bank_below [$inst getBBox] }
}
set centre_x [expr {($macro_east + [[$block getCoreArea] xMax]) / 2}]
set centre_y [expr {([$bank_below yMax] + [$bank_above yMin]) / 2}]
puts [format "Trunk end at %.1f %.1f um" [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]

# Gather the root gates at the trunk end
# The always-on sinks hang on a buffer of their own beside them, so that the
# trunk ends on five cells in one place, and the tree builder balances the
# always-on branch below that buffer.
set always_on_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_always_on]
set always_on_net [odb::dbNet_create $block clknet_always_on]
$always_on_net setSigType CLOCK
[$always_on_buffer findITerm A] connect $clock_net
[$always_on_buffer findITerm X] connect $always_on_net
foreach sink $always_on {
  $sink disconnect
  $sink connect $always_on_net
}
set trunk_end [concat $root_gates [list $always_on_buffer]]
set trunk_cells $trunk_end
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set width 0
foreach cell $trunk_end {
  set width [expr {$width + [[$cell getMaster] getWidth]}]
}
set x [expr {$centre_x - $width / 2}]
foreach cell $trunk_end {
  $cell setLocation $x [expr {$centre_y - $row_height / 2}]
  $cell setPlacementStatus PLACED
  set x [expr {$x + [[$cell getMaster] getWidth]}]
}

# Bring the root gates' enable logic to the trunk end
# The placer put each enable's logic beside the gate's first place, and the
# stream enable, which starts at ports on both side edges, then crossed the
# die twice. Each logic cell that only feeds its gate's enable moves to the
# mean of its input drivers and its loads, over a few rounds, with ports,
# registers and the gates held.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}
set moved_enable_cells 0
foreach gate $root_gates {
  set cone {}
  set pending [list [$gate findITerm GATE]]
  while {[llength $pending] && [llength $cone] < 24} {
    set pending [lassign $pending load]
    set net [$load getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [$inst getPlacementStatus] ne "PLACED" || [lsearch $cone $inst] >= 0} continue
    set own 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne [$load getInst] && [lsearch $cone [$iterm getInst]] < 0} { set own 0 }
    }
    if {[$net getBTerms] ne "" || !$own} continue
    lappend cone $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend pending $input }
    }
  }
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $cone {
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
          set driver [$net getFirstOutput]
          if {$driver ne "NULL"} {
            lappend points [pin_xy $driver]
          } else {
            foreach bterm [$net getBTerms] {
              lassign [$bterm getFirstPinLocation] found x y
              lappend points [list $x $y]
            }
          }
        } else {
          foreach load [$net getITerms] {
            if {[$load isInputSignal]} { lappend points [pin_xy $load] }
          }
        }
      }
      if {![llength $points]} continue
      set sum_x 0
      set sum_y 0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
    }
  }
  foreach inst $cone {
    lassign [$inst getLocation] x y
    puts [format "  enable cell %s moved to %.1f %.1f um" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  incr moved_enable_cells [llength $cone]
}
puts "Enable cells moved: $moved_enable_cells"
detailed_placement

# Drive each clock gate's branch by a buffer beside it
# The clock gate cell has one size, too weak for the wire to the tree
# builder's first buffer of its branch, which stands at the centre of the
# branch's sinks: with that wire a gate took up to 1.1 ns at the slow corner,
# with a 1.3 ns slew, and the tree builder padded the other branches with as
# much delay to balance it. A buf_16 one row above each root gate, and above
# each other gate whose sinks centre more than 40 um away, takes the wire
# over, and the gate drives only that buffer. Gates and buffers hold their
# places through the tree builder.
set gate_drivers {}
set far_gates {}
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gclk [$gate findITerm GCLK]
  set branch [$gclk getNet]
  if {$branch eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$branch getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  lassign [$gate getLocation] x y
  set distance [ord::dbu_to_microns [expr {abs([tcl::mathop::+ {*}$xs] / [llength $xs] - $x) + \
    abs([tcl::mathop::+ {*}$ys] / [llength $ys] - $y)}]]
  if {[lsearch $root_gates $gate] < 0} {
    if {$distance <= 40} continue
    lappend far_gates $gate
  }
  set index [llength $gate_drivers]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_gate_$index]
  set net [odb::dbNet_create $block clknet_gate_$index]
  $net setSigType CLOCK
  $gclk disconnect
  $gclk connect $net
  [$driver findITerm A] connect $net
  [$driver findITerm X] connect $branch
  $driver setLocation $x [expr {$y + $row_height}]
  $driver setPlacementStatus PLACED
  lappend gate_drivers $driver
}
puts "Clock gates with a driver buffer: [llength $gate_drivers], [llength $far_gates] of them below the roots"
detailed_placement
set trunk_end [concat $trunk_end $gate_drivers $far_gates]

# Hold the trunk end in place
# The tree builder moves each clock gate to the centre of its own branch,
# which would part the root gates again.
foreach cell $trunk_end {
  $cell setPlacementStatus FIRM
  lassign [$cell getLocation] x y
  puts [format "  %s at %.1f %.1f um" [$cell getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Find the registers around each SRAM clock pin
# A macro's capture flops load its DOUT pins and its launch flops drive its
# other inputs. The clock pin will lead their mean arrival.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {A B} {
    set clock_pin [$inst findITerm ${port}_CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match ${port}_* $name] || [string match ${port}_BIST* $name]} continue
      if {[$iterm getNet] eq "NULL" || $name eq "${port}_CLK" || $name eq "${port}_DLY"} continue
      if {[$iterm isOutputSignal]} { lappend outputs [sta_pin $iterm] } else { lappend inputs [sta_pin $iterm] }
    }
    set registers {}
    if {[llength $outputs]} {
      set registers [get_fanout -from $outputs -endpoints_only -only_cells -flat]
    }
    if {[llength $inputs]} {
      set registers [concat $registers [get_fanin -to $inputs -startpoints_only -only_cells -flat]]
    }
    set register_clocks {}
    foreach register $registers {
      set clock [[sta::sta_to_db_inst $register] findITerm CLK]
      if {$clock ne "NULL"} { lappend register_clocks $clock }
    }
    set register_clocks [lsort -unique $register_clocks]
    dict set sram_clocks $clock_pin [list [$clock_pin getNet] $register_clocks]
    puts "[iterm_name $clock_pin]: [llength $register_clocks] registers"
  }
}

# Take the SRAM clock pins off their nets
# Reconnected after the tree, higher up their gated branch, they lead their
# registers. The lead pays for the macros' long input hold and read path.
dict for {clock_pin entry} $sram_clocks {
  $clock_pin disconnect
}

# Build the tree
# The flags repeat the platform's limits, because the tree builder ignores
# Liberty's fanout of 8 on clock nets. An H-tree level without a buffer can
# still drive more than 8 buffers. Buffers at every branch point
# (-branching_point_buffers_distance) prevent it, at about 0.15 ns more
# insertion delay, so the few such nets are split after the tree instead.
# A buf_16 every 250 um carries the long runs from the trunk end to the far
# corners with fewer stages than a buf_8 every 100 um, for 0.15 ns less
# insertion delay. The root nets get no wide-spacing rule: the global router
# drops it net by net under congestion, each time after a full round of its
# extra iterations.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 250 \
  -apply_ndr none \
  -repair_clock_nets
set_propagated_clock [all_clocks]
foreach cell $trunk_end {
  $cell setPlacementStatus PLACED
}

# Drive the trunk from the pin
# The port's driver is weak, and alone it would charge the 600 um run to the
# trunk end in about 0.3 ns. A buf_16 at the pin takes that run over.
set port_net $clock_net
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_port]
set clock_net [odb::dbNet_create $block clknet_port]
$clock_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $clock_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm X] connect $clock_net
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
$port_buffer setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$port_buffer getMaster] getWidth])}] \
  [expr {[$core yMax] - 2 * $row_height}]
$port_buffer setPlacementStatus PLACED

# Take out the tree builder's top levels
# They stand at the trunk end beside the root gates, where the pin's buffer
# alone reaches every cell, and only add their delay (0.15 ns).
set top_buffers {}
foreach cell $trunk_cells {
  set input [$cell findITerm [expr {[$cell findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  set driver [[$input getNet] getFirstOutput]
  while {$driver ne "NULL" && [$driver getInst] ne $port_buffer} {
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]]} break
    lappend top_buffers [$inst getName]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
}
set top_buffers [lsort -unique $top_buffers]
puts "Top buffers taken out: $top_buffers"
if {[llength $top_buffers]} {
  remove_buffers {*}$top_buffers
}

# Split clock nets over the fanout limit
# Each group of up to 8 loads, taken in order across the die, gets a buffer
# at its centre.
set splitter [[ord::get_db] findMaster sg13g2_buf_8]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} continue
  puts "Splitting [$net getName]: [llength $loads] loads"
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    incr split
    set buffer [odb::dbInst_create $block $splitter clksplit_$split]
    set branch [odb::dbNet_create $block clksplit_net_$split]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $branch
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
}

# Bring a buffer to each distant group of clock pins
# The tree builder gathers the sparse gated groups into leaves several
# hundred microns across, and their far pins saw up to 330 ps of slew at the
# typical corner. A leaf net wider than 100 um is cut in halves along its
# longer side until each group spans at most 60 um, and each group gets a
# buf_8 at its centre. The tree builder's balancing loads (clkload*) stay on
# the leaf net.
proc pin_groups {loads limit} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || max($width, $height) <= $limit} {
    return [list $loads]
  }
  set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [pin_groups [lrange $loads 0 [expr {$half - 1}]] $limit] \
    [pin_groups [lrange $loads $half end] $limit]]
}
set leaf_limit [ord::microns_to_dbu 100]
set group_limit [ord::microns_to_dbu 60]
set leaf_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set leaf_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_(buf|inv|s?lgcp)_} [$master getName]]} { set leaf 0 }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
  }
  if {!$leaf || ![llength $loads]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set xs [concat $driver_x [lmap load $loads {lindex $load 0}]]
  set ys [concat $driver_y [lmap load $loads {lindex $load 1}]]
  if {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) <= $leaf_limit} continue
  foreach group [pin_groups $loads $group_limit] {
    incr leaf_buffers
    set buffer [odb::dbInst_create $block $leaf_buffer clkleaf_$leaf_buffers]
    set branch [odb::dbNet_create $block clkleaf_net_$leaf_buffers]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $branch
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
}
puts "Leaf buffers for distant clock pins: $leaf_buffers"
global_connect
detailed_placement
estimate_parasitics -placement

# Hang each SRAM clock pin on its branch
# Every buffered net of the pin's gated branch with room under the fanout
# limit, and a driver near the pin on the macro's pin side, is a candidate.
# A driver beyond the macro would reach the pin only around it. The few whose driver
# arrival best suits the lead are tried in place, one of each pin a round,
# and the closest measured lead is kept.
set lead 0.8
set corner slow
set wire_delay 0.0004
set reach 300
proc mean_arrival {pins corner} {
  set arrivals {}
  foreach pin $pins { lappend arrivals [clock_arrival $pin $corner] }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
set candidates {}
dict for {clock_pin entry} $sram_clocks {
  lassign $entry branch registers
  if {![llength $registers]} {
    $clock_pin connect $branch
    continue
  }
  set mean [mean_arrival $registers $corner]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set outline [[$clock_pin getInst] getBBox]
  set pins_below [expr {$pin_y - [$outline yMin] < [$outline yMax] - $pin_y}]
  set nets [list $branch]
  set ranked {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [load_count $net] < 8} {
      lassign [$driver getAvgXY] found x y
      if {$pins_below ? $y <= [$outline yMin] : $y >= [$outline yMax]} {
        set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set predicted [expr {[clock_arrival $driver $corner] + $wire_delay * $distance}]
        lappend ranked [list [expr {abs($mean - $predicted - $lead)}] $net $distance]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    }
  }
  set near {}
  foreach candidate $ranked {
    if {[lindex $candidate 2] <= $reach} { lappend near $candidate }
  }
  if {[llength $near]} { set ranked $near }
  set tried {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 3] {
    lappend tried [lindex $candidate 1]
  }
  if {![llength $tried]} {
    $clock_pin connect $branch
    continue
  }
  dict set candidates $clock_pin $tried
}
set measured {}
for {set round 0} {$round < 4} {incr round} {
  set trial {}
  dict for {clock_pin nets} $candidates {
    if {$round < [llength $nets]} {
      $clock_pin connect [lindex $nets $round]
      lappend trial $clock_pin
    }
  }
  if {![llength $trial]} break
  estimate_parasitics -placement
  foreach clock_pin $trial {
    set registers [lindex [dict get $sram_clocks $clock_pin] 1]
    set mean [mean_arrival $registers $corner]
    set arrival [clock_arrival $clock_pin $corner]
    dict lappend measured $clock_pin [list [expr {abs($mean - $arrival - $lead)}] [$clock_pin getNet] $mean $arrival]
    $clock_pin disconnect
  }
}
set report [open $report_dir/4_cts_sram_clock.rpt w]
puts $report [format "%-44s %9s %9s %9s %s" pin registers pin lead net]
set buffer_delay 0.12
set sram_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set sram_buffers 0
dict for {clock_pin trials} $measured {
  foreach trial [lsort -real -index 0 $trials] {
    lassign $trial error net mean arrival
    if {[load_count $net] < 8} break
  }

  # Bring a distant branch to the pin by a buffer
  # Where no branch net near the pin arrives early enough, a buffer beside
  # the pin is driven from the net that best suits the lead wherever it runs.
  if {$error > 0.1} {
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set outline [[$clock_pin getInst] getBBox]
    if {$pin_y - [$outline yMin] < [$outline yMax] - $pin_y} {
      set buffer_y [expr {[$outline yMin] - 2 * $row_height}]
    } else {
      set buffer_y [expr {[$outline yMax] + $row_height}]
    }
    set best {}
    set nets [list [lindex [dict get $sram_clocks $clock_pin] 0]]
    while {[llength $nets]} {
      set nets [lassign $nets candidate]
      set driver [$candidate getFirstOutput]
      if {$driver ne "NULL" && [load_count $candidate] < 8} {
        lassign [$driver getAvgXY] found x y
        set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $buffer_y)}]]
        set predicted [expr {[clock_arrival $driver $corner] + $wire_delay * $distance + $buffer_delay}]
        set miss [expr {abs($mean - $predicted - $lead)}]
        if {![llength $best] || $miss < [lindex $best 0]} { set best [list $miss $candidate] }
      }
      foreach iterm [$candidate getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
    if {[llength $best] && [lindex $best 0] < $error} {
      incr sram_buffers
      set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$sram_buffers]
      set net [odb::dbNet_create $block clknet_sram_$sram_buffers]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [lindex $best 1]
      [$buffer findITerm X] connect $net
      $buffer setLocation $pin_x $buffer_y
      $buffer setPlacementStatus PLACED
      estimate_parasitics -placement
    }
  }
  $clock_pin connect $net
}
estimate_parasitics -placement
dict for {clock_pin entry} $sram_clocks {
  set registers [lindex $entry 1]
  if {![llength $registers]} continue
  set mean [mean_arrival $registers $corner]
  set arrival [clock_arrival $clock_pin $corner]
  puts $report [format "%-44s %9.3f %9.3f %9.3f %s" [iterm_name $clock_pin] $mean $arrival \
    [expr {$mean - $arrival}] [[$clock_pin getNet] getName]]
}
detailed_placement
estimate_parasitics -placement
close $report
puts [exec cat $report_dir/4_cts_sram_clock.rpt]

# Buffer the root gates' long enable wires
# repair_timing leaves a weak gate driving several hundred microns into a
# clock gate's enable. Each such wire, and the wires into its driver, gets a
# buffer beside its driver, which repair_timing can then size.
set enable_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set enable_buffers 0
proc buffer_wire {load} {
  global block enable_buffer enable_buffers
  set net [$load getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { return NULL }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return NULL }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$load getAvgXY] found load_x load_y
  if {[ord::dbu_to_microns [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]] < 150} { return [$driver getInst] }
  incr enable_buffers
  set buffer [odb::dbInst_create $block $enable_buffer enable_buffer_$enable_buffers]
  set branch [odb::dbNet_create $block enable_net_$enable_buffers]
  $load disconnect
  $load connect $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  return [$driver getInst]
}
foreach gate $root_gates {
  set enable [$gate findITerm GATE]
  if {$enable eq "NULL"} continue
  set driver [buffer_wire $enable]
  if {$driver eq "NULL" || [[$driver getMaster] isSequential]} continue
  foreach input [$driver getITerms] {
    if {[$input isInputSignal]} { buffer_wire $input }
  }
}
puts "Enable wires buffered: $enable_buffers"
detailed_placement

# Repair timing with the tree built
constrain
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
set hold_margin 0.05
set instances_before {}
foreach inst [$block getInsts] { dict set instances_before [$inst getName] 1 }
repair_timing -setup -skip_buffer_removal -verbose
source [file join [file dirname [info script]] buffer_chains.tcl]
if {[remove_buffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -skip_buffer_removal -verbose
  remove_buffer_chains
}
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree
set report [open $report_dir/4_cts_clock.rpt w]
foreach corner {slow fast} {
  set latest 0
  set earliest 1e9
  foreach sink [clock_sinks $clock_net] {
    set arrival [clock_arrival $sink $corner]
    if {$arrival eq ""} continue
    if {$arrival > $latest} { set latest $arrival; set latest_sink [iterm_name $sink] }
    if {$arrival < $earliest} { set earliest $arrival }
  }
  puts $report [format "core_clk insertion delay %s: %.3f ns at %s, earliest sink %.3f ns" \
    $corner $latest $latest_sink $earliest]
}

dict for {clock_pin entry} $sram_clocks {
  set registers [lindex $entry 1]
  if {![llength $registers]} continue
  puts -nonewline $report [format "%-44s lead" [iterm_name $clock_pin]]
  foreach corner {slow fast} {
    set lead [expr {[mean_arrival $registers $corner] - [clock_arrival $clock_pin $corner]}]
    puts -nonewline $report [format " %s %.3f ns" $corner $lead]
  }
  puts $report ""
}

# Report skew at the port registers
# Arrivals count against the mean of the clock's registers, macros left out.
set port_pins {}
set port_outputs {}
foreach group {cnv_* rpt_* ahb_*} {
  foreach port [get_ports -quiet $group] {
    if {[get_property $port direction] eq "input"} { lappend port_pins $port } else { lappend port_outputs $port }
  }
}
set port_cells {}
if {[llength $port_pins]} {
  set port_cells [get_fanout -from $port_pins -endpoints_only -only_cells -flat]
}
if {[llength $port_outputs]} {
  set port_cells [concat $port_cells [get_fanin -to $port_outputs -startpoints_only -only_cells -flat]]
}
set port_registers {}
foreach cell $port_cells { dict set port_registers [sta::sta_to_db_inst $cell] 1 }
foreach clock {core_clk hclk} {
  if {![llength [get_clocks -quiet $clock]]} continue
  set registers {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
    lappend registers [$inst findITerm CLK]
  }
  foreach corner {slow fast} {
    set arrivals {}
    set port_arrivals {}
    foreach register $registers {
      set arrival [clock_arrival $register $corner]
      if {$arrival eq ""} continue
      lappend arrivals $arrival
      if {[dict exists $port_registers [$register getInst]]} { lappend port_arrivals $arrival }
    }
    if {![llength $port_arrivals]} continue
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread 0
    foreach arrival $port_arrivals {
      set spread [expr {max($spread, abs($arrival - $mean))}]
    }
    puts $report [format "%s %s: %d port registers of %d, mean %.3f ns, furthest %.3f ns from it" \
      $clock $corner [llength $port_arrivals] [llength $arrivals] $mean $spread]
  }
}

# Count hold buffers at the SRAM inputs
set hold_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && ![dict exists $instances_before [[$driver getInst] getName]]} {
      incr hold_buffers
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set driver [[$input getNet] getFirstOutput]
    }
  }
}
puts $report "Buffers added at SRAM inputs by timing repair: $hold_buffers"
close $report
puts [exec cat $report_dir/4_cts_clock.rpt]
report_clock_skew -digits 3 > $report_dir/4_cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_cts_electrical.rpt
report_checks -path_delay max -corner slow -digits 3 -format full_clock_expanded > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -corner fast -digits 3 -format full_clock_expanded > $report_dir/4_cts_hold.rpt
report_corners $report_dir/4_cts_timing.rpt

write_db $build_dir/4_cts.odb
