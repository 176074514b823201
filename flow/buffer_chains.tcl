# Buffer chain removal

proc output_loads {inst} {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL"} { return {} }
    return [lmap load [$net getITerms] {expr {[$load isInputSignal] ? [$load getInst] : [continue]}}]
  }
  return {}
}

# Remove chains of repair buffers
# repair_timing can string dozens of rebuffer cells in series on one side
# path and then stop on it. Each chain of three or more goes, and the caller
# repairs again. remove_buffers with no names strips every buffer, the clock
# tree too, so an empty list returns early.
proc remove_buffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set chain [list $inst]
    while {[llength $chain] < 500} {
      set loads [output_loads [lindex $chain end]]
      if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} break
      lappend chain [lindex $loads 0]
    }
    if {[llength $chain] >= 3} {
      foreach member $chain { dict set chained [$member getName] 1 }
    }
  }
  set names [dict keys $chained]
  puts "Buffer chains: [llength $names] rebuffer cells in chains of three or more"
  if {![llength $names]} { return 0 }
  remove_buffers {*}$names
  return [llength $names]
}
