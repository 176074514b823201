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
# The trunk runs down the east channel, where no bank blocks it, and ends at
# the stream ports' band. With the end 650 um farther north, the stream gate's
# enable from the side ports missed setup by 0.74 ns.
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

# Tap the trunk for northern branches
# The correlator's registers lie 700 um north of the trunk end, beside the
# trunk itself. Its root gate sits on the trunk at their mean height, so that
# its branch does not run down to the trunk end and back.
set tapped_gates {}
foreach gate $root_gates {
  set tapped 0
  foreach pattern $::env(CTS_TRUNK_TAPS) {
    if {[string match $pattern [$gate getName]]} { set tapped 1 }
  }
  if {!$tapped} continue
  set ys {}
  foreach sink [clock_sinks [[$gate findITerm GCLK] getNet]] {
    lassign [$sink getAvgXY] found x y
    lappend ys $y
  }
  set tap_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set tap_y [expr {$tap_y - $tap_y % $row_height + $row_height / 2}]
  $gate setLocation [expr {$centre_x - $width / 2}] [expr {$tap_y - $row_height / 2}]
  lappend tapped_gates $gate
  puts [format "Trunk tap for %s at %.1f um" [$gate getName] [ord::dbu_to_microns $tap_y]]
}

# Bring the root gates' enable logic to the trunk end
# A root gate's clock leads its registers by the whole subtree below it, so
# its enable paths have the least time of any, and those from the stream
# ports have only what the port budget leaves. Each cell that feeds only a
# gate's enable therefore stands beside the gate, and the legalization below
# finds its site. Placed at the mean of its drivers and loads instead, the
# stream enable ran from rpt_tx_valid 500 um west, 400 um north and 750 um
# back to the gate (tree t6 at CTS: 1.62 ns from the port to the gate).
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
  lassign [$gate getLocation] gate_x gate_y
  foreach inst $cone {
    $inst setLocation $gate_x [expr {$gate_y - $row_height}]
  }
  foreach inst $cone {
    lassign [$inst getLocation] x y
    puts [format "  enable cell %s moved to %.1f %.1f um" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  incr moved_enable_cells [llength $cone]
}
puts "Enable cells moved: $moved_enable_cells"
detailed_placement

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

# Clone the fine clock gates per cluster of their sinks
# A fine gate's own tree took 1.8 ns of the latest sink's 3.7 ns, so each copy
# drives up to CTS_GATE_GROUP registers within 40 um directly. The gate cell
# has one size, and copies of 7 or 8 registers broke the 150 ps clock slew
# limit. Copies of up to 4 gave 917 gate cells and 11.38 mW of routed clock
# power, copies of up to 6 gave 735 and 10.14 mW, with the latest sink
# 0.1 ns later (trees t6 and t7).
# CTS_FINE_GATES = tree keeps one gate and builds a tree below it.
set fine_gate_nets {}
set clone_count 0
proc sink_groups {loads limit size} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || (max($width, $height) <= $limit && [llength $loads] <= $size)} {
    return [list $loads]
  }
  set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [sink_groups [lrange $loads 0 [expr {$half - 1}]] $limit $size] \
    [sink_groups [lrange $loads $half end] $limit $size]]
}
if {$::env(CTS_FINE_GATES) eq "clone"} {
  set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
  set clone_limit [ord::microns_to_dbu 40]
  foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master || [lsearch $root_gates $gate] >= 0} continue
    set gclk [$gate findITerm GCLK]
    set branch [$gclk getNet]
    if {$branch eq "NULL"} continue
    set loads {}
    foreach iterm [$branch getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
    if {![llength $loads]} continue
    set groups [sink_groups $loads $clone_limit $::env(CTS_GATE_GROUP)]
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set copy $gate
        set net $branch
      } else {
        set copy [odb::dbInst_create $block $gate_master [$gate getName]_clone_$index]
        set net [odb::dbNet_create $block [$branch getName]_clone_$index]
        $net setSigType CLOCK
        foreach pin {CLK GATE SCE} {
          set source [[$gate findITerm $pin] getNet]
          if {$source ne "NULL"} { [$copy findITerm $pin] connect $source }
        }
        [$copy findITerm GCLK] connect $net
        incr clone_count
      }
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        if {$index > 0} {
          $iterm disconnect
          $iterm connect $net
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
      lappend fine_gate_nets $net
      incr index
    }
  }
  puts "Fine clock gates cloned: $clone_count copies, [llength $fine_gate_nets] gates in all"
  detailed_placement

  # Buffer the enables of the copies
  # repair_design takes the gated nets for data nets, and put buffers of its
  # own on the long branch nets. The clock nets are held while it runs.
  set held_nets {}
  set pending [list [[$block findBTerm core_clk] getNet] [[$block findBTerm hclk] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|slgcp)_} $master]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  # The test inputs are left free, because repair_design skips nets under
  # case analysis, and the copies' test enables hang on the scan_en tree.
  set test_inputs [get_ports {scan_en test_mode}]
  unset_case_analysis $test_inputs
  estimate_parasitics -placement
  repair_design -verbose
  set_case_analysis 0 $test_inputs
  foreach net $held_nets { $net setDoNotTouch 0 }
  puts "Clock nets held during enable buffering: [llength $held_nets]"
  detailed_placement
}


