# Floorplan of fbc
source flow/load.tcl
load_design $::env(BUILD_DIR)/1_synth.v {slow typ fast}
read_sdc $::env(FUNC_SDC)
check_setup -verbose

# Remove ABC's buffers
remove_buffers

# Outline
# The core is 3:2 with the long edges west and east. The north and south
# margins are 1.5 times the west and east ones, so the die is 3:2 too.
set margin $::env(CORE_MARGIN)
initialize_floorplan -site CoreSite -utilization $::env(CORE_UTILIZATION) -aspect_ratio 1.5 \
  -core_space [list [expr {1.5 * $margin}] [expr {1.5 * $margin}] $margin $margin]

# Routing tracks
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
write_db $::env(OBJECTS_DIR)/2_1_floorplan.odb
