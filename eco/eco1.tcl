source flow/settings.tcl
set corners {slow fast}
stage_hook eco1
set ::clock_tree_built 1
set input_db $build_dir/eco/final.odb
source flow/load.tcl
source flow/procs.tcl
set eco_dir $build_dir/eco1
set reference $eco_dir/synth/dcoh.v
file mkdir $eco_dir

# START LAYOUT
# Registers are found by their RTL names, whatever suffix synthesis gave them.
set registers [dict create]
set start_cells 0
foreach inst [$block getInsts] {
  incr start_cells
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ ""} [$inst getName]]
  dict set registers [lindex [split $name $] 0] $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the start layout"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The names that synthesis gave the new registers in the patched RTL.
set channel [open $reference]
set reference_text [read $channel]
close $channel
proc reference_name {name} {
  foreach {line found} [regexp -all -inline -line {^\s*\w+_ASAP7_75t_\w+\s+\\?(\S+)\s*\($} $::reference_text] {
    set plain [string map {\\ ""} $found]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {
      return $found
    }
  }
  error "no register $name in $::reference"
}

set snap_req [register u_ring.snap_req]
set snap_ack_sync [register u_ring.u_snap_ack_sync.q]
set snapshot_bit [register {u_ring.snapshot[0]}]
set read_bit [register {u_ring.ring_out_data[0]}]
set link_sync [register u_cxl_rst_sync.u_first]

# The link reset pin's net as the existing synchronisers see it, behind the port buffer.
set link_reset [pin_net $link_sync RESETN]
set net $link_reset
while {[llength [$net getBTerms]] == 0} {
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    error "[$link_reset getName] does not come from a port through buffers"
  }
  set net [pin_net $driver A]
}
if {[[lindex [$net getBTerms] 0] getName] ne "rst_cxl_n"} {
  error "[$link_reset getName] comes from [[lindex [$net getBTerms] 0] getName], not rst_cxl_n"
}

# READ PATH OF STATUS BIT 0
# Of the gates that snapshot bit 0 feeds, the read multiplexer is the one whose cone reaches the read data register
# and not the snapshot's own hold path.
proc reached_registers {inst} {
  set found {}
  set queue [list $inst]
  set seen [dict create $inst 1]
  while {[llength $queue] && [dict size $seen] < 5000} {
    set queue [lassign $queue cell]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        if {[[$next getMaster] isSequential]} {
          lappend found [$next getName]
        } elseif {![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
  }
  return [lsort -unique $found]
}

set snapshot_net [pin_net $snapshot_bit QN]
set read_loads {}
foreach load [$snapshot_net getITerms] {
  if {![$load isInputSignal] || [[[$load getInst] getMaster] isSequential]} continue
  set reached [reached_registers [$load getInst]]
  if {[$read_bit getName] in $reached && [$snapshot_bit getName] ni $reached} {
    lappend read_loads $load
  }
}
if {[llength $read_loads] != 1} {
  error "snapshot bit 0 reaches the read data through [llength $read_loads] gates, not one"
}
set read_load [lindex $read_loads 0]
puts "read multiplexer of STATUS bit 0: [[$read_load getInst] getName]/[[$read_load getMTerm] getName]"

# RING CLOCK LEAF
# The new registers hang on the clk_ring leaf whose buffer stands nearest the ring node's handshake registers.
set node [center $snap_req]
set best ""
foreach cell [all_registers -clock clk_ring -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} continue
  set driver [driver_of $leaf]
  if {$driver eq ""} continue
  lassign [center $driver] x y
  set distance [expr {abs($x - [lindex $node 0]) + abs($y - [lindex $node 1])}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $leaf $driver]
  }
}
if {$best eq ""} {
  error "no clk_ring leaf found"
}
lassign $best distance ring_leaf leaf_buffer
puts "clock leaf [$ring_leaf getName], buffer [$leaf_buffer getName] at [expr {$distance / double($dbu)}] um"

# SCAN LINK
# The new registers join chain 7, the clk_ring chain, between two of its registers near the node. The link chosen is
# the one into the clk_ring register nearest the handshake whose scan input comes straight from another register.
set best ""
foreach cell [all_registers -clock clk_ring -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
  set before [driver_of [$scan_in getNet]]
  if {$before eq "" || [$before findITerm SI] eq "NULL"} continue
  lassign [center $inst] x y
  set distance [expr {abs($x - [lindex $node 0]) + abs($y - [lindex $node 1])}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $inst $before]
  }
}
if {$best eq ""} {
  error "no scan link between clk_ring registers found"
}
lassign $best distance chain_after chain_before
set chain_net [pin_net $chain_after SI]
set scan_enable [pin_net $chain_after SE]
puts "scan link [$chain_before getName] -> [$chain_after getName]"