# Find the bands between the SRAM rows
# The macros span the core and no clock net routes over them, so a net that
# crosses a row runs round it through a side channel. Rows closer than
# 10 um count as one.
set walls {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend walls [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
}
set merged {}
foreach wall [lsort -integer -index 0 $walls] {
  lassign $wall low high
  if {[llength $merged] && $low - [lindex $merged end 1] < [ord::microns_to_dbu 10]} {
    lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
  } else {
    lappend merged [list $low $high]
  }
}
set walls $merged
proc band_of {y} {
  global walls
  set band 0
  foreach wall $walls {
    lassign $wall low high
    if {$y >= $high} {
      incr band
    } elseif {$y > $low} {
      # A load beside a row joins the band that its nearer end faces
      if {2 * $y > $low + $high} { incr band }
      break
    } else {
      break
    }
  }
  return $band
}

# Split each root gate's loads by band
# The tree builder puts a branch's top buffers at the centre of its sinks,
# which for the correlator fell inside the tap and accumulator rows, and its
# level nets then ran round them. The band with the gate keeps it, and every
# other band with at least CTS_BAND_MIN loads gets a copy of the gate on the
# trunk at the band's mean height. Smaller bands join the nearest kept band.
# CTS_BAND_MIN = 0 splits none.
set band_min $::env(CTS_BAND_MIN)
set split_copies {}
foreach gate $root_gates {
  if {$band_min <= 0} break
  set branch [[$gate findITerm GCLK] getNet]
  set bands [dict create]
  foreach iterm [$branch getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend bands [band_of $y] [list $y $iterm]
  }
  lassign [$gate getLocation] gate_x gate_y
  set home [band_of $gate_y]
  set kept {}
  dict for {band loads} $bands {
    if {[llength $loads] >= $band_min || $band == $home} { lappend kept $band }
  }
  if {[llength $kept] < 2} continue
  if {[lsearch $kept $home] < 0} {
    set home [lindex [lsort -integer -decreasing -index 1 [lmap band $kept {list $band [llength [dict get $bands $band]]}]] 0 0]
  }
  set members [dict create]
  dict for {band loads} $bands {
    set nearest [lindex $kept 0]
    foreach candidate $kept {
      set distance [expr {abs($candidate - $band)}]
      set best [expr {abs($nearest - $band)}]
      if {$distance < $best || ($distance == $best && \
          [llength [dict get $bands $candidate]] > [llength [dict get $bands $nearest]])} {
        set nearest $candidate
      }
    }
    dict lappend members $nearest {*}$loads
  }
  set index 0
  foreach band [lsort -integer $kept] {
    set loads [dict get $members $band]
    if {$band == $home} {
      puts [format "Root gate %s keeps band %d: %d loads" [$gate getName] $band [llength $loads]]
      continue
    }
    incr index
    set suffix [expr {$index == 1 ? "_tap" : "_tap$index"}]
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]$suffix]
    set net [odb::dbNet_create $block [$branch getName]$suffix]
    $net setSigType CLOCK
    foreach pin {CLK GATE SCE} {
      set source [[$gate findITerm $pin] getNet]
      if {$source ne "NULL"} { [$copy findITerm $pin] connect $source }
    }
    [$copy findITerm GCLK] connect $net
    foreach load $loads {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $net
    }
    set band_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
    set tap_y [expr {$band_y - $band_y % $row_height + $row_height / 2}]
    $copy setLocation [expr {$centre_x - $width / 2}] [expr {$tap_y - $row_height / 2}]
    $copy setPlacementStatus PLACED
    lappend split_copies $copy
    puts [format "Root gate %s: band %d with %d loads goes to %s, trunk tap at %.1f um" \
      [$gate getName] $band [llength $loads] [$copy getName] [ord::dbu_to_microns $tap_y]]
  }
}
set root_gates [concat $root_gates $split_copies]
set tapped_gates [concat $tapped_gates $split_copies]
set trunk_end [concat $trunk_end $split_copies]
set trunk_cells [concat $trunk_cells $split_copies]
detailed_placement

