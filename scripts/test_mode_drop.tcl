source flow/settings.tcl
source scripts/mode_activity.tcl
set drop_mode $::env(DROP_MODE)
set drop_activity $::env(DROP_ACTIVITY)
set drop_spef [expr {[info exists ::env(DROP_SPEF)] ? $::env(DROP_SPEF) : "$build_dir/handoff/dcoh_slow.spef"}]

if {$drop_mode ni {shift capture}} {
  fail "no test mode $drop_mode"
}
require_files [list $drop_activity $drop_spef]

# MODE POWER
# flow/grid_drop.tcl runs unchanged, with its resistances, feed points and solver, and writes its report and pin
# voltages beside GRID_DEF. Two of its steps are redirected so that the timer gives each instance its power in the
# mode: the mode's constraints stand in for the functional ones, and the extracted parasitics and the window's
# activity for the vectorless activity. Instance powers given to the solver directly (set_pdnsim_inst_power) are
# not used, because the solver adds them to the timer's: the vectorless powers given again that way doubled the
# drop of the release layout.
rename read_sdc read_sdc_file
proc read_sdc {args} {
  global drop_mode constraint_dir
  set ::clock_tree_built 1
  read_sdc_file $constraint_dir/$drop_mode.sdc
  set ::mode_sdc_read 1
  puts "drop: $constraint_dir/$drop_mode.sdc read in place of $args"
}

rename set_power_activity {}
proc set_power_activity {args} {
  global drop_activity drop_spef
  if {[info exists ::mode_activity_read]} return
  set ::mode_activity_read 1
  read_spef $drop_spef
  lassign [read_mode_activity $drop_activity] annotated unconnected
  puts "drop: activity of $annotated pins from $drop_activity, $unconnected unconnected, in place of\
    set_power_activity $args"
}

proc require_mode_power {args} {
  if {![info exists ::mode_sdc_read] || ![info exists ::mode_activity_read]} {
    fail "flow/grid_drop.tcl solves before the mode's constraints and activity are read"
  }
}
trace add execution analyze_power_grid enter require_mode_power

source flow/grid_drop.tcl
