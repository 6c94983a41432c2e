source flow/settings.tcl
set input_db $build_dir/floorplan/pdn.odb
source flow/load.tcl
stage_hook place_global
file mkdir $build_dir/place

# CLOCK AND RESET CELLS
# The cells that the wrappers place stay as they are: clock gates, clock muxes and reset synchronisers.
set fixed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICG|DFFASRHQN)} $master]} {
    lappend fixed_cells $name
    continue
  }
  foreach {clock root} $domain_roots {
    if {[string first $root. $name] == 0} {
      lappend fixed_cells $name
    }
  }
}
set_dont_touch [get_cells $fixed_cells]

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]
global_placement -timing_driven -routability_driven -density $place_density

write_db $build_dir/place/global.odb