# Drive each gate's branch from a buffer
# The gate cell comes in one size and took up to 1.1 ns on a branch wire, so a
# buf_16 one row above each root gate, and above each gate whose sinks centre
# more than 40 um away, drives the branch.
set gate_drivers {}
set root_drivers {}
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
    if {$distance <= 40 || $::env(CTS_FINE_GATES) eq "clone"} continue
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
  if {[lsearch $root_gates $gate] >= 0} { lappend root_drivers $driver }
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

# Build the tree
# The flags repeat the platform's limits, because the tree builder ignores
# Liberty's fanout of 8 on clock nets. An H-tree level can still drive more
# than 8 buffers, and such nets are split after the tree, because branch point
# buffers cost about 0.15 ns. The root nets get no wide-spacing rule, because
# the global router drops it net by net under congestion after a full round
# of extra iterations.
#
# With cloned fine gates, the tree builder gets only the branch of each root
# gate, the always-on branch and the hclk port net. It balances none of them
# against another, so the subtrees are balanced below.
set cts_flags {-buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 250 -apply_ndr none -repair_clock_nets -dont_use_dummy_load \
  -macro_clustering_size 8 -macro_clustering_max_diameter 150}
set top_branches {}
foreach driver [concat $root_drivers [list $always_on_buffer]] {
  lappend top_branches [[$driver findITerm X] getNet]
}

# Build the core branches level by level
# With CTS_DISTRIBUTION = own, each branch is built bottom up instead of by
# the tree builder. Groups of up to 8 items get a buffer at their centre,
# level by level, until the gate driver drives 8 or fewer.
proc group_items {items limit size} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || (max($width, $height) <= $limit && [llength $items] <= $size)} {
    return [list $items]
  }
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $items] / 2}]
  return [concat [group_items [lrange $items 0 [expr {$half - 1}]] $limit $size] \
    [group_items [lrange $items $half end] $limit $size]]
}
set distribution_buffers 0
proc drive_group {group master level} {
  global block distribution_buffers
  incr distribution_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkdist_${level}_$distribution_buffers]
  set net [odb::dbNet_create $block clkdist_net_${level}_$distribution_buffers]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach item $group {
    lassign $item x y iterm
    $iterm disconnect
    $iterm connect $net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $x $y [$buffer findITerm A]]
}
if {$::env(CTS_DISTRIBUTION) eq "own"} {
  set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
  set spans {60 200 100000}
  foreach net $top_branches {
    set registers {}
    set level_items {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {[[$iterm getInst] getMaster] eq $gate_master} {
        lappend level_items [list $x $y $iterm]
      } else {
        lappend registers [list $x $y $iterm]
      }
    }
    if {[llength $registers]} {
      foreach group [group_items $registers [ord::microns_to_dbu 60] 8] {
        lappend level_items [drive_group $group sg13g2_buf_8 0]
      }
    }
    set level 1
    while {[llength $level_items] > 8 || $level == 1} {
      set span [ord::microns_to_dbu [lindex $spans [expr {min($level, [llength $spans] - 1)}]]]
      set next_items {}
      foreach group [group_items $level_items $span 8] {
        lappend next_items [drive_group $group sg13g2_buf_16 $level]
      }
      set level_items $next_items
      incr level
    }
    foreach item $level_items {
      [lindex $item 2] disconnect
      [lindex $item 2] connect $net
    }

    # Repeat the long top wires
    # A 900 um top wire took 0.49 ns at global route, so each top item
    # farther than CTS_REPEAT_SPAN gets buf_16 repeaters along the way.
    set span [ord::microns_to_dbu $::env(CTS_REPEAT_SPAN)]
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    foreach item $level_items {
      lassign $item x y load
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set count [expr {$distance / $span}]
      for {set index $count} {$index >= 1} {incr index -1} {
        set fraction [expr {double($index) / ($count + 1)}]
        set repeater [lindex [drive_group [list [list $x $y $load]] sg13g2_buf_16 repeat] 2]
        [$repeater getInst] setLocation [expr {round($driver_x + $fraction * ($x - $driver_x))}] \
          [expr {round($driver_y + $fraction * ($y - $driver_y))}]
        $repeater connect $net
        set load $repeater
      }
    }
    puts [format "Branch %s: %d registers, %d levels below the driver" [$net getName] [llength $registers] $level]
  }
  puts "Distribution buffers: $distribution_buffers"
  detailed_placement
  set hclk_net [[$block findBTerm hclk] getNet]
  clock_tree_synthesis {*}$cts_flags -clk_nets [list [$hclk_net getName]]
} elseif {$::env(CTS_FINE_GATES) eq "clone"} {
  set built_nets [lmap net $top_branches {$net getName}]
  set hclk_net [[$block findBTerm hclk] getNet]
  lappend built_nets [$hclk_net getName]
  puts "Nets for the tree builder: $built_nets"
  clock_tree_synthesis {*}$cts_flags -clk_nets $built_nets
} else {
  clock_tree_synthesis {*}$cts_flags
}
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

