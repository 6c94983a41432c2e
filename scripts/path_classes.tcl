source flow/settings.tcl
set mode $::env(CLOCK_MODE)
set flow_sdc $constraint_dir/$mode.sdc
set corners slow
set input_db $::env(TRIAL_DB)
set routed [string match *final.odb $input_db]
set ::clock_tree_built [expr {$routed || [string match *cts.odb $input_db]}]
source flow/load.tcl
stage_hook path_classes
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# PATH CLASSES
# Each endpoint's worst setup path goes to the first class whose rule it meets. A rule names the class, where the
# path starts or ends (from, to, either, or a port at either end) and a pattern of instance or port names.
set classes {
  controllers  either {u_occ_cxl.* u_occ_fab.* u_ring_clk_mux.*}
  crossings    clocks {}
  reset_pins   from   {rst_cxl_n rst_fab_n rst_ring_n}
  sram_reads   from   {u_data_ram* u_cmd_ram*}
  snoop        to     {u_tracker.hit_* u_tracker.mark_*}
  arbiter      either {u_issue.* u_tracker.distance*}
  go_commit    either {u_go.*}
  ports_axi    port   {axi_*}
  ports_link   port   {d2h_* h2d_*}
  ports_ring   port   {ring_* scan_*}
  tracker      either {u_tracker.*}
  fabric       either {u_axi.* u_reader.*}
  other        either {*}
}
set window 0.3                       ;# ns above zero in which paths are gathered for each class's worst slack

proc object_name {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  return [expr {$slash < 0 ? $name : [string range $name 0 [expr {$slash - 1}]]}]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc path_class {path} {
  set from [object_name [get_property $path startpoint]]
  set to [object_name [get_property $path endpoint]]
  set from_clock [get_property [get_property $path startpoint_clock] full_name]
  set to_clock [get_property [get_property $path endpoint_clock] full_name]
  foreach {class side patterns} $::classes {
    switch $side {
      from { set hit [matches $from $patterns] }
      to { set hit [matches $to $patterns] }
      either { set hit [expr {[matches $from $patterns] || [matches $to $patterns]}] }
      clocks { set hit [expr {$from_clock ne "" && $to_clock ne "" && $from_clock ne $to_clock}] }
      port {
        set hit [expr {([get_ports -quiet $from] ne "" && [matches $from $patterns]) ||
                       ([get_ports -quiet $to] ne "" && [matches $to $patterns])}]
      }
    }
    if {$hit} {
      return $class
    }
  }
  error "no class for $from to $to"
}

# GATHER
foreach {class side patterns} $classes {
  set worst($class) ""
  set worst_path($class) ""
  set failing($class) 0
  set total($class) 0.0
}
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -slack_max [expr {$window * 1000}]]
if {[llength $paths] == 0} {
  error "no setup path within $window ns of failing"
}
foreach path $paths {
  set class [path_class $path]
  set slack [expr {[get_property $path slack] / 1000.0}]
  if {$worst($class) eq "" || $slack < $worst($class)} {
    set worst($class) $slack
    set worst_path($class) "[object_name [get_property $path startpoint]] to [object_name [get_property $path endpoint]]"
  }
  if {$slack < 0} {
    incr failing($class)
    set total($class) [expr {$total($class) + $slack}]
  }
}

# REPORT
set report [open $::env(TRIAL_OUT) w]
puts $report [format "%-12s %10s %9s %10s  %s" class worst_ns failing tns_ns "worst path"]
set all_failing 0
set all_total 0.0
foreach {class side patterns} $classes {
  set shown "> $window"
  if {$worst($class) ne ""} {
    set shown [format %.4f $worst($class)]
  }
  puts $report [format "%-12s %10s %9d %10.3f  %s" $class $shown $failing($class) $total($class) $worst_path($class)]
  incr all_failing $failing($class)
  set all_total [expr {$all_total + $total($class)}]
}
puts $report [format "%-12s %10.4f %9d %10.3f  %s" all [expr {[worst_slack -max] / 1000.0}] $all_failing $all_total \
  "$mode, slow corner, [expr {$routed ? "routed, extracted" : $::clock_tree_built ? "trees" : "ideal clocks"}], [llength $paths] endpoints within $window ns"]
close $report
