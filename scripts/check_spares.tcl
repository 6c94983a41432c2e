source flow/settings.tcl
set final [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/eco/final.def"}]
set record [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$build_dir/place/chains.txt"}]

set faults {}
proc fault {text} {
  lappend ::faults $text
}
proc fail {} {
  foreach text [lrange $::faults 0 49] {
    puts "FAULT $text"
  }
  if {[llength $::faults] > 50} {
    puts "[llength $::faults] faults, the first 50 above"
  }
  puts "check_spares: fail"
  exit 1
}
proc stop {text} {
  fault $text
  fail
}

if {$spare_pitch eq "" || ![info exists spare_controller_reach]} {
  stop "the settings hold no spare cells, FLOW_VARIANT_SETTINGS must name the derivative's"
}
foreach file [list $final $record] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $final
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# CHAIN RECORD
set chained {}
set channel [open $record]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
    close $channel
    stop "line $number of $record is not a chain and a register: $line"
  }
  if {[$block findInst $name] eq "NULL"} {
    fault "the chain record names $name, which the layout lacks"
  }
  dict set chained $name $chain
}
close $channel
if {[dict size $chained] == 0} {
  stop "$record holds no registers"
}

# REGISTERS AND SPARE GROUPS
# Taps, fill and macros are not logic and do not count.
set roles [dict create tielo $spare_tie_low tiehi $spare_tie_high {*}$spare_roles]
set groups {}
set cells 0
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [$master isBlock]} continue
  incr cells
  set name [$inst getName]
  if {![string match spare_* $name]} {
    if {[$master isSequential]} {
      lappend registers $inst
    }
    continue
  }
  if {![regexp {^(spare_.+)_([a-z0-9]+)$} $name -> group role] || ![dict exists $roles $role]} {
    fault "$name is named as a spare but has no spare role"
    continue
  }
  if {[dict exists $groups $group $role]} {
    fault "$group has two cells of role $role"
  }
  dict set groups $group $role $inst
}
if {[dict size $groups] == 0} {
  stop "no spare groups in $final"
}
if {[llength $registers] == 0} {
  stop "no registers in $final"
}

# GROUP TABLE
set spares 0
set centroids {}
puts [format "%-16s %5s %8s %8s" group cells "x (um)" "y (um)"]
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  dict for {role inst} $members {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [dict size $members]
  incr spares $count
  dict set centroids $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  puts [format "%-16s %5d %8.2f %8.2f" $group $count {*}[dict get $centroids $group]]
  dict for {role master_name} $roles {
    if {![dict exists $members $role]} {
      fault "$group has no $role"
      continue
    }
    set found [[[dict get $members $role] getMaster] getName]
    if {$found ne $master_name} {
      fault "${group}_$role is $found, not $master_name"
    }
  }
}
set share [expr {100.0 * $spares / $cells}]
puts [format "%d groups, %d spare cells of %d, %.2f%%" [dict size $groups] $spares $cells $share]
foreach controller $spare_controllers {
  if {![dict exists $groups "spare_[string map {u_ {}} $controller]"]} {
    fault "$controller has no spare group"
  }
}

# CLOCK NETS
# Every net from which a register's clock pin is reached. Through a register or clock gate only its clock input leads
# on, so that the enable and data cones stay out.
set clock_nets {}
set pending {}
foreach inst $registers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend pending [$iterm getNet]
    }
  }
}
while {[llength $pending]} {
  set next {}
  foreach net $pending {
    if {$net eq "NULL" || [dict exists $clock_nets $net]} continue
    dict set clock_nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && (![$master isSequential] || [[$input getMTerm] getSigType] eq "CLOCK")} {
          lappend next [$input getNet]
        }
      }
    }
  }
  set pending $next
}
if {[dict size $clock_nets] == 0} {
  stop "no register clock pin is on a net"
}