# Repeat the trunk at its taps
# The port buffer drives the tapped gates down to the first tap and a buf_16
# beside it, and that buffer drives the rest of the trunk.
if {[llength $tapped_gates]} {
  lassign [[lindex $tapped_gates 0] getLocation] tap_x tap_y
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_trunk_1]
  set trunk_net [odb::dbNet_create $block clknet_trunk_1]
  $trunk_net setSigType CLOCK
  [$repeater findITerm A] connect $clock_net
  [$repeater findITerm X] connect $trunk_net
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $repeater} continue
    if {[lsearch $tapped_gates [$iterm getInst]] >= 0 && [lindex [[$iterm getInst] getLocation] 1] >= $tap_y} continue
    $iterm disconnect
    $iterm connect $trunk_net
  }
  $repeater setLocation [expr {$tap_x + [[[lindex $tapped_gates 0] getMaster] getWidth]}] $tap_y
  $repeater setPlacementStatus PLACED

  # Share the trunk below the first tap among repeaters side by side
  # With a copy of a root gate in every band, the trunk below the first tap
  # has more loads than the fanout limit. Repeaters beside the first, each on
  # the port buffer, take runs of taps in order of height, so every tap
  # keeps the same two stages from the pin.
  set taps {}
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm isInputSignal]} { lappend taps [list [lindex [[$iterm getInst] getLocation] 1] $iterm] }
  }
  set runs [expr {([llength $taps] + 7) / 8}]
  set size [expr {([llength $taps] + $runs - 1) / $runs}]
  set taps [lsort -integer -decreasing -index 0 $taps]
  for {set run 1} {$run < $runs} {incr run} {
    set extra [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_trunk_[expr {$run + 1}]]
    set extra_net [odb::dbNet_create $block clknet_trunk_[expr {$run + 1}]]
    $extra_net setSigType CLOCK
    [$extra findITerm A] connect $clock_net
    [$extra findITerm X] connect $extra_net
    foreach tap [lrange $taps [expr {$run * $size}] [expr {($run + 1) * $size - 1}]] {
      set iterm [lindex $tap 1]
      $iterm disconnect
      $iterm connect $extra_net
    }
    $extra setLocation [expr {$tap_x + [[[lindex $tapped_gates 0] getMaster] getWidth]}] [expr {$tap_y - $run * $row_height}]
    $extra setPlacementStatus PLACED
  }
  puts "Trunk repeaters below the first tap: $runs"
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
# The tree builder's leaves and level nets reach pins several hundred microns
# away, which saw up to 330 ps of slew at the typical corner. Leaf groups get
# a buf_8 at their centre, and far registers on a level net get a buf_16
# beside its driver, so that the long wire leaves the level net. The balancing
# loads (clkload*) stay on the leaf net.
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
  if {![llength $loads]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  if {!$leaf} {
    set far {}
    foreach load $loads {
      lassign $load x y iterm
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf|inv|s?lgcp)_} [$master getName]] || [$master isBlock]} continue
      if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_limit} { lappend far $load }
    }
    if {![llength $far]} continue
    puts "Registers far from their level buffer on [$net getName]: [llength $far]"
    set loads $far
    set master [[ord::get_db] findMaster sg13g2_buf_16]
  } else {
    set master $leaf_buffer
    set xs [concat $driver_x [lmap load $loads {lindex $load 0}]]
    set ys [concat $driver_y [lmap load $loads {lindex $load 1}]]
    if {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) <= $leaf_limit} continue
  }
  foreach group [pin_groups $loads $group_limit] {
    incr leaf_buffers
    set buffer [odb::dbInst_create $block $master clkleaf_$leaf_buffers]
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
    if {$leaf} {
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    } else {
      $buffer setLocation $driver_x $driver_y
    }
    $buffer setPlacementStatus PLACED
  }
}
puts "Leaf buffers for distant clock pins: $leaf_buffers"
global_connect
detailed_placement
estimate_parasitics -placement

