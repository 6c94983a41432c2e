source flow/settings.tcl
set input_db $build_dir/place/stitched.odb
source flow/load.tcl
source flow/procs.tcl
stage_hook place_detail
if {$spare_pitch ne ""} {
  source flow/spares.tcl
}

# REPAIR AND LEGALISATION
# The nets of the new chains get their buffers here. scan_en got its tree during global placement.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CHECKS
check_constraints $build_dir/place/check_setup.rpt
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net does not reach every placed cell"
  }
}

# TIMING REPORT
set report [open $build_dir/place/timing.rpt w]
report_slack $report {clk_cxl clk_fab clk_ring clk_scan}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $build_dir/place/paths.rpt
report_design_area

write_db $build_dir/place/placed.odb
write_def $build_dir/place/placed.def
write_verilog $build_dir/place/placed.v