# ROUTING STATE
# Incremental global routing follows the edits below, so that only the touched nets are routed again.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# NEW CELLS
proc add_cell {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  lappend ::added_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets [$net getName]
}

set added_cells {}
set touched_nets {}

set tie [add_cell TIEHIx1_ASAP7_75t_R eco1_tie_high]
set high [add_net eco1_high]
connect $tie H $high

# Link reset synchroniser on clk_ring, as the other reset pins have: asserted by the pin, released on the second edge.
set first [add_cell DFFASRHQNx1_ASAP7_75t_R u_cxl_rst_ring_sync.u_first]
set second [add_cell DFFASRHQNx1_ASAP7_75t_R u_cxl_rst_ring_sync.u_second]
set first_reset [add_net u_cxl_rst_ring_sync.first_reset]
set sync_out [add_net cxl_rst_ring_sync_n]
connect $first CLK $ring_leaf
connect $first D $high
connect $first RESETN $link_reset
connect $first SETN $high
connect $first QN $first_reset
connect $second CLK $ring_leaf
connect $second D $first_reset
connect $second RESETN $high
connect $second SETN $link_reset
connect $second QN $sync_out

# Registered link reset and the snapshot-taken flag, both scan registers of chain 7. Their QN pins give the
# complements.
set link_in [add_cell SDFHx1_ASAP7_75t_R [reference_name cxl_rst_in_ring_n]]
set current [add_cell SDFHx1_ASAP7_75t_R [reference_name u_ring.link_current]]
set link_in_inv [add_net cxl_rst_in_ring_n_inv]
set current_inv [add_net u_ring.link_current_inv]
set current_next [add_net u_ring.link_current_next]
connect $link_in CLK $ring_leaf
connect $link_in D $sync_out
connect $link_in QN $link_in_inv
connect $current CLK $ring_leaf
connect $current D $current_next
connect $current QN $current_inv

# The flag sets when the node takes a snapshot (acknowledge equal to request) and clears while the link is in reset:
# next = link_in & (current | !(snap_req ^ ack)).
set differ [add_cell XOR2x1_ASAP7_75t_R u_ring.eco1_snap_differ]
set snap_differ [add_net u_ring.snap_differ]
connect $differ A [pin_net $snap_req QN]
connect $differ B [pin_net $snap_ack_sync QN]
connect $differ Y $snap_differ
set next [add_cell AOI21x1_ASAP7_75t_R u_ring.eco1_link_current_next]
connect $next A1 $current_inv
connect $next A2 $snap_differ
connect $next B $link_in_inv
connect $next Y $current_next

# STATUS bit 0 reads snapshot & current & link_in, so its complement is the OR of the three complements.
set mask [add_cell OR3x1_ASAP7_75t_R u_ring.eco1_status_link_up]
set status_inv [add_net u_ring.status_link_up_inv]
connect $mask A $snapshot_net
connect $mask B $current_inv
connect $mask C $link_in_inv
connect $mask Y $status_inv
connect [$read_load getInst] [[$read_load getMTerm] getName] $status_inv

# Scan order: chain_before -> link_in -> current -> chain_after.
connect $link_in SI $chain_net
connect $link_in SE $scan_enable
connect $current SI $link_in_inv
connect $current SE $scan_enable
connect $chain_after SI $current_inv

# PLACEMENT
# Each new cell goes to the free sites nearest the mean of the placed cells that drive its data inputs or take its
# output. Clock, scan and reset nets are left out of that mean, since their far ends say nothing of where the cell
# belongs. Sites under filler count as free, and the filler there is removed. No other cell moves.
set rows [dict create]
set row_base ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  if {$row_base eq "" || [$box yMin] < $row_base} {
    set row_base [$box yMin]
  }
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set filler [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied [expr {$row_base + (($y - $row_base) / $row_height) * $row_height}] \
      [list [$box xMin] [$box xMax] $filler $inst]
  }
}

# Spans of a row segment that hold nothing but filler.
proc free_spans {y x0 x1} {
  set spans {}
  set start $x0
  set cells [expr {[dict exists $::occupied $y] ? [lsort -integer -index 0 [dict get $::occupied $y]] : {}}]
  foreach cell $cells {
    lassign $cell left right filler
    if {$filler || $right <= $x0 || $left >= $x1} continue
    if {$left > $start} {
      lappend spans [list $start $left]
    }
    set start [expr {max($start, $right)}]
  }
  if {$x1 > $start} {
    lappend spans [list $start $x1]
  }
  return $spans
}

