# SPARE CELLS
# Groups of the kit's common cells for a later metal-only change, made once the chains are stitched so that none
# joins a chain. Each group ties its inputs to its own tie cells and leaves its outputs open. Detailed placement then
# legalises them with the rest.
set spare_nets {}
set spare_cells {}

proc spare_group {name x y} {
  set block [ord::get_db_block]
  set dbu $::dbu
  set low [odb::dbNet_create $block ${name}_lo]
  set high [odb::dbNet_create $block ${name}_hi]
  lappend ::spare_nets ${name}_lo ${name}_hi
  set offset 0
  foreach {role master_name} [list tielo $::spare_tie_low tiehi $::spare_tie_high {*}$::spare_roles] {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no spare cell $master_name"
    }
    set inst [odb::dbInst_create $block $master ${name}_$role]
    $inst setLocation [expr {round($x * $dbu) + $offset}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set iterm [$inst findITerm [$mterm getName]]
      switch [$mterm getIoType] {
        INPUT {
          # The flip-flop's set and reset stay inactive, every other input low.
          set net [expr {[$mterm getName] in {SETN RESETN} ? $high : $low}]
          $iterm connect $net
        }
        OUTPUT {
          if {$role eq "tielo"} {
            $iterm connect $low
          } elseif {$role eq "tiehi"} {
            $iterm connect $high
          }
        }
      }
    }
    if {$role ne "dff"} {
      lappend ::spare_cells ${name}_$role
    }
  }
  $high setSigType SIGNAL
  $low setSigType SIGNAL
  return [list $x $y]
}

# FREE SPOTS
# A lattice point counts when it lies on a row and clear of the macros, their pin channels and the keep-out.
proc on_free_row {x y} {
  set block [ord::get_db_block]
  set px [expr {round($x * $::dbu)}]
  set py [expr {round($y * $::dbu)}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$px >= [$box xMin] && $px < [$box xMax] && $py >= [$box yMin] && $py < [$box yMax]} {
      return 0
    }
  }
  # The rows between split macro rows are the narrowest region, so the lattice leaves them to the cover below.
  set west 1e12
  set east -1e12
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
  }
  set halo [expr {round(($::pin_channel + $::macro_halo) * $::dbu)}]
  if {$px >= $west - $halo && $px < $east + $halo} {
    return 0
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$px >= [$box xMin] && $px < [$box xMax] - round(6 * $::dbu) && $py >= [$box yMin] && $py < [$box yMax]} {
      return [expr {double([$box yMin]) / $::dbu}]
    }
  }
  return 0
}

# LATTICE
set core_box [$block getCoreArea]
set core_x1 [expr {double([$core_box xMin]) / $dbu}]
set core_y1 [expr {double([$core_box yMin]) / $dbu}]
set core_x2 [expr {double([$core_box xMax]) / $dbu}]
set core_y2 [expr {double([$core_box yMax]) / $dbu}]
set groups {}
set index 0
for {set y [expr {$core_y1 + $spare_pitch / 2}]} {$y < $core_y2} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {$core_x1 + $spare_pitch / 2}]} {$x < $core_x2} {set x [expr {$x + $spare_pitch}]} {
    set row_y [on_free_row $x $y]
    if {$row_y == 0} continue
    lappend groups [spare_group [format "spare_g%02d" $index] $x $row_y]
    incr index
  }
}

# COVER
# A register farther than spare_reach_plan from every group gets a group of its own beside it. Legalisation moves the
# cells a little, and the spare check allows spare_reach on the final layout.
proc nearest_group {x y} {
  set best 1e9
  foreach group $::groups {
    lassign $group gx gy
    set best [expr {min($best, hypot($x - $gx, $y - $gy))}]
  }
  return $best
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  if {[nearest_group $x $y] <= $spare_reach_plan} continue
  set row_y [on_free_row $x $y]
  if {$row_y == 0} {
    set row_y [expr {double([$box yMin]) / $dbu}]
  }
  lappend groups [spare_group [format "spare_g%02d" $index] $x $row_y]
  incr index
}

# CLOCK CONTROLLERS
# One group beside each controller's two-bit pulse counter, whose two AND gates can clear it outside test mode.
foreach controller $spare_controllers {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match "$controller.pulses_left*" [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {double([$box xMin]) / $dbu}]
      lappend ys [expr {double([$box yMin]) / $dbu}]
    }
  }
  if {[llength $xs] != 2} {
    error "$controller has [llength $xs] pulse counter flip-flops, not two"
  }
  set x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
  set y [lindex $ys 0]
  spare_group "spare_[string map {u_ {}} $controller]" $x $y
}

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The constraints that the stage read before the spares existed hold their clock pins now.
source $constraint_dir/spares.sdc

# KEPT FROM REPAIR
# Repair leaves the spares and their tie nets alone. The flip-flops stay free, because the clock tree builder stops at
# a register that it may not touch.
set_dont_touch [get_cells $spare_cells]
set_dont_touch [get_nets $spare_nets]
puts [format "spares: %d groups, %d cells" [expr {[llength $spare_nets] / 2}] \
  [expr {[llength $spare_nets] / 2 * ([llength $spare_roles] / 2 + 2)}]]
