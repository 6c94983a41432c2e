source flow/settings.tcl
set placed [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/place/placed.def"}]
set region_limit 0.70
set bin 10.0

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $placed
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }

# REGIONS
# Fabric strip west of the columns, the two pin channels, the strip under the columns, and the link region.
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x1 core_y1 core_x2 core_y2
# The regions follow the top row of macros. A split floorplan's command row may stand further east.
set top -1e9
set bottom 1e9
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set box [$inst getBBox]
  if {[um [$box yMin]] > $top} {
    set top [um [$box yMin]]
  }
  set bottom [expr {min($bottom, [um [$box yMin]])}]
  lappend spans [list [um [$box yMin]] [um [$box yMax]] [um [$box xMin]] [um [$box xMax]]]
}
if {![llength $spans]} {
  puts "FAULT no macros in $placed"
  exit 1
}
set west 1e9
set east -1e9
foreach span $spans {
  lassign $span low high x1 x2
  if {$low == $top} {
    set west [expr {min($west, $x1)}]
    set east [expr {max($east, $x2)}]
  }
}
# Split columns leave rows between the command row and the data rows.
set gap {}
set reach $bottom
foreach span [lsort -real -index 0 $spans] {
  lassign $span low high
  if {$low > $reach + 1.0} {
    set gap [list $reach $low]
  }
  set reach [expr {max($reach, $high)}]
}
set command_east $east
foreach span $spans {
  lassign $span low high x1 x2
  if {$low == $bottom} {
    set command_east [expr {max($command_east, $x2)}]
  }
}
set regions [list \
  fabric [list $core_x1 [expr {max($bottom, [lindex $keepout 3])}] [expr {$west - $pin_channel}] $core_y2] \
  west_channel [list [expr {$west - $pin_channel}] $bottom $west $core_y2] \
  east_channel [list $east $core_y1 [expr {$east + $pin_channel}] $core_y2] \
  link [list [expr {$east + $pin_channel}] $core_y1 $core_x2 $core_y2]]
if {$bottom > $core_y1 + 1.0} {
  lappend regions under_columns [list [lindex $keepout 2] $core_y1 $east $bottom]
}
if {[llength $gap]} {
  lappend regions between_rows [list $west [lindex $gap 0] $east [lindex $gap 1]]
  lappend regions beside_commands [list [lindex $keepout 2] $core_y1 [expr {$command_east + $pin_channel}] [lindex $gap 0]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {max(0, min($ax2, $bx2) - max($ax1, $bx1)) * max(0, min($ay2, $by2) - max($ay1, $by1))}
}

# Row area and cell area of each region and each bin. A cell counts where its centre lies.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + $area}]
  lappend cells [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $area]
}
lassign $keepout kx1 ky1 kx2 ky2
set free_core [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) - [overlap $keepout [list $core_x1 $core_y1 $core_x2 $core_y2]]}]
puts [format "utilisation %.4f (cells and taps %.1f um2, macros %.1f um2, core less keep-out %.1f um2)" \
  [expr {($cell_area + $macro_area) / $free_core}] $cell_area $macro_area $free_core]

# DENSITY BY REGION
# Seen to fail on a copy of a placed DEF with the rows of most of the link region removed.
set over 0
puts [format "%-14s %10s %10s %8s" region rows_um2 cells_um2 density]
foreach {name box} $regions {
  set room 0.0
  foreach row $rows {
    set room [expr {$room + [overlap $row $box]}]
  }
  set used 0.0
  lassign $box x1 y1 x2 y2
  foreach cell $cells {
    lassign $cell x y area
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set used [expr {$used + $area}]
    }
  }
  set density [expr {$room > 0 ? $used / $room : 0}]
  puts [format "%-14s %10.1f %10.1f %8.3f" $name $room $used $density]
  if {$density > $region_limit} {
    puts [format "FAULT %s at %.3f, over %.2f" $name $density $region_limit]
    incr over
  }
}

# DENSEST BINS
# Square bins of side bin, each with its density over its rows.
foreach cell $cells {
  lassign $cell x y area
  set key [expr {int(($x - $core_x1) / $bin)}],[expr {int(($y - $core_y1) / $bin)}]
  set filled($key) [expr {[info exists filled($key)] ? $filled($key) + $area : $area}]
}
set bins {}
for {set i 0} {$core_x1 + $i * $bin < $core_x2} {incr i} {
  for {set j 0} {$core_y1 + $j * $bin < $core_y2} {incr j} {
    set x [expr {$core_x1 + $i * $bin}]
    set y [expr {$core_y1 + $j * $bin}]
    set room 0.0
    foreach row $rows {
      set room [expr {$room + [overlap $row [list $x $y [expr {$x + $bin}] [expr {$y + $bin}]]]}]
    }
    if {$room < 0.25 * $bin * $bin || ![info exists filled($i,$j)]} continue
    lappend bins [list [expr {$filled($i,$j) / $room}] $x $y]
  }
}
puts "densest bins of $bin um:"
foreach item [lrange [lsort -real -decreasing -index 0 $bins] 0 4] {
  puts [format "  %.3f at (%.1f, %.1f)" {*}$item]
}
if {$over} {
  puts "report_density: fail"
  exit 1
}
puts "report_density: pass"
