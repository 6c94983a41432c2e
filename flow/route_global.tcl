source flow/settings.tcl
set corners {slow fast}
stage_hook route_global
set ::clock_tree_built 1
set input_db $build_dir/cts/cts.odb
source flow/load.tcl
source flow/procs.tcl
file mkdir $build_dir/route

# GLOBAL ROUTE
# A route that ends with overflow stops the stage here, with the congestion report written.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Each repair is followed by legalisation, and only the nets that it touched are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route/congestion_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
puts "buffered [buffer_ports_at_logic $port_buffer] ports that meet logic"
repair_timing -setup -setup_margin 0
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route/congestion_timing.rpt

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check finds nothing unless that changes.
if {[check_antennas -report_file $build_dir/route/antennas_global.rpt] > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $build_dir/route/antennas_global.rpt
}

# REPORTS
estimate_parasitics -global_routing
check_placement -verbose
check_constraints $build_dir/route/check_setup.rpt
set report [open $build_dir/route/timing_global.rpt w]
report_slack $report {clk_cxl clk_fab clk_ring clk_scan}
foreach corner $corners {
  puts $report [format "%-9s worst_hold_ps %8.1f tns_ps %10.1f" $corner [worst_slack -min -corner $corner] \
    [total_negative_slack -min -corner $corner]]
}
close $report
report_design_area

write_db $build_dir/route/global.odb
