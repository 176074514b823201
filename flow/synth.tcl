# Synthesis of fbc
yosys -import

set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set liberty $::env(SYNTH_LIB)

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

proc selected {pattern} {
  set names [string trim [tee -q -s result.string select -list {*}$pattern]]
  return [expr {$names eq "" ? {} : [split $names "\n"]}]
}

# Read cells and macros as black boxes
puts "Reading the RTL"
read_liberty -lib $liberty
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty -lib $lib
}

# Read the RTL
read_slang -D SYNTHESIS --top $::env(DESIGN) --keep-hierarchy --ignore-assertions {*}$::env(SYNTH_PARAMETERS) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# Elaborate and optimize word-level logic
# The hierarchy stays until the flops are named, so that each flop takes the
# name of its register in its own module rather than that of a port it drives.
puts "Optimizing word-level logic"
synth -top $::env(DESIGN) -booth -noabc -run :fine
synth -top $::env(DESIGN) -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check
chformal -remove
delete t:\$print

# Name every flop after its register
splitnets
yosys rename -wire t:\$_*DFF*
flatten
opt -full
# Flops with an asynchronous set lose their register's net in mapping, so
# each takes the name of its register bit with _reg after the index, which
# the RTL comparison can pair.
write_json $build/objects/flops.json
puts [exec python3 flow/flop_names.py $build/objects/flops.json $::env(DESIGN) $build/objects/flop_names.ys]
script $build/objects/flop_names.ys
opt_clean -purge
yosys cd $::env(DESIGN)
foreach flop [selected "t:\$_*DFF*"] {
  regsub {^[^/]*/} $flop {} cell
  if {![regexp {^(.*?)(\[\d+\])?\$_[A-Z0-9_]+_$} $cell -> register index]} continue
  yosys rename $cell ${register}_reg$index
}
yosys cd

# Gate enabled registers
# The test enable is tied low here and joined to scan_en below, after mapping.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
opt_clean -purge

# Map flops and logic
puts "Mapping flops and logic"
dfflibmap -liberty $liberty {*}$dont_use
opt
setundef -zero
set constraints $build/objects/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
# The script maps for delay without buffering, because the placer buffers
# after placement. The delay target of 5.5 ns leaves room for the wires,
# fanout and OCV that ABC does not see, so that logic off the critical paths
# is mapped for area.
abc -liberty $liberty {*}$dont_use -constr $constraints -D $::env(ABC_PERIOD_PS) \
  -script "+strash;dch;map,{D},-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c"
splitnets
opt_clean -purge

# Join the test enables of inferred clock gates to scan_en
yosys cd $::env(DESIGN)
set joined 0
foreach gate [selected "t:sg13g2_slgcp_1 n:*clockgate* %i"] {
  regsub {^[^/]*/} $gate {} cell
  connect -port $cell SCE scan_en
  incr joined
}
yosys cd
puts "Joined SCE of $joined clock gates to scan_en"

# Tie constants
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# Check and report
puts "Writing $build/1_synth.v"
tee -o $reports/synth_check.txt check -mapped
set libraries [list -liberty $liberty]
foreach lib $::env(MACRO_SLOW_LIBS) {
  lappend libraries -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$libraries

set total [llength [selected "t:sg13g2_*"]]
set flops [llength [selected "t:sg13g2_*df* t:sg13g2_*dl*"]]
set buffers [llength [selected "t:sg13g2_buf_* t:sg13g2_tie*"]]
set gates [llength [selected "t:sg13g2_*gcp*"]]
set macros [llength [selected "t:RM_IHPSG13_*"]]
set logic [expr {$total - $flops - $buffers - $gates}]
set summary [format "cells %d: logic %d, flops %d, clock gates %d, buffers and ties %d, macros %d" \
  $total $logic $flops $gates $buffers $macros]
puts $summary
set channel [open $reports/synth_cells.txt w]
puts $channel $summary
close $channel

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
