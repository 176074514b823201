# Corner parasitics of a routed database

# Extract in a session of its own
# Extraction drops the router's patches from the database in memory.
source [file join [file dirname [info script]] open_design.tcl]
open_design $::env(EXTRACT_INPUT)
constrain
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set prefix $::env(EXTRACT_PREFIX)
write_spef ${prefix}_nominal.spef

# Scale the nominal file to the corners
# The platform's rules are nominal, so every capacitance is scaled by the
# spread of the kit's maximum and minimum rule sets.
set nominal [read [set file [open ${prefix}_nominal.spef]]]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
    error "${prefix}_nominal.spef has no *C_UNIT 1 PF line to scale"
  }
  set file [open ${prefix}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
file delete ${prefix}_nominal.spef
puts "Wrote ${prefix}_slow.spef and ${prefix}_fast.spef"