# Size the clock buffers to their loads
# The tree builder and the steps above place buf_16 and buf_8 throughout,
# and their internal power and input pins made up most of the clock group.
# From the deepest level up, each buffer takes the smallest size whose loads
# see at most size_slew at the slow corner and whose latest sink stays
# size_margin inside its clock's latest arrival, so only the latest branches
# keep strong buffers. The balancing below then needs fewer stages. With no
# margin the latest sink still came 0.10 ns later after sizing, because each
# level's slew reaches beyond the level below it.
#
# On core_clk a buffer may also slow its sinks up to CTS_SIZE_CEILING. With
# the branches split by band the latest sink came 1.91 ns before sizing and
# the rest within 0.2 ns of it, so the margin alone kept 108 buf_16 and
# 154 buf_8 and the clock group read 10.54 mW after the tree (tree t12).
# About 0.3 ns comes on top of the ceiling from the SRAM lead buffers, the
# balancing and the first global route.
#
# The loads are those of a global route with the route stage's settings.
# Sized on placement parasitics, a leaf whose net crossed a bank got buf_2
# for 24 fF of wire, the global route took that net 600 um round the bank
# (156 fF), and the latest sink came 0.56 ns later at global route than
# after the tree. Over the whole tree the global route read 65% more clock
# wire than the placement estimate.
set size_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set size_slew 0.16
set size_margin 0.10
proc pin_arrival {iterm} {
  set arrival [get_property [sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $arrival]} { error "no clock arrival at [iterm_name $iterm]" }
  return $arrival
}
proc tree_cells {net} {
  set cells {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net level
    incr level
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|s?lgcp)_} [[$inst getMaster] getName]]} continue
      lappend cells [list $inst $level $iterm]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [list [$output getNet] $level] }
      }
    }
  }
  return $cells
}
proc clock_output {inst} {
  return [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]]
}
proc latest_below {inst {fresh 1}} {
  global below
  set latest 0
  set slew 0
  foreach load [[[clock_output $inst] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set arrival [pin_arrival $load]
    set depth 0
    if {[dict exists $below [[$load getInst] getName]]} {
      # Take the level below afresh, since its delay follows this slew
      if {$fresh} {
        set depth [expr {[lindex [latest_below [$load getInst] 0] 0] - $arrival}]
      } else {
        set depth [dict get $below [[$load getInst] getName]]
      }
    }
    set latest [expr {max($latest, $arrival + $depth)}]
    set slew [expr {max($slew, [get_property [sta_pin $load] slew_max])}]
  }
  return [list $latest $slew]
}
routing_layers
global_route -allow_congestion
estimate_parasitics -global_routing
set below [dict create]
set resized [dict create]
foreach port {core_clk hclk} {
  set root_net [[$block findBTerm $port] getNet]
  set latest 0
  foreach sink [clock_sinks $root_net] { set latest [expr {max($latest, [pin_arrival $sink])}] }
  puts [format "%s latest sink before sizing: %.3f ns" $port $latest]
  set ceiling [expr {$latest - $size_margin}]
  if {$port eq "core_clk"} { set ceiling [expr {max($ceiling, $::env(CTS_SIZE_CEILING))}] }
  set tree_levels [dict create]
  set clock_inputs [dict create]
  set original_size [dict create]
  foreach entry [tree_cells $root_net] {
    lassign $entry inst level input
    dict lappend tree_levels $level $inst
    dict set clock_inputs [$inst getName] $input
  }

  # Size one level at a time
  # Each pass estimates the parasitics afresh from the routes, because the
  # timer's incremental update after replace_cell read far too little wire.
  foreach level [lsort -integer -decreasing [dict keys $tree_levels]] {
    set pending {}
    foreach inst [dict get $tree_levels $level] {
      set original [lsearch $size_masters [[$inst getMaster] getName]]
      if {$original < 0} continue
      dict set original_size [$inst getName] $original
      replace_cell [$inst getName] [lindex $size_masters 0]
      lappend pending $inst
    }
    while {[llength $pending]} {
      estimate_parasitics -global_routing
      set failed {}
      foreach inst $pending {
        lassign [latest_below $inst] arrival slew
        set size [lsearch $size_masters [[$inst getMaster] getName]]
        if {($slew > $size_slew || $arrival > $ceiling) && $size < [dict get $original_size [$inst getName]]} {
          replace_cell [$inst getName] [lindex $size_masters [expr {$size + 1}]]
          lappend failed $inst
        }
      }
      set pending $failed
    }
    foreach inst [dict get $tree_levels $level] {
      set master [[$inst getMaster] getName]
      if {[dict exists $original_size [$inst getName]]} {
        dict incr resized "[lindex $size_masters [dict get $original_size [$inst getName]]] to $master"
      }
      lassign [latest_below $inst] arrival slew
      dict set below [$inst getName] [expr {$arrival - [pin_arrival [dict get $clock_inputs [$inst getName]]]}]
    }
  }
  estimate_parasitics -global_routing
  set after 0
  foreach sink [clock_sinks $root_net] { set after [expr {max($after, [pin_arrival $sink])}] }
  puts [format "%s latest sink after sizing: %.3f ns" $port $after]
}
dict for {change count} $resized { puts "Clock buffers $change: $count" }
detailed_placement
estimate_parasitics -placement

# Balance the subtrees
# The tree builder does not count the gate copies' own delay, and their
# registers came 0.35 to 0.5 ns late. Each early subtree gets measured buf_8
# stages at its root until it is within CTS_BALANCE_TOLERANCE of the latest.
#
# Each subtree's mean is read on the parasitics of a global route with the
# route stage's settings, and each stage's delay on placement parasitics,
# since a stage and its net stand one row from the subtree's root. Measured
# on placement parasitics alone, the always-on branch of tree t8 read its
# branch wire and first buffer 0.17 ns slower than its global route did, and
# took two root stages it did not need; the port registers on it came
# 0.58 ns before the mean register arrival at sign-off, over the port skew
# limit of 0.5 ns, while the correlator branch, which the placement
# parasitics read early, took two stages and held the latest sink.
proc subtree_mean {net corner} {
  global grt_offset
  set total 0.0
  set count 0
  foreach sink [clock_sinks $net] {
    set inst [$sink getInst]
    if {[[$inst getMaster] isBlock]} continue
    set arrival [clock_arrival $sink $corner]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} { return "" }
  set offset 0.0
  if {[dict exists $grt_offset [$net getName]]} { set offset [dict get $grt_offset [$net getName]] }
  return [expr {$total / $count + $offset}]
}
set grt_offset [dict create]
proc measure_grt_offsets {top_branches} {
  global grt_offset
  set grt_offset [dict create]
  set nets {}
  foreach net $top_branches {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set routed {}
  foreach net $nets { dict set routed [$net getName] [subtree_mean $net slow] }
  estimate_parasitics -placement
  foreach net $nets {
    set placed [subtree_mean $net slow]
    set grt [dict get $routed [$net getName]]
    if {$placed eq "" || $grt eq ""} continue
    dict set grt_offset [$net getName] [expr {$grt - $placed}]
    puts [format "Subtree on %s: mean %.3f ns on placement, %.3f ns on global route" [$net getName] $placed $grt]
  }
}
set balance_stages 0
proc balance_subtrees {top_branches} {
  global block row_height balance_stages
  measure_grt_offsets $top_branches
  set subtrees {}
  foreach net $top_branches {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
      set mean [subtree_mean [[$inst findITerm X] getNet] slow]
      if {$mean eq ""} continue
      lappend subtrees [list $iterm $net $mean]
    }
  }
  set target [tcl::mathfunc::max {*}[lmap subtree $subtrees {lindex $subtree 2}]]
  set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
  set tolerance $::env(CTS_BALANCE_TOLERANCE)

  # Delay the stream gate's clock instead of its registers'
  # The gates in CTS_ROOT_DELAY and the always-on buffer take the delay that
  # all their subtrees need in front of the clock input, because the stream
  # gate's enable from the ports missed setup by 0.19 ns with it below. Other
  # gates keep their delay below them, where it is gated.
  set branches {}
  foreach net $top_branches {
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    set source [[$input getNet] getFirstOutput]
    if {$source ne "NULL" && [[$source getInst] findITerm CLK] ne "NULL"} {
      set input [[$source getInst] findITerm CLK]
    }
    set delayed [string match clkbuf_always_on [[$input getInst] getName]]
    foreach pattern $::env(CTS_ROOT_DELAY) {
      if {[string match $pattern [[$input getInst] getName]]} { set delayed 1 }
    }
    if {!$delayed} continue
    foreach subtree $subtrees {
      if {[lindex $subtree 1] eq $net} {
        dict lappend branches $input [[[lindex $subtree 0] getInst] findITerm X]
      }
    }
  }
  dict for {input roots} $branches {
    set branch_mean {}
    foreach root $roots { lappend branch_mean [subtree_mean [$root getNet] slow] }
    set latest [tcl::mathfunc::max {*}$branch_mean]
    puts [format "Root input %s: latest subtree mean %.3f ns (latest %.3f ns)" \
      [iterm_name $input] $latest $target]
    set stages 0
    while {$target - $latest > $tolerance && $stages < 12} {
      incr balance_stages
      incr stages
      set trunk_net [$input getNet]
      set stage [odb::dbInst_create $block $delay_master clkbalance_root_$balance_stages]
      set stage_net [odb::dbNet_create $block clkbalance_root_net_$balance_stages]
      $stage_net setSigType CLOCK
      $input disconnect
      $input connect $stage_net
      [$stage findITerm A] connect $trunk_net
      [$stage findITerm X] connect $stage_net
      lassign [[$input getInst] getLocation] x y
      $stage setLocation $x [expr {$y - $row_height}]
      $stage setPlacementStatus PLACED
      estimate_parasitics -placement
      set before $latest
      set branch_mean {}
      foreach root $roots { lappend branch_mean [subtree_mean [$root getNet] slow] }
      set latest [tcl::mathfunc::max {*}$branch_mean]
      puts [format "  root stage %d: %.3f ns" $stages $latest]
      if {$latest > $target + $tolerance} {
        # Take out a stage that overshoots
        [$stage findITerm A] disconnect
        [$stage findITerm X] disconnect
        $input disconnect
        $input connect $trunk_net
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $stage_net
        incr balance_stages -1
        estimate_parasitics -placement
        set latest $before
        puts "  stage taken out again"
        break
      }
      set input [$stage findITerm A]
    }
  }
  set measured {}
  foreach subtree $subtrees {
    lassign $subtree load net mean
    lappend measured [list $load $net [subtree_mean [[[$load getInst] findITerm X] getNet] slow]]
  }
  set subtrees $measured
  foreach subtree $subtrees {
    lassign $subtree load net mean
    set root [$load getInst]
    puts [format "Subtree %s on %s: mean register arrival %.3f ns (latest %.3f ns)" \
      [$root getName] [$net getName] $mean $target]
    set output [[$root findITerm X] getNet]
    set stages 0
    while {$target - $mean > $tolerance && $stages < 10} {
      incr balance_stages
      incr stages
      set stage [odb::dbInst_create $block $delay_master clkbalance_$balance_stages]
      set stage_net [odb::dbNet_create $block clkbalance_net_$balance_stages]
      $stage_net setSigType CLOCK
      $load disconnect
      $load connect $stage_net
      [$stage findITerm A] connect $net
      [$stage findITerm X] connect $stage_net
      lassign [[$load getInst] getLocation] x y
      $stage setLocation $x [expr {$y + $row_height}]
      $stage setPlacementStatus PLACED
      estimate_parasitics -placement
      set before $mean
      set mean [subtree_mean $output slow]
      puts [format "  delay stage %d: %.3f ns" $stages $mean]
      if {$mean > $target + $tolerance} {
        # Take out a stage that overshoots
        [$stage findITerm A] disconnect
        [$stage findITerm X] disconnect
        $load disconnect
        $load connect $net
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $stage_net
        incr balance_stages -1
        estimate_parasitics -placement
        set mean $before
        puts "  stage taken out again"
        break
      }
      set load [$stage findITerm A]
    }
  }
}
balance_subtrees $top_branches
puts "Branch balancing stages: $balance_stages"
detailed_placement
estimate_parasitics -placement

# Hang each SRAM clock pin on its branch
# Each pin gets a buffer beside the driver of the branch net whose arrival
# gives the lead, so the wire to the pin is the buffer's own. Hung on a
# level net directly, the history and tap bank pins and a lead buffer beside
# the macro delayed the whole lanes tree by 0.14 ns, and the balancing then
# delayed every other subtree as much. Candidate drivers stand in the band
# on the macro's pin side within reach, the few nearest the lead are tried
# in place, and the closest measured lead is kept.
set lead 0.8
set corner slow
set wire_delay 0.0004
set buffer_delay 0.12
set reach [ord::microns_to_dbu 450]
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
proc place_beside {buffer net} {
  global row_height
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  $buffer setLocation $x [expr {$y + $row_height}]
  $buffer setPlacementStatus PLACED
}
set sram_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set sram_buffers 0
set lead_buffers [dict create]
set candidates [dict create]
dict for {clock_pin entry} $sram_clocks {
  lassign $entry branch registers
  incr sram_buffers
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$sram_buffers]
  set net [odb::dbNet_create $block clknet_sram_$sram_buffers]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $clock_pin connect $net
  dict set lead_buffers $clock_pin $buffer

  # Gather the branch's nets, its copies in other bands included
  set nets [list $branch]
  foreach other [$block getNets] {
    if {[string match "[$branch getName]_tap*" [$other getName]]} { lappend nets $other }
  }
  set ranked {}
  set anywhere {}
  if {[llength $registers]} {
    set mean [mean_arrival $registers $corner]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set outline [[$clock_pin getInst] getBBox]
    if {$pin_y - [$outline yMin] < [$outline yMax] - $pin_y} {
      set side_band [band_of [expr {[$outline yMin] - $row_height}]]
    } else {
      set side_band [band_of [expr {[$outline yMax] + $row_height}]]
    }
    while {[llength $nets]} {
      set nets [lassign $nets candidate]
      set driver [$candidate getFirstOutput]
      if {$driver ne "NULL" && [load_count $candidate] < 8 && ![string match clkbalance_* [[$driver getInst] getName]]} {
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set predicted [expr {[clock_arrival $driver $corner] + $buffer_delay + \
          $wire_delay * [ord::dbu_to_microns $distance]}]
        set score [list [expr {abs($mean - $predicted - $lead)}] $candidate]
        if {[band_of $y] == $side_band && $distance <= $reach} {
          lappend ranked $score
        } else {
          lappend anywhere $score
        }
      }
      foreach iterm [$candidate getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [string match clkbuf_sram_* [$inst getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  if {![llength $ranked]} { set ranked $anywhere }
  set tried {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 3] {
    lappend tried [lindex $candidate 1]
  }
  if {![llength $tried]} { set tried [list $branch] }
  dict set candidates $clock_pin $tried
}

# Try the candidates in place
set measured [dict create]
for {set round 0} {$round < 4} {incr round} {
  set trial {}
  dict for {clock_pin nets} $candidates {
    if {$round < [llength $nets]} {
      set buffer [dict get $lead_buffers $clock_pin]
      [$buffer findITerm A] connect [lindex $nets $round]
      place_beside $buffer [lindex $nets $round]
      lappend trial $clock_pin
    }
  }
  if {![llength $trial]} break
  estimate_parasitics -placement
  foreach clock_pin $trial {
    set buffer [dict get $lead_buffers $clock_pin]
    set registers [lindex [dict get $sram_clocks $clock_pin] 1]
    set arrival [clock_arrival $clock_pin $corner]
    set error 0.0
    if {[llength $registers]} { set error [expr {abs([mean_arrival $registers $corner] - $arrival - $lead)}] }
    dict lappend measured $clock_pin [list $error [[$buffer findITerm A] getNet]]
    [$buffer findITerm A] disconnect
  }
}
dict for {clock_pin trials} $measured {
  set best [lindex [lsort -real -index 0 $trials] 0 1]
  set buffer [dict get $lead_buffers $clock_pin]
  [$buffer findITerm A] connect $best
  place_beside $buffer $best
}
estimate_parasitics -placement
set report [open $report_dir/4_cts_sram_clock.rpt w]
puts $report [format "%-44s %9s %9s %9s %s" pin registers pin lead net]
dict for {clock_pin entry} $sram_clocks {
  set registers [lindex $entry 1]
  if {![llength $registers]} continue
  set mean [mean_arrival $registers $corner]
  set arrival [clock_arrival $clock_pin $corner]
  set buffer [dict get $lead_buffers $clock_pin]
  puts $report [format "%-44s %9.3f %9.3f %9.3f %s" [iterm_name $clock_pin] $mean $arrival \
    [expr {$mean - $arrival}] [[[$buffer findITerm A] getNet] getName]]
}
detailed_placement
estimate_parasitics -placement
close $report
puts [exec cat $report_dir/4_cts_sram_clock.rpt]

# Balance the subtrees again
# A lead buffer loads the net that it hangs on, which delays that subtree
# a little. Balancing stages carry no SRAM pin.
balance_subtrees $top_branches
puts "Branch balancing stages after the SRAM pins: $balance_stages"
detailed_placement
estimate_parasitics -placement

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
