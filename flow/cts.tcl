source flow/settings.tcl
set corners {slow fast}
stage_hook cts
set input_db $build_dir/place/placed.odb
source flow/load.tcl
source flow/procs.tcl
file mkdir $build_dir/cts

# MEMORY CLOCK PINS
# The clock pins of the memories leave their nets before the trees are built, so that the tree builder balances
# the registers alone and puts no memory on a tree of its own. They are hung on the register trees afterwards.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set source [source_of $net]
    set clock ""
    foreach {name root} $domain_roots {
      if {$source ne "" && [string first $root. [$source getName]] == 0} {
        set clock $name
      }
    }
    if {$clock eq ""} {
      error "[$inst getName]/$pin is on no clock controller's tree"
    }
    lappend memory_pins [list $inst $pin $clock [$net getName]]
    $iterm disconnect
  }
}

# CLOCK TREES
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$cts_extra_args

# PORT BUDGETS
# Port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# The clock nets below a root net, breadth first, each with its driver and the places of its pins.
proc tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      set places [lmap pin [[$output getNet] getITerms] { center [[$pin getInst] getBBox] }]
      lappend found [list [$output getNet] $inst $places]
      lappend queue [$output getNet]
    }
  }
  return $found
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {![string match */CLK [get_full_name $pin]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}

# MEMORY CLOCKS ON THE REGISTER TREE
# Each memory clock pin gets a strong repeater at the tree net that feeds it, so the tree sees one small pin more
# and no long wire. The net is the one whose late arrival at the slow corner, with the repeater and its wire to the
# memory, comes nearest to memory_clock_lead ahead of the registers' mean. In run 04 the wire was priced at half its
# delay and only nets within 45 um were tried, which left the western column's pins, on the face away from the link
# tree, up to 24 ps late.
proc stem {name} {
  string map {. _ [ _ ] _ \\ {}} $name
}

proc tap_choice {inst pin root_name aim offset} {
  lassign [center [[$inst findITerm $pin] getBBox]] pin_x pin_y
  set best ""
  set best_error 1e9
  foreach candidate $::trees($root_name) {
    lassign $candidate net driver places
    set distance 1e9
    foreach place $places {
      lassign $place x y
      set gap [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $::dbu}]
      if {$gap < $distance} {
        set distance $gap
        set tap $place
      }
    }
    if {$distance > $::memory_clock_reach} continue
    set arrival [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] + $::memory_repeater_delay + \
      $::memory_wire_ps_per_um * $distance + $offset}]
    if {abs($arrival - $aim) < $best_error} {
      set best_error [expr {abs($arrival - $aim)}]
      set best [list $net $tap $arrival]
    }
  }
  if {$best eq ""} {
    error "no net of the tree from $root_name passes within $::memory_clock_reach um of [$inst getName]/$pin"
  }
  return $best
}

# Arrivals are read in functional mode, since clk_scan reaches the same pins through the clock muxes.
set_case_analysis 0 [get_ports {test_mode scan_en}]
foreach {clock root} $domain_roots {
  set means($clock) [mean_register_arrival $clock]
}
set repeaters {}
foreach item $memory_pins {
  lassign $item inst pin clock root_name
  if {![info exists trees($root_name)]} {
    set trees($root_name) [tree_nets [$block findNet $root_name]]
  }
  lassign [tap_choice $inst $pin $root_name [expr {$means($clock) - $memory_clock_lead}] 0] net tap predicted
  set name [$inst getName]
  [$inst findITerm $pin] connect $net
  insert_buffer -buffer_cell $memory_clock_repeater -load_pins [get_pins $name/$pin] \
    -location [lmap coordinate $tap { expr {double($coordinate) / $dbu} }] \
    -buffer_name [stem $name]_${pin}_repeater -net_name [stem $name]_$pin
  set repeater [driver_of [[$inst findITerm $pin] getNet]]
  lappend repeaters [list $inst $pin $clock $root_name $repeater $net $predicted]
}
detailed_placement
estimate_parasitics -placement

# For two rounds, a repeater whose pin misses its aim by more than twice memory_clock_tolerance moves to the net
# that suits it best once its own miss is counted in. The nets' arrivals lie 20 to 30 ps apart, so later rounds
# trim by the repeater's size, a step smaller where the pin is early and larger where it is late. The registers'
# mean is read again each round.
set sizes $memory_clock_sizes
for {set round 1} {$round <= 6} {incr round} {
  foreach {clock root} $domain_roots {
    set means($clock) [mean_register_arrival $clock]
  }
  set changed 0
  set next {}
  foreach item $repeaters {
    lassign $item inst pin clock root_name repeater net predicted
    set aim [expr {$means($clock) - $memory_clock_lead}]
    set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
    set miss [expr {$arrival - $aim}]
    if {$round <= 2 && abs($miss) > 2 * $memory_clock_tolerance} {
      set offset [expr {$arrival - $predicted}]
      lassign [tap_choice $inst $pin $root_name $aim $offset] better tap better_predicted
      if {$better ne $net} {
        set input [$repeater findITerm A]
        $input disconnect
        $input connect $better
        $repeater setLocation {*}$tap
        set net $better
        set predicted [expr {$better_predicted - $offset}]
        incr changed
      }
    } elseif {$round > 2 && abs($miss) > $memory_clock_tolerance} {
      set size [lsearch -exact $sizes [[$repeater getMaster] getName]]
      set size [expr {$miss < 0 ? $size - 1 : $size + 1}]
      if {$size >= 0 && $size < [llength $sizes]} {
        replace_cell [$repeater getName] [lindex $sizes $size]
        incr changed
      }
    }
    lappend next [list $inst $pin $clock $root_name $repeater $net $predicted]
  }
  set repeaters $next
  puts "memory clock round $round: $changed repeaters changed"
  if {!$changed && $round > 2} break
  detailed_placement
  estimate_parasitics -placement
}

set report [open $build_dir/cts/memory_clocks.rpt w]
puts $report [format "%-26s %-8s %9s %9s %9s %9s  %s" pin clock mean_ps aim_ps pin_ps lead_ps "tree net"]
foreach item $repeaters {
  lassign $item inst pin clock root_name repeater net
  set mean [mean_register_arrival $clock]
  set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
  puts $report [format "%-26s %-8s %9.1f %9.1f %9.1f %9.1f  %s" [$inst getName]/$pin $clock $mean \
    [expr {$mean - $memory_clock_lead}] $arrival [expr {$mean - $arrival}] [$net getName]]
}
close $report
unset_case_analysis [get_ports {test_mode scan_en}]

# PORT BUFFERS
puts "buffered [buffer_ports_at_logic $port_buffer] ports that meet logic"

# TIMING REPAIR
# Hold is repaired at both corners at once, with the kit's delay cells. The memories need their 50 ps of hold at
# every corner, and the margin covers the difference to sign-off's extraction.
repair_timing -setup -setup_margin 0
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
check_constraints $build_dir/cts/check_setup.rpt
set report [open $build_dir/cts/timing.rpt w]
report_slack $report {clk_cxl clk_fab clk_ring clk_scan}
foreach corner $corners {
  puts $report [format "%-9s worst_hold_ps %8.1f tns_ps %10.1f" $corner [worst_slack -min -corner $corner] \
    [total_negative_slack -min -corner $corner]]
}
close $report
report_design_area

write_db $build_dir/cts/cts.odb
write_def $build_dir/cts/cts.def
