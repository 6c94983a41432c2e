source flow/settings.tcl
source scripts/mode_activity.tcl
set mode $::env(POWER_MODE)
set netlist [expr {[info exists ::env(POWER_NETLIST)] ? $::env(POWER_NETLIST) : "$build_dir/eco/final.v"}]
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : "$build_dir/handoff/dcoh_slow.spef"}]
set activities $::env(POWER_ACTIVITY)
set output_dir $::env(POWER_OUT)

if {$mode ni {shift capture}} {
  fail "no test mode $mode"
}
if {![llength $activities]} {
  fail "no activity file given"
}
require_files [list $netlist $spef {*}$activities]
file mkdir $output_dir

# DESIGN AT THE POWER CORNER
# Typical libraries, as the grid-drop estimate and the sign-off power check use. The kit has one set of extraction
# rules, so the slow corner's parasitics are also the typical ones.
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  foreach group {INVBUF_VT_TT_nldm_220122 AO_VT_TT_nldm_211120 OA_VT_TT_nldm_211120 SIMPLE_VT_TT_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list VT $vt] $group].lib.gz
  }
}
read_liberty $macro_lib
read_verilog $netlist
link_design dcoh
set clock_tree_built 1
set constraint_dir [expr {[info exists ::env(FLOW_CONSTRAINTS)] ? $::env(FLOW_CONSTRAINTS) : "constraints"}]
read_sdc $constraint_dir/$mode.sdc
read_spef $spef
set scene [sta::cmd_scene]

# WINDOWS
set groups {total sequential combinational clock macro pad}
set header [list window annotated unconnected internal_mw switching_mw leakage_mw]
foreach group $groups {
  lappend header ${group}_mw
}
foreach activity $activities {
  set window [file rootname [file tail $activity]]
  lassign [read_mode_activity $activity] annotated unconnected

  set result [sta::design_power $scene]
  if {[llength $result] != 4 * [llength $groups]} {
    fail "$window: the power result has [llength $result] figures"
  }
  foreach value $result {
    if {![string is double -strict $value] || [catch {expr {$value < 0}} negative] || $negative} {
      fail "$window: power figure $value"
    }
  }
  lassign $result internal switching leakage total
  if {$total <= 0} {
    fail "$window: no power"
  }
  set row [list $window $annotated $unconnected]
  foreach value [list $internal $switching $leakage] {
    lappend row [format %.4f [expr {1e3 * $value}]]
  }
  foreach {group_internal group_switching group_leakage group_total} $result {
    lappend row [format %.4f [expr {1e3 * $group_total}]]
  }
  set channel [open $output_dir/$window.tsv w]
  puts $channel [join $header \t]
  puts $channel [join $row \t]
  close $channel
  puts [format "power %s %s: %.2f mW, %d pins annotated, %d unconnected" $mode $window [expr {1e3 * $total}] \
    $annotated $unconnected]
}
