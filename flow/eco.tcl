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

# MEMORY CLOCK TRIM
# Where memory_clock_trim is set, each memory clock pin that the routed layout clocks before every register of its
# domain gets a buffer beside it, sized from memory_trim_cells so that its late arrival at the slow corner comes
# nearest the registers' mean, where that is nearer than without it and no later than the latest register. The
# clock-tree stage places each memory's repeater on the placement estimate, which prices a long repeater wire above
# what the routed wire gives; this trims on the extracted layout. Arrivals are read in functional mode, as the
# clock-tree stage reads them; clk_scan reaches the same pins through the muxes.
if {$memory_clock_trim} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  foreach {clock root} $domain_roots {
    set late {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      if {[string match */CLK [get_full_name $pin]]} {
        lappend late [get_property $pin arrival_max_rise]
      }
    }
    set window($clock) [list [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
      [tcl::mathfunc::max {*}$late]]
  }
  set trim_report [open $build_dir/eco/memory_trim.rpt w]
  puts $trim_report [format "%-26s %-8s %9s %9s %9s %9s %9s  %s" pin clock first_ps mean_ps last_ps before_ps after_ps cell]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      set source [source_of [$iterm getNet]]
      set clock ""
      foreach {name root} $domain_roots {
        if {$source ne "" && [string first $root. [$source getName]] == 0} {
          set clock $name
        }
      }
      if {$clock eq ""} {
        error "[$inst getName]/$pin is on no clock controller's tree"
      }
      set sta_pin [get_pins [$inst getName]/$pin]
      set arrival [get_property $sta_pin arrival_max_rise]
      lassign $window($clock) first mean last
      if {$arrival >= $first} continue
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set stem [string map {. _ [ _ ] _ \\ {}} [$inst getName]]_$pin
      insert_buffer -buffer_cell [lindex $memory_trim_cells 0] -load_pins $sta_pin \
        -location [list [expr {double($pin_x) / $dbu - $memory_trim_offset}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name ${stem}_trim -net_name ${stem}_trimmed
      set buffer [driver_of [$iterm getNet]]
      set best ""
      foreach cell $memory_trim_cells {
        replace_cell [$buffer getName] $cell
        set trimmed [get_property $sta_pin arrival_max_rise]
        if {$best eq "" || abs($trimmed - $mean) < abs([lindex $best 1] - $mean)} {
          set best [list $cell $trimmed]
        }
      }
      # A buffer that takes the pin past the registers' latest, or no nearer their mean, goes again.
      lassign $best cell trimmed
      if {$trimmed > $last || abs($trimmed - $mean) >= abs($arrival - $mean)} {
        set tree_net [[$buffer findITerm A] getNet]
        set trimmed_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $tree_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $trimmed_net
        set cell "none, [format %.1f $trimmed] ps with $cell"
        set trimmed [get_property $sta_pin arrival_max_rise]
      } else {
        replace_cell [$buffer getName] $cell
      }
      puts $trim_report [format "%-26s %-8s %9.1f %9.1f %9.1f %9.1f %9.1f  %s" [$inst getName]/$pin $clock $first \
        $mean $last $arrival $trimmed $cell]
    }
  }
  close $trim_report
  unset_case_analysis [get_ports {test_mode scan_en}]
}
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
