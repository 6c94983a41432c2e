source flow/settings.tcl
set mode $::env(CLOCK_MODE)
set corners [list $::env(CLOCK_CORNER)]
if {$mode ne "flow"} {
  set flow_sdc $constraint_dir/$mode.sdc
}
set ::clock_tree_built 1
set input_db [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/cts/cts.odb"}]
set output_dir [file dirname $input_db]
source flow/load.tcl
stage_hook clock_report
source flow/procs.tcl

# One corner a session, so that no arrival takes another corner's delays. The routed layout is extracted, the
# placed one estimated.
if {[string match *cts.odb $input_db]} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}

# LATENCY AND SKEW
# Latency counts from the clock pin with derates, early for the least and late for the most. The tree is what
# follows the controller's output. Each memory clock pin counts with the registers of the domain whose controller
# drives its net.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  foreach pin {rclk wclk} {
    set source [source_of [[$inst findITerm $pin] getNet]]
    foreach {clock root} $domain_roots {
      if {$source ne "" && [string first $root. [$source getName]] == 0} {
        lappend memory_clock_pins [$inst getName]/$pin $clock
      }
    }
  }
}
if {[llength $memory_clock_pins] != 40} {
  error "found [expr {[llength $memory_clock_pins] / 2}] of the 20 memory clock pins on a controller's tree"
}
set skew_limit 80.0
set insertion_limit 350.0
set file $output_dir/clocks_${mode}_[lindex $corners 0].rpt
set report [open $file w]
puts $report [format "%-9s %9s %7s %9s %9s %9s %9s %9s %9s" clock registers macros root_ps least_ps mean_ps most_ps \
  tree_ps skew_ps]
set misses 0
foreach {clock root} $domain_roots {
  set pins {}
  set macros 0
  set sample ""
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {[string match */CLK [get_full_name $pin]]} {
      lappend pins $pin
      set sample [sta::sta_to_db_inst [get_property $pin instance]]
    }
  }
  foreach {name pin_clock} $memory_clock_pins {
    if {$pin_clock eq $clock} {
      lappend pins [get_pins $name]
      incr macros
    }
  }
  if {$sample eq ""} continue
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
  set source [source_of [[$sample findITerm CLK] getNet]]
  set root_at 0.0
  if {$source ne ""} {
    set root_pin [get_pins -of_objects [get_cells [$source getName]] -filter "direction == output"]
    set root_at [get_property $root_pin arrival_max_rise]
  }
  set skew [expr {$most - $least}]
  puts $report [format "%-9s %9d %7d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $clock [expr {[llength $pins] - $macros}] \
    $macros $root_at $least [expr {$sum / [llength $pins]}] $most [expr {$most - $root_at}] $skew]
  if {$clock in {clk_cxl clk_fab clk_ring} && ($skew > $skew_limit || $most > $insertion_limit)} {
    puts $report [format "MISS %s: skew %.1f ps (at most %.0f), insertion %.1f ps (at most %.0f)" $clock $skew \
      $skew_limit $most $insertion_limit]
    incr misses
  }
}
close $report
set report [open $output_dir/timing_${mode}_[lindex $corners 0].rpt w]
report_slack $report {clk_cxl clk_fab clk_ring}
puts $report [format "\nworst hold slack %.1f ps, before any hold repair on a placed layout" [worst_slack -min]]
close $report
report_clock_latency -digits 1 >> $file
report_clock_skew -setup -digits 1 >> $file
report_clock_skew -hold -digits 1 >> $file
if {$misses} {
  set message "$misses domains miss their skew or insertion target in $mode at [lindex $corners 0], see $file"
  if {[info exists ::env(CLOCK_CHECK)]} {
    error $message
  }
  puts "clock report: $message"
}
