source flow/settings.tcl
set corners {slow fast}
stage_hook eco
set ::clock_tree_built 1
set input_db $build_dir/route/routed.odb
source flow/load.tcl
source flow/procs.tcl
file mkdir $build_dir/eco

# PARASITICS
# The router's own extraction, so that the stage's result depends only on the routed database.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set parasitics "the router's extraction"
puts "timing on $parasitics"

# REPAIR
# Only the nets of cells that the repair adds, removes, sizes or moves lose their wires. The rest of the routing
# stays.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]} }]]
  }
  return $places
}

set before [cell_places]
remove_fillers
global_route -start_incremental
puts "buffered [buffer_ports_at_logic $port_buffer] ports that meet logic"
repair_timing -setup -setup_margin 0
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
set after [cell_places]

set touched {}
set added 0
set removed 0
dict for {name place} $after {
  if {![dict exists $before $name]} {
    incr added
  }
  if {![dict exists $before $name] || [dict get $before $name] ne $place} {
    lappend touched {*}[lindex $place 3]
  }
}
dict for {name place} $before {
  if {![dict exists $after $name]} {
    incr removed
    lappend touched {*}[lindex $place 3]
  }
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$name eq "" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $build_dir/eco/congestion.rpt
if {$rerouted > 0} {
  detailed_route -output_drc $build_dir/eco/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# REPORTS
# Slack is read on the parasitics that the repair used, before the new wires.
set report [open $build_dir/eco/eco.rpt w]
puts $report "timing on $parasitics"
puts $report [format "cells_added %d cells_removed %d nets_rerouted %d\n" $added $removed $rerouted]
foreach corner $corners {
  puts $report [format "%-9s worst_setup_ps %8.1f tns_ps %10.1f worst_hold_ps %8.1f tns_ps %10.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
if {[check_antennas -report_file $build_dir/eco/antennas.rpt] > 0} {
  error "antenna violations after the ECO: see $build_dir/eco/antennas.rpt"
}

write_db $build_dir/eco/final.odb
write_def $build_dir/eco/final.def
write_verilog -remove_cells $fill_cells $build_dir/eco/final.v
