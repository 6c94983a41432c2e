source flow/settings.tcl
stage_hook route_detail
set ::clock_tree_built 1
set input_db $build_dir/route/global.odb
source flow/load.tcl
source flow/procs.tcl

# DETAILED ROUTE
# Signals stay on M2 to M7 and reach their pins on M1. M8 and M9 carry the grid alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/route/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# FILL
# Plain filler cells only, since decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# REPORTS
if {[check_antennas -report_file $build_dir/route/antennas.rpt] > 0} {
  error "antenna violations after detailed routing: see $build_dir/route/antennas.rpt"
}
report_design_area

write_db $build_dir/route/routed.odb
write_def $build_dir/route/routed.def
write_verilog -remove_cells $fill_cells $build_dir/route/routed.v
