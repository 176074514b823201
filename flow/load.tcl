# Design loading for the OpenROAD stages

proc load_design {design corners} {
  puts "Loading $design with the corners $corners"
  define_corners {*}$corners
  foreach corner $corners {
    set name [string toupper $corner]
    foreach lib [concat $::env(${name}_LIBS) $::env(MACRO_${name}_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }

  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
      read_lef $lef
    }
    read_verilog $design
    link_design $::env(DESIGN)
  }

  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}
