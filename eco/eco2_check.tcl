source flow/settings.tcl
set eco_dir $::env(ECO2_DIR)
set corner $::env(ECO2_CORNER)
stage_hook eco2_check

# FINAL LAYOUT
# One corner a session, so that each corner's delays are its own.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $eco_dir/final.def
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# NEW PATHS
# The counters' D pins in the flow's constraints, where test_mode is free and timed from its pin. The ports' delays
# are not set against the trees here, so the stage judges these paths alone and sign-off the whole layout.
set endpoints {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_occ_(cxl|fab)\.pulses_left\[[01]\]} $name] && [[$inst getMaster] isSequential]} {
    lappend endpoints [get_pins [$inst getName]/D]
  }
}
if {[llength $endpoints] != 4} {
  error "[llength $endpoints] counter flops found, not four"
}
set faults {}
set report [open $eco_dir/eco2_$corner.rpt w]
foreach {kind check} {setup max hold min} {
  set worst ""
  foreach endpoint $endpoints {
    set path [find_timing_paths -to $endpoint -path_delay $check]
    if {![llength $path]} {
      lappend faults "no $kind path to [get_full_name $endpoint]"
      continue
    }
    set slack [get_property [lindex $path 0] slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} continue
  puts $report [format "%-5s %-5s worst slack on the counters' paths %8.1f ps" $corner $kind $worst]
  if {$worst < 0} {
    lappend faults "the counters' paths miss $kind by [expr {-$worst}] ps"
  }
}
set antennas [check_antennas -report_file $eco_dir/antennas.rpt]
if {$antennas > 0} {
  lappend faults "$antennas antenna violations"
}
foreach fault $faults {
  puts $report "FAULT $fault"
}
close $report
if {[llength $faults]} {
  error "ECO 2 at $corner: [join $faults {; }]"
}

# VIEWS
if {$corner eq "slow"} {
  write_db $eco_dir/final.odb
  write_verilog -remove_cells $fill_cells $eco_dir/final.v
}
