# Power grid of fbc
read_db $::env(OBJECTS_DIR)/2_4_scan.odb

# Cut the rows clear of the macros
cut_rows -halo_width_x 2 -halo_width_y 2

# Connect the supplies
# The SRAM array supply joins VDD inside the block.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid
# The rails join TopMetal1 by stacked vias. Metal5 straps over the logic
# blocked those stacks next to them (PDN-0178), so Metal5 carries power only
# over the macros and stays free for signals elsewhere.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the SRAM grid
# The macros' supply pins run north-south on Metal4, VDD! in the periphery
# and VDDARRAY! over the array. Metal5 straps every 12 um cross both parts in
# either orientation and join TopMetal1 above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 12.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/2_floorplan.odb
