source flow/settings.tcl
set mode $::env(CLOCK_MODE)
if {$mode ne "flow"} {
  set flow_sdc constraints/$mode.sdc
}
set ::clock_tree_built 1
set input_db $build_dir/cts/cts.odb
source flow/load.tcl
stage_hook clock_report
source flow/procs.tcl
estimate_parasitics -placement

# LATENCY AND SKEW
# Latency counts from the clock pin at the slow corner with derates: early for the least, late for the most. The
# tree is what follows the controller's output. Memories are left out.
set file $build_dir/cts/clocks_$mode.rpt
set report [open $file w]
puts $report [format "%-9s %9s %9s %9s %9s %9s %9s" clock registers root_ps least_ps mean_ps most_ps tree_ps]
foreach {clock root} $domain_roots {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {[string match */CLK [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} continue
  set least 1e9
  set most -1e9
  set sum 0.0
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set least [expr {min($least, $early)}]
    set most [expr {max($most, $late)}]
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  set sample [sta::sta_to_db_inst [get_property [lindex $pins 0] instance]]
  set source [source_of [[$sample findITerm CLK] getNet]]
  set root_pin [get_pins -of_objects [get_cells [$source getName]] -filter "direction == output"]
  set root_at [get_property $root_pin arrival_max_rise]
  puts $report [format "%-9s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock [llength $pins] $root_at $least \
    [expr {$sum / [llength $pins]}] $most [expr {$most - $root_at}]]
}
close $report
set report [open $build_dir/cts/timing_$mode.rpt w]
report_slack $report {clk_cxl clk_fab clk_ring}
puts $report [format "\nworst hold slack %.1f ps at the slow corner, before any hold repair" [worst_slack -min]]
close $report
report_clock_latency -digits 1 >> $file
report_clock_skew -setup -digits 1 >> $file
report_clock_skew -hold -digits 1 >> $file
