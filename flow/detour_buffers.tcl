# Detour buffers

set detour_buffer_master sg13g2_buf_4
set detour_buffer_count 0

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  return [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $macros]
}

# Find the signal nets routed over a bank
# A guide that reaches more than one GCell into a bank on Metal2 to Metal4
# runs over its obstruction.
proc nets_over_macros {} {
  set margin [ord::microns_to_dbu 8.0]
  set boxes {}
  foreach macro [macro_instances] {
    set box [$macro getBBox]
    lappend boxes [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
      [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {Metal2 Metal3 Metal4}} continue
      set rect [$guide getBox]
      set over 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
          set over 1
          break
        }
      }
      if {$over} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

proc term_point {term} {
  if {[string match *dbITerm* $term]} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
      set box [[$term getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
  }
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# North, south or beside a bank, for one pin
proc term_side {term macro} {
  set box [$macro getBBox]
  if {[string match *dbITerm* $term] && [[$term getInst] getName] eq [$macro getName]} {
    return [expr {[$macro getOrient] eq "R0" ? "south" : "north"}]
  }
  lassign [term_point $term] x y
  if {$y >= [$box yMax]} { return north }
  if {$y <= [$box yMin]} { return south }
  return beside
}

proc net_terms {net} {
  return [concat [$net getITerms] [$net getBTerms]]
}

proc is_driver {term} {
  if {[string match *dbITerm* $term]} { return [$term isOutputSignal] }
  return [expr {[$term getIoType] eq "INPUT"}]
}

# Split one net at one bank
# The buffer goes into the nearer channel just beyond the bank's edge on the
# driver's side, so that both routes have an L shape that stays off the bank.
proc split_at_macro {net macro} {
  global detour_buffer_master detour_buffer_count
  set block [ord::get_db_block]
  set terms [net_terms $net]
  set drivers [lmap term $terms {expr {[is_driver $term] ? $term : [continue]}}]
  if {[llength $drivers] != 1} { return NULL }
  set driver [lindex $drivers 0]
  set driver_side [term_side $driver $macro]
  if {$driver_side eq "beside"} { return NULL }
  set far {}
  foreach term $terms {
    if {$term eq $driver} continue
    set side [term_side $term $macro]
    if {$side ne "beside" && $side ne $driver_side} { lappend far $term }
  }
  if {![llength $far]} { return NULL }

  set box [$macro getBBox]
  set core [$block getCoreArea]
  set sum 0
  foreach term [concat [list $driver] $far] { incr sum [lindex [term_point $term] 0] }
  set mean [expr {$sum / ([llength $far] + 1)}]
  set offset [ord::microns_to_dbu 8.0]
  if {$mean < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {max([$core xMin], [$box xMin] - 3 * $offset)}]
  } else {
    set x [expr {min([$core xMax] - 3 * $offset, [$box xMax] + $offset)}]
  }
  if {$driver_side eq "south"} {
    set y [expr {max([$core yMin], [$box yMin] - $offset)}]
  } else {
    set y [expr {min([$core yMax] - $offset, [$box yMax] + $offset / 2)}]
  }

  incr detour_buffer_count
  set master [[ord::get_db] findMaster $detour_buffer_master]
  set buffer [odb::dbInst_create $block $master detour_buffer_$detour_buffer_count]
  set far_net [odb::dbNet_create $block detour_net_$detour_buffer_count]
  $far_net setSigType SIGNAL
  foreach term $far {
    if {[string match *dbITerm* $term]} {
      $term disconnect
      $term connect $far_net
    } else {
      $term connect $far_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $far_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $far_net
}

# Buffer every net routed over a bank, from north to south
# The global router leaves some nets over a bank, so each gets a buffer in the
# nearer channel for every bank row that it crosses.
proc buffer_detours {} {
  global detour_buffer_count
  set before $detour_buffer_count
  set nets [nets_over_macros]
  foreach macro [macro_instances] {
    set next {}
    foreach net $nets {
      set far_net [split_at_macro $net $macro]
      lappend next $net
      if {$far_net ne "NULL"} { lappend next $far_net }
    }
    set nets $next
  }
  global_connect
  set added [expr {$detour_buffer_count - $before}]
  puts "Detour buffers: $added added"
  return $added
}