# CONNECTIONS
# A metal-only change lists the spares that it put to use. Each of those must be wired in, off its group's ties and
# with a load, and every other spare must stand as it was made.
if {![info exists spares_used]} {
  set spares_used {}
}
set used {}
foreach name $spares_used {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^(spare_.+)_([a-z0-9]+)$} $name -> group role] || ![dict exists $groups $group $role]} {
    fault "$name is listed as a used spare but is no spare of the layout"
    continue
  }
  dict set used $name 1
  set low [$block findNet ${group}_lo]
  set high [$block findNet ${group}_hi]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin $name/[$mterm getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq $low || $net eq $high} {
      fault "$pin is listed as used but is [expr {$net eq "NULL" ? "open" : "on its group's tie"}]"
    } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      fault "$pin is listed as used but drives nothing"
    }
  }
  puts "used spare: $name, listed"
}
dict for {group members} $groups {
  set low [$block findNet ${group}_lo]
  set high [$block findNet ${group}_hi]
  foreach net [list $low $high] suffix {lo hi} {
    if {$net eq "NULL"} {
      fault "$group has no net ${group}_$suffix"
      continue
    }
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![string match ${group}_* $name] || [dict exists $used $name]} {
        fault "${group}_$suffix reaches $name/[[$iterm getMTerm] getName]"
      }
    }
  }
  dict for {role inst} $members {
    if {[dict exists $used [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$inst getName]/[$mterm getName]
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $clock_nets $net]} {
        fault "$pin is on clock net [$net getName]"
      }
      if {[$iterm isInputSignal]} {
        set want [expr {[$mterm getName] in {SETN RESETN} ? $high : $low}]
      } elseif {$role eq "tielo"} {
        set want $low
      } elseif {$role eq "tiehi"} {
        set want $high
      } else {
        set want NULL
      }
      if {$net ne $want} {
        set have [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        set need [expr {$want eq "NULL" ? "no net" : [$want getName]}]
        fault "$pin is on $have, not $need"
      }
    }
    if {[dict exists $chained [$inst getName]]} {
      fault "[$inst getName] is in scan chain [dict get $chained [$inst getName]] of the record"
    }
    if {[$inst findITerm SI] ne "NULL" || [$inst findITerm SE] ne "NULL"} {
      fault "[$inst getName] is a scan flip-flop, [[$inst getMaster] getName]"
    }
  }
}

# REACH OF THE REGISTERS
set worst 0.0
set worst_register ""
set far 0
foreach inst $registers {
  lassign [centre $inst] x y
  set nearest 1e9
  dict for {group centroid} $centroids {
    lassign $centroid group_x group_y
    set nearest [expr {min($nearest, hypot($x - $group_x, $y - $group_y))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_register [$inst getName]
  }
  if {$nearest > $spare_reach} {
    incr far
    fault [format "%s at %.2f %.2f is %.2f um from the nearest spare group, over %.1f" \
      [$inst getName] $x $y $nearest $spare_reach]
  }
}
puts [format "worst register %s, %.2f um from the nearest group (%d registers, %d beyond %.1f um)" \
  $worst_register $worst [llength $registers] $far $spare_reach]

# CLOCK CONTROLLERS
foreach controller $spare_controllers {
  set group "spare_[string map {u_ {}} $controller]"
  set counter {}
  foreach inst $registers {
    if {[string match "$controller.pulses_left*" [$inst getName]]} {
      lappend counter [centre $inst]
    }
  }
  if {[llength $counter] != 2} {
    fault "$controller has [llength $counter] pulse counter flip-flops, not two"
    continue
  }
  if {![dict exists $centroids $group]} continue
  lassign $counter first second
  set x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
  set y [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
  lassign [dict get $centroids $group] group_x group_y
  set distance [expr {hypot($x - $group_x, $y - $group_y)}]
  puts [format "%s: %.2f um from its pulse counter" $group $distance]
  if {$distance > $spare_controller_reach} {
    fault [format "%s is %.2f um from the pulse counter of %s, over %.1f" $group $distance $controller \
      $spare_controller_reach]
  }
}

# Seen to fail on copies of a placed DEF with one group's NAND2 removed and with one group moved into the keep-out,
# and on a chain record that holds a spare flip-flop.
if {[llength $faults]} {
  fail
}
puts [format "check_spares: pass, %d groups, %.2f%% of the cells, worst register %.2f um from a group, %d used" \
  [dict size $groups] $share $worst [dict size $used]]
