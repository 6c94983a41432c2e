source flow/settings.tcl
source flow/procs.tcl
set input_db ""
source flow/load.tcl
stage_hook floorplan
file mkdir $build_dir/floorplan

proc um {value} { expr {round($value * $::dbu)} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# FABRIC DOMAIN
# The registers that clk_fab reaches through its controller, and the logic in front of their inputs back to other
# registers, macros or ports.
set fabric_cells [dict create]
set frontier {}
foreach register [all_registers -clock clk_fab -cells] {
  set inst [$block findInst [get_full_name $register]]
  dict set fabric_cells $inst 1
  lappend frontier $inst
}
if {![dict size $fabric_cells]} {
  error "clk_fab reaches no register"
}
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
      set driver [driver_of [$iterm getNet]]
      if {$driver eq "" || [dict exists $fabric_cells $driver]} continue
      set master [$driver getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      dict set fabric_cells $driver 1
      lappend next $driver
    }
  }
  set frontier $next
}

# AREA AFTER SCAN
set cell_area 0.0
set fabric_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
    continue
  }
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set master $twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $fabric_cells $inst]} {
    set fabric_area [expr {$fabric_area + $area}]
  }
}
if {[llength $macros] != 10} {
  error "expected ten $macro_master macros, found [llength $macros]"
}
set macro_master_db [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]
set macro_area [expr {10 * $macro_width * $macro_height}]

# OUTLINE
# The die is W by 2W. The core keeps core_margin on every side, and the keep-out's share of the core is not counted
# as room for cells: 2W^2 - 6mW + 4m^2 = (cells + macros) / utilisation + keep-out.
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set m $core_margin
set keepout_in_core [expr {($keepout_x2 - $m) * ($keepout_y2 - $m)}]
set needed [expr {($cell_area + $macro_area) / $utilisation + $keepout_in_core}]
# W takes the whole step nearest the exact figure, which keeps the starting utilisation within half a step of the
# target. Rounding up cost a whole step (about 1.1 points) when the figure lay just past a step.
set width [expr {(6 * $m + sqrt(4 * $m * $m + 8 * $needed)) / 4}]
set width [expr {round($width / $die_step) * $die_step}]
if {$die_width ne ""} {
  set width $die_width
}
set height [expr {2 * $width}]
set core [list $m $m [expr {$width - $m}] [expr {$height - $m}]]
lassign $core core_x1 core_y1 core_x2 core_y2

# Both columns stand on the keep-out's top edge, so no row beside them is cut short by it. They stand keepout_gap
# above it, because the memories' lowest pins lie 48 nm above their edge, too near the keep-out's wide M4 blockage
# for the router to reach them. A die too short for that splits the columns instead: the four data rows hang from
# the core's top edge, the command row stands on its bottom edge, and the rows between carry wires and cells across
# the columns.
if {$column_anchor eq "keepout"} {
  set column_bottom [snap_up [expr {$keepout_y2 + $keepout_gap}] $macro_pitch_y]
  set command_y $column_bottom
  set data_bottom [expr {$column_bottom + $macro_height}]
} else {
  set column_bottom [snap_up $core_y1 $macro_pitch_y]
  set command_y $column_bottom
  set data_bottom [expr {floor(($core_y2 - 4 * $macro_height) / $macro_pitch_y + 1e-9) * $macro_pitch_y}]
}
set column_top [expr {$data_bottom + 4 * $macro_height}]
if {$column_top > $core_y2 || $data_bottom < $command_y + $macro_height} {
  error "five macro rows from $command_y um do not fit below the core's top at $core_y2 um"
}

initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $site
source $platform_dir/openRoad/make_tracks.tcl

# KEEP-OUT
# Rows that reach into the keep-out, or lie within keepout_rows of its top, start again at its east edge. The grid's
# straps stop short of the keep-out, so a rail right on its edge would reach none.
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [um [expr {$keepout_y2 + $keepout_rows}]]} continue
  set name [$row getName]
  set origin_y [$box yMin]
  set start [um [snap_up $keepout_x2 $site_width]]
  set sites [expr {([$box xMax] - $start) / [um $site_width]}]
  set site_db [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_db $start $origin_y $orient HORIZONTAL $sites [um $site_width]
}
odb::dbBlockage_create $block [um $keepout_x1] [um $keepout_y1] [um $keepout_x2] [um $keepout_y2]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set layer_db [[ord::get_db_tech] findLayer $layer]
  odb::dbObstruction_create $block $layer_db [um $keepout_x1] [um $keepout_y1] [um $keepout_x2] [um $keepout_y2]
}

