source flow/settings.tcl
set mode $::env(CLOCK_MODE)
set flow_sdc $constraint_dir/$mode.sdc
set corners fast
set ::clock_tree_built 1
set input_db [expr {[info exists ::env(MACRO_HOLD_DB)] ? $::env(MACRO_HOLD_DB) : "$build_dir/cts/cts.odb"}]
set output_dir [file dirname $input_db]
source flow/load.tcl
stage_hook macro_hold
# The clock-tree stage's layout is estimated, a routed one (MACRO_HOLD_DB) extracted.
if {[string match *cts.odb $input_db]} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}

# HOLD AT THE MEMORY INPUTS
# Every input pin of every memory at the fast corner alone, as sign-off times it. Clock pins and tied pins have no
# hold check and are counted apart.
set timed {}
set untimed 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "direction == input"] {
  set slack [get_property $pin slack_min]
  if {$slack eq "INF" || $slack eq ""} {
    incr untimed
    continue
  }
  lappend timed [list [get_full_name $pin] $slack]
}
if {![llength $timed]} {
  error "no memory input pin has a hold check in $mode"
}
set timed [lsort -real -index 1 $timed]
set failing 0
foreach item $timed {
  if {[lindex $item 1] < 0} {
    incr failing
  }
}
set report [open $output_dir/macro_hold_$mode.rpt w]
puts $report [format "mode %s corner fast: %d pins timed, %d without a hold check, worst %.1f ps, %d failing" $mode \
  [llength $timed] $untimed [lindex $timed 0 1] $failing]
foreach item $timed {
  puts $report [format "%-48s %8.1f" {*}$item]
}
close $report
# MACRO_HOLD_MIN, in ps, makes a worst slack below it an error.
if {[info exists ::env(MACRO_HOLD_MIN)] && [lindex $timed 0 1] < $::env(MACRO_HOLD_MIN)} {
  error [format "memory input hold in %s: worst %.1f ps at %s, under %s ps" $mode [lindex $timed 0 1] \
    [lindex $timed 0 0] $::env(MACRO_HOLD_MIN)]
}
