# Placed database with a flipped accumulator bank

set build [expr {[info exists ::env(FBC_BUILD)] ? $::env(FBC_BUILD) : "build/fbc"}]
set checks_build [expr {[info exists ::env(CHECKS_BUILD)] ? $::env(CHECKS_BUILD) : "build/checks"}]
read_db $build/3_place.odb

# Turn the Q accumulator's pins away from the correlator
set flipped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_acc_q* [$inst getName]]} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus $status
    incr flipped
  }
}
if {$flipped != 1} {
  error "found $flipped accumulator Q macros, expected 1"
}
file mkdir $checks_build/fail
write_db $checks_build/fail/flipped_macro.odb
