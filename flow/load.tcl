# DESIGN
# The previous stage's database, or the netlist where input_db is empty.
if {$input_db eq ""} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
} else {
  read_db $input_db
}
# With several corners every library is read once, and each corner's scene then times with its own. The memories'
# single view is in both.
set corner_libs [dict create slow $slow_libs fast $fast_libs]
set read_libs {}
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    if {$lib ni $read_libs} {
      read_liberty $lib
      lappend read_libs $lib
    }
  }
}
if {[llength $corners] > 1} {
  foreach corner $corners {
    define_scene $corner -liberty [dict get $corner_libs $corner]
  }
}
if {$input_db eq ""} {
  read_verilog $synth_netlist
  link_design dcoh
}

# CONSTRAINTS AND WIRES
# A stage that times nothing may set flow_sdc empty and read no constraints.
if {$flow_sdc ne ""} {
  read_sdc $flow_sdc
}
source $platform_dir/setRC.tcl
# The kit gives M8 and M9 no resistance, which stops any drop analysis of the grid.
set_layer_rc -layer M8 {*}$layer_rc_m8
set_layer_rc -layer M9 {*}$layer_rc_m9
set_dont_use $dont_use_cells
set_thread_count $threads
set block [ord::get_db_block]
set dbu [$block getDefUnits]
