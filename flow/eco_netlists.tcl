# Netlists of ECO 1 as JSON
yosys -import

set build $::env(ECO1_BUILD)
set liberty $::env(SYNTH_LIB)
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

# Write the resynthesized netlist
read_liberty -lib $liberty
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty -lib $lib
}
read_verilog $build/1_synth.v
write_json $build/objects/1_synth.json
design -reset

# Map the readback patch
read_liberty -lib $liberty
read_verilog -sv eco/fbc_eco1_patch.v
synth -top fbc_eco1_patch -flatten
abc -liberty $liberty {*}$dont_use -D $::env(ABC_PERIOD_PS) \
  -script "+strash;dch;map,{D},-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c"
opt_clean -purge
tee -o $build/reports/eco1_patch_stat.txt stat -liberty $liberty
write_json $build/objects/patch.json
