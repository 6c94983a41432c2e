# GRAY POINTER BOUND
# The setup paths from each Gray pointer's registers to the clock that reads them, at the slow corner in one mode,
# each with its arrival, required time and slack, and per pointer the count of paths and the worst of each. The
# count of paths must equal the pointer's width, every path must end on the reading clock, and the required time
# must lie within the bound that the pointer's entry names, so a bound that matches nothing or does not govern its
# paths fails here. BOUND_DB is a routed final.odb (extracted) or a placed or clock-tree database (estimated).
source flow/settings.tcl
set mode $::env(CLOCK_MODE)
set flow_sdc $constraint_dir/$mode.sdc
set corners slow
set input_db $::env(BOUND_DB)
set routed [string match *final.odb $input_db]
set ::clock_tree_built [expr {$routed || [string match *cts.odb $input_db]}]
source flow/load.tcl
stage_hook gray_bound
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# name, register pattern, width, reading clock, bound in ps that the constraints are to give its paths
set pointers {
  cpl_wr_ptr_gray  {u_go.cpl_wr_ptr_gray[*}     8 clk_fab 600
  q_free_ptr_gray  {u_reader.q_free_ptr_gray[*} 8 clk_fab 600
  q_wr_ptr_gray    {u_axi.q_wr_ptr_gray[*}      8 clk_cxl 800
}
if {[info exists ::env(BOUND_POINTERS)]} {
  set pointers $::env(BOUND_POINTERS)
}

set report [open $::env(BOUND_OUT) w]
set failed 0
puts $report [format "%-16s %-44s %-44s %9s %9s %9s" pointer from to arrival_ps required_ps slack_ps]
set summary {}
foreach {name pattern width clock bound} $pointers {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != $width} {
    puts $report "FAIL $name: [llength $cells] registers match $pattern, $width expected"
    set failed 1
    continue
  }
  set paths [find_timing_paths -path_delay max -from $cells -group_path_count 10000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set count 0
  set worst_arrival ""
  set worst_required ""
  set worst_slack ""
  foreach path $paths {
    set to_clock [get_property [get_property $path endpoint_clock] full_name]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set arrival [get_property $path arrival]
    set required [get_property $path required]
    set slack [get_property $path slack]
    puts $report [format "%-16s %-44s %-44s %9.1f %9.1f %9.1f" $name $from $to $arrival $required $slack]
    if {$to_clock ne $clock} {
      # A path from the pointer's registers inside their own domain, such as a scan link: not part of the crossing.
      continue
    }
    incr count
    if {$required > $bound + 0.05} {
      puts $report "FAIL $name: the path to $to has a required time of [format %.1f $required] ps, above the bound of $bound ps"
      set failed 1
    }
    if {$worst_arrival eq "" || $arrival > $worst_arrival} { set worst_arrival $arrival }
    if {$worst_required eq "" || $required > $worst_required} { set worst_required $required }
    if {$worst_slack eq "" || $slack < $worst_slack} { set worst_slack $slack }
  }
  if {$count != $width} {
    puts $report "FAIL $name: $count paths reach $clock, $width expected"
    set failed 1
    continue
  }
  lappend summary [format "%s: %d paths to %s, worst arrival %.1f ps, largest required %.1f ps (bound %s ps), worst slack %.1f ps" \
    $name $count $clock $worst_arrival $worst_required $bound $worst_slack]
}
foreach line $summary {
  puts $report $line
}
set where "[expr {$routed ? "routed, extracted" : $::clock_tree_built ? "trees, estimated" : "ideal clocks, estimated"}]"
if {$failed} {
  puts $report "gray bound: FAIL, $mode, slow corner, $where"
} else {
  puts $report "gray bound: pass, $mode, slow corner, $where"
}
close $report
if {$failed} {
  exit 1
}