# MACRO COLUMNS
# The fabric logic takes the strip west of the columns at fabric_density, and a pin channel separates it from the
# western column. Rows from the top: data 0 and 4, 1 and 5, 2 and 6, 3 and 7, then the command memories. In a split
# floorplan the strip runs from the keep-out's top to the core's top.
if {$column_anchor eq "keepout"} {
  set fabric_height [expr {$core_y2 - $column_bottom}]
} else {
  set fabric_height [expr {$core_y2 - $keepout_y2}]
}
set fabric_width [expr {$fabric_area / $fabric_density / $fabric_height}]
set west_x [expr {$core_x1 + max($fabric_width + $pin_channel, $row_min_width + $site_width)}]
# The columns keep one place on the step common to the sites and the M5 tracks. Three other places on that step
# left hundreds of router markers among the densest memory pins, and this one routed clean at both die sizes tried.
proc column_place {x} {
  expr {[snap_up [expr {$x - $::macro_offset_x}] $::macro_pitch_x] + $::macro_offset_x}
}
set west_x [column_place $west_x]
set east_x [expr {$west_x + $macro_width}]
set east_face [expr {$east_x + $macro_width}]
# A command row that reaches below the keep-out's top moves east, so that its western pin channel stays clear of it.
set command_west_x $west_x
if {$command_y < $keepout_y2} {
  set command_west_x [column_place [expr {max($west_x, $keepout_x2 + $pin_channel)}]]
}
set command_face [expr {$command_west_x + 2 * $macro_width}]
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {(data|cmd)_ram} $name -> kind] || ![regexp {\[(\d+)} $name -> index]} {
    error "cannot tell which memory $name is"
  }
  if {$kind eq "data"} {
    set row [expr {$index % 4}]
    set column [expr {$index / 4}]
  } else {
    set row 4
    set column $index
  }
  set y [expr {$row == 4 ? $command_y : $data_bottom + (3 - $row) * $macro_height}]
  set x [expr {$row == 4 ? $command_west_x : $west_x}]
  dict set macro_rows $kind$index [list $y [expr {$y + $macro_height}]]
  if {$column == 0} {
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list [expr {$x + $macro_width}] $y] -orientation MY -exact
  }
  $inst setPlacementStatus FIRM
}

# Every macro lies in the core, clear of the keep-out and of the others, with its pins on M4 tracks.
set track_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $edges x1 y1 x2 y2
  if {$x1 < [um $core_x1] || $y1 < [um $core_y1] || $x2 > [um $core_x2] || $y2 > [um $core_y2]} {
    error "[$inst getName] leaves the core"
  }
  if {$x1 < [um $keepout_x2] && $y1 < [um $keepout_y2]} {
    error "[$inst getName] overlaps the keep-out"
  }
  if {$y1 % $track_pitch != 0 || [$inst getOrient] ni {R0 MY}} {
    error "[$inst getName] is off the track grid or turned"
  }
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
      error "[$inst getName] overlaps another macro"
    }
  }
  lappend boxes $edges
}

