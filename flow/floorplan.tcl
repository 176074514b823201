# Floorplan of fbc
source flow/load.tcl
load_design $::env(BUILD_DIR)/1_synth.v {slow typ fast}
read_sdc $::env(FUNC_SDC)
check_setup -verbose

# Remove ABC's buffers
remove_buffers

# Set the frozen outline
# Die and core are set by their corners (DIE_AREA, CORE_AREA), so that no
# change of synthesis can move them.
initialize_floorplan -site CoreSite -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)

# Lay the routing tracks on the cell grid
# The platform's tracks miss the cells' grid on Metal1 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Report
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
report_design_area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
puts [format "Starting utilization %.2f%% (cells and macros over the core), sized for %s%%" \
  $utilization $::env(CORE_UTILIZATION)]
write_db $::env(OBJECTS_DIR)/2_1_floorplan.odb