set skipped_nets [list [$ring_leaf getName] [$scan_enable getName] [$link_reset getName]]
set removed_fillers {}
proc place_near {inst} {
  global rows occupied row_height row_base removed_fillers skipped_nets
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getName] in $skipped_nets} continue
    if {[[$iterm getMTerm] getName] in {CLK SI SE}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
      if {[$iterm isInputSignal] ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
      lassign [center $cell] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "[$inst getName] connects to no placed cell"
  }
  set target_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set target_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set width [[$inst getMaster] getWidth]
  set home [expr {$row_base + (($target_y - $row_base) / $row_height) * $row_height}]
  set best ""
  for {set offset 0} {$offset < 40} {incr offset} {
    foreach y [lsort -unique [list [expr {$home - $offset * $row_height}] [expr {$home + $offset * $row_height}]]] {
      if {![dict exists $rows $y]} continue
      foreach segment [dict get $rows $y] {
        lassign $segment x0 x1 orient site
        foreach span [free_spans $y $x0 $x1] {
          lassign $span left right
          set left [expr {$x0 + (($left - $x0 + $site - 1) / $site) * $site}]
          set last [expr {$x0 + (($right - $width - $x0) / $site) * $site}]
          if {$last < $left} continue
          set x [expr {$x0 + (($target_x - $width / 2 - $x0) / $site) * $site}]
          set x [expr {max($left, min($x, $last))}]
          set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $y $x $orient]
          }
        }
      }
    }
    if {$best ne "" && [lindex $best 0] < ($offset + 1) * $row_height} break
  }
  if {$best eq ""} {
    error "no free sites near [$inst getName]"
  }
  lassign $best cost y x orient
  set kept {}
  foreach cell [dict get $occupied $y] {
    lassign $cell left right filler other
    if {$filler && $left < $x + $width && $right > $x} {
      lappend removed_fillers [$other getName]
      odb::dbInst_destroy $other
    } else {
      lappend kept $cell
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend kept [list $x [expr {$x + $width}] 0 $inst]
  dict set occupied $y $kept
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Cells go in an order in which each finds a placed neighbour: from the read multiplexer back to the synchroniser.
set placed {}
foreach inst [list $mask $differ $next $current $link_in $second $first $tie] {
  lappend placed [list [$inst getName] [[$inst getMaster] getName] {*}[place_near $inst]]
}
if {[llength $placed] != [llength $added_cells]} {
  error "[llength $added_cells] cells added and [llength $placed] placed"
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ROUTING
# Only the nets whose pins changed lose their wires.
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
detailed_route -output_drc $eco_dir/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# TIMING OF THE NEW PATHS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set report [open $eco_dir/eco1.rpt w]
puts $report [format "cells_added %d fillers_removed %d nets_touched %d" [llength $added_cells] \
  [llength $removed_fillers] [llength $touched_nets]]
foreach entry $placed {
  puts $report [format "placed %-40s %-26s %8.3f %8.3f" {*}$entry]
}
puts $report "clock leaf [$ring_leaf getName]"
puts $report "scan link [$chain_before getName] -> [$chain_after getName]"
puts $report "read multiplexer [[$read_load getInst] getName]/[[$read_load getMTerm] getName]"
set endpoints {}
foreach inst [list $first $second $link_in $current $chain_after $read_bit] {
  foreach pin {D SI} {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend endpoints [get_pins [$inst getName]/$pin]
    }
  }
}
set failed 0
foreach corner $corners {
  foreach {kind check} {setup max hold min} {
    set worst ""
    foreach endpoint $endpoints {
      set path [find_timing_paths -to $endpoint -path_delay $check -corner $corner]
      if {![llength $path]} continue
      set slack [get_property [lindex $path 0] slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      error "no timed path to the new registers at $corner"
    }
    puts $report [format "%-5s %-5s worst slack on the new paths %8.1f ps" $corner $kind $worst]
    if {$worst < 0} {
      set failed 1
    }
  }
  puts $report [format "%-5s whole layout worst_setup_ps %8.1f worst_hold_ps %8.1f" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $report
if {$failed} {
  error "a new path misses timing: see $eco_dir/eco1.rpt"
}
if {[check_antennas -report_file $eco_dir/antennas.rpt] > 0} {
  error "antenna violations after the ECO: see $eco_dir/antennas.rpt"
}

# SCAN RECORD
# The chain record of the start layout with the two new registers after the link's first register.
set channel [open $build_dir/place/chains.txt]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set after_name [string map {\\ ""} [$chain_before getName]]
set record {}
set inserted 0
foreach line $lines {
  lappend record $line
  lassign $line chain name
  if {$chain == 7 && [string map {\\ ""} $name] eq $after_name} {
    lappend record "7 [$link_in getName]" "7 [$current getName]"
    incr inserted
  }
}
if {$inserted != 1} {
  error "[$chain_before getName] found $inserted times in chain 7 of the record"
}
set channel [open $eco_dir/chains.txt w]
puts $channel [join $record "\n"]
close $channel

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $fill_cells $eco_dir/final.v