# Pin channels stay free for the global placer. Legalisation may still put hold and escape buffers there.
if {$command_west_x == $west_x} {
  set blocks [list $west_x $east_face $column_bottom $column_top]
} else {
  set blocks [list $west_x $east_face $data_bottom $column_top \
    $command_west_x $command_face $command_y [expr {$command_y + $macro_height}]]
}
foreach {west east low high} $blocks {
  foreach {x1 x2} [list [expr {$west - $pin_channel}] $west $east [expr {$east + $pin_channel}]] {
    set channel [odb::dbBlockage_create $block [um $x1] [um $low] [um $x2] [um $high]]
    $channel setSoft
  }
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# PINS
# Each edge's pins go to the free track nearest their aim, in order, at least pin_pitch apart.
proc place_edge_pins {edge layer aims} {
  set die [[ord::get_db_block] getDieArea]
  set dbu $::dbu
  set pitch $::pin_pitch
  set track 0.048                    ;# M4 and M5 share pitch and offset
  set offset 0.012
  set last -1e9
  foreach pair [lsort -real -index 1 $aims] {
    lassign $pair port aim
    set slot [expr {$offset + round(($aim - $offset) / $track) * $track}]
    if {$slot < $last + $pitch - 1e-6} {
      set slot [expr {$last + $pitch}]
    }
    set last $slot
    switch $edge {
      west { set location [list 0 $slot] }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $slot] }
      north { set location [list $slot [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
}

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc spread {ports low high} {
  set aims {}
  set count [llength $ports]
  set step [expr {($high - $low) / max($count, 1)}]
  set index 0
  foreach port $ports {
    lappend aims [list $port [expr {$low + ($index + 0.5) * $step}]]
    incr index
  }
  return $aims
}

# Row r of data pins holds the line bits of memories r and r+4, interleaved in bit order like the macros' own pins.
proc line_aims {name} {
  set aims {}
  for {set row 0} {$row < 4} {incr row} {
    lassign [dict get $::macro_rows data$row] low high
    set ports {}
    for {set bit 0} {$bit < 64} {incr bit} {
      lappend ports "$name\[[expr {64 * $row + $bit}]\]" "$name\[[expr {64 * ($row + 4) + $bit}]\]"
    }
    lappend aims {*}[spread $ports $low $high]
  }
  return $aims
}

# West: clk_fab and rst_fab_n just above the keep-out, the AXI controls beside the command memories, the write
# data beside the data memories.
set west_controls [list clk_fab rst_fab_n axi_awvalid axi_awready {*}[bits axi_awid 4] {*}[bits axi_awaddr 52] \
  {*}[bits axi_awlen 8] {*}[bits axi_awsize 3] {*}[bits axi_awburst 2] axi_awuser axi_wvalid axi_wready axi_wlast \
  axi_wuser {*}[bits axi_wstrb 64] axi_bvalid axi_bready {*}[bits axi_bid 4] {*}[bits axi_bresp 2]]
lassign [dict get $macro_rows cmd0] low high
set low [expr {max($low, [snap_up [expr {$keepout_y2 + $keepout_gap}] $macro_pitch_y])}]
place_edge_pins west $edge_pin_layer [list {*}[spread $west_controls $low $high] {*}[line_aims axi_wdata]]

# East: the line data beside the data memories, clk_cxl and rst_cxl_n at mid height, the other channels below the
# data rows.
set east_controls {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[regexp {^(d2h|h2d)_} $name] && ![string match d2h_data_data* $name]} {
    lappend east_controls $name
  }
}
set east_controls [lsort -dictionary $east_controls]
lassign [dict get $macro_rows data3] low
set middle [expr {$height / 2}]
set east_aims [list [list clk_cxl $middle] [list rst_cxl_n [expr {$middle + $pin_pitch}]]]
lappend east_aims {*}[spread $east_controls $core_y1 $low]
set line [line_aims d2h_data_data]
# A derivative keeps the release's order along the edge: the data row at mid height spreads its first pins below
# clk_cxl and the rest above rst_cxl_n, so that line_pins_below_clock of the line pins lie below the clock.
if {$line_pins_below_clock ne ""} {
  set line [lsort -real -index 1 $line]
  for {set row 0} {$row < 4} {incr row} {
    lassign [dict get $macro_rows data$row] row_low row_high
    if {$row_low <= $middle && $middle < $row_high} break
  }
  set lower {}
  set upper {}
  set ranked 0
  set respread {}
  foreach aim $line {
    lassign $aim port y
    if {$y >= $row_low && $y < $row_high} {
      lappend [expr {$ranked < $line_pins_below_clock ? "lower" : "upper"}] $port
    } else {
      lappend respread $aim
    }
    if {$y < $row_high} {
      incr ranked
    }
  }
  set line [list {*}$respread {*}[spread $lower $row_low [expr {$middle - 2 * $pin_pitch}]] \
    {*}[spread $upper [expr {$middle + 3 * $pin_pitch}] $row_high]]
}
foreach aim $line {
  lassign $aim port y
  if {abs($y - $middle) < 2 * $pin_pitch} {
    set y [expr {$y < $middle ? $middle - 2 * $pin_pitch : $middle + 3 * $pin_pitch}]
  }
  lappend east_aims [list $port $y]
}
place_edge_pins east $edge_pin_layer $east_aims

# North: fabric chains over the fabric strip, test controls over the columns, the ring in the middle of the link
# region with its chain, and the link chains spread over the rest.
set fabric_chains {}
set link_chains {}
dict for {clock chains} $chain_domains {
  foreach chain $chains {
    set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    switch $clock {
      clk_fab { lappend fabric_chains {*}$pair }
      clk_ring { set ring_chain $pair }
      default { lappend link_chains {*}$pair }
    }
  }
}
set ring_ports [list clk_ring rst_ring_n {*}$ring_chain]
foreach port [$block getBTerms] {
  if {[regexp {^ring_(in|out)_} [$port getName]]} {
    lappend ring_ports [$port getName]
  }
}
set link_x [expr {$east_face + $pin_channel}]
set ring_width [expr {[llength $ring_ports] * 2 * $pin_pitch}]
set north_aims [spread $fabric_chains $core_x1 [expr {$west_x - $pin_channel}]]
lappend north_aims {*}[spread {test_mode scan_en clk_scan} $west_x $east_face]
lappend north_aims {*}[spread [lsort -dictionary $ring_ports] $link_x [expr {$link_x + $ring_width}]]
lappend north_aims {*}[spread $link_chains [expr {$link_x + $ring_width}] $core_x2]
place_edge_pins north $north_pin_layer $north_aims

set unplaced {}
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

# REPORT
set report [open $build_dir/floorplan/floorplan.rpt w]
puts $report [format "die_um %.3f %.3f" $width $height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" {*}$core]
puts $report [format "cell_area_after_scan_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "fabric_cells %d" [dict size $fabric_cells]]
puts $report [format "fabric_area_um2 %.1f" $fabric_area]
puts $report [format "fabric_width_um %.2f" $fabric_width]
puts $report [format "columns_x_um %.3f %.3f %.3f" $west_x $east_x $east_face]
puts $report [format "columns_y_um %.3f %.3f" $column_bottom $column_top]
puts $report [format "data_rows_y_um %.3f" $data_bottom]
puts $report [format "command_row_x_um %.3f %.3f" $command_west_x $command_face]
puts $report [format "utilisation %.4f" [expr {($cell_area + $macro_area) / (($core_x2 - $core_x1) * ($core_y2 - $core_y1) - $keepout_in_core)}]]
close $report

write_db $build_dir/floorplan/floorplan.odb
