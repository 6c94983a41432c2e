source flow/settings.tcl
set handoff_dir $build_dir/handoff
set modes {func shift capture}
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "fault: $text"
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# PORTS OF THE NETLIST
set netlist [read_text $handoff_dir/dcoh.v]
set ports {}
foreach {line direction msb lsb name} [regexp -all -line -inline {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $netlist] {
  if {$msb eq ""} {
    dict set ports $name $direction
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    dict set ports "$name\[$bit\]" $direction
  }
}
set logical_cells [regexp -all -line {^ (\S+) +(\S+) +\(} $netlist]
unset netlist
puts "netlist: [dict size $ports] ports, $logical_cells cells"
if {[dict size $ports] == 0 || $logical_cells == 0} {
  fault "no ports or cells found in $handoff_dir/dcoh.v"
}

# NETLIST WITH FILL AND TAP CELLS
# Read for its structure only, without cell timing.
suppress_message ORD 2011
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_verilog $handoff_dir/dcoh_physical.v
link_design dcoh
set block [ord::get_db_block]
set counts {}
set unpowered 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} {
    dict incr counts fill
  } elseif {$master eq $tap_master} {
    dict incr counts tap
  } else {
    dict incr counts logic
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
set fills [expr {[dict exists $counts fill] ? [dict get $counts fill] : 0}]
set taps [expr {[dict exists $counts tap] ? [dict get $counts tap] : 0}]
puts "physical netlist: [dict get $counts logic] cells, $taps tap cells, $fills fill cells"
if {[dict get $counts logic] != $logical_cells} {
  fault "the physical netlist has [dict get $counts logic] cells besides fill and taps, the netlist $logical_cells"
}
if {!$fills || !$taps} {
  fault "the physical netlist has no fill or no tap cells"
}
if {$unpowered} {
  fault "$unpowered supply pins unconnected in the physical netlist"
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ni {VDD VSS} && ![dict exists $ports $name]} {
    fault "physical netlist port $name is not in the netlist"
  }
}
if {[llength [$block getBTerms]] != [dict size $ports] + 2} {
  fault "the physical netlist has [llength [$block getBTerms]] ports, not [dict size $ports] and the two supplies"
}

# LEF
read_lef $handoff_dir/dcoh.lef
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster dcoh]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "handoff_views: $handoff_dir/dcoh.lef has no macro dcoh"
}
set width [$master getWidth]
set height [$master getHeight]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] keep_x1 keep_y1 keep_x2 keep_y2

proc in_keepout {box} {
  expr {[$box xMin] < $::keep_x2 && [$box xMax] > $::keep_x1 && [$box yMin] < $::keep_y2 && [$box yMax] > $::keep_y1}
}

set edges {}
set supply {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend supply "$name [[$box getTechLayer] getName]" 1
        if {[in_keepout $box]} {
          fault "supply pin $name has a shape in the keep-out"
        }
      }
    }
    continue
  }
  if {![dict exists $ports $name]} {
    fault "LEF pin $name is not a port of the netlist"
    continue
  }
  set io [string tolower [$mterm getIoType]]
  if {$io ne [dict get $ports $name]} {
    fault "LEF pin $name is $io, the netlist's port [dict get $ports $name]"
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == 0} {
        set edge west
      } elseif {[$box xMax] == $width} {
        set edge east
      } elseif {[$box yMax] == $height} {
        set edge north
      } elseif {[$box yMin] == 0} {
        set edge south
      } else {
        fault "LEF pin $name has a shape off the edges"
        continue
      }
      if {[in_keepout $box]} {
        fault "LEF pin $name has a shape in the keep-out"
      }
      dict incr edges "$edge $layer"
    }
  }
  if {!$shapes} {
    fault "LEF pin $name has no shape"
  }
  dict set ports $name [list [dict get $ports $name] lef]
}
dict for {name value} $ports {
  if {[lindex $value 1] ne "lef"} {
    fault "port $name has no LEF pin"
  }
}
foreach name {VDD VSS} {
  foreach layer {M8 M9} {
    if {![dict exists $supply "$name $layer"]} {
      fault "no $name pin on $layer"
    }
  }
}

# Obstructions cover the whole die less the keep-out on each signal layer, and nothing lies in the keep-out.
set obstructed {}
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  if {[in_keepout $obstruction]} {
    fault "obstruction on $layer in the keep-out"
  }
  if {[$obstruction xMin] < 0 || [$obstruction yMin] < 0 || [$obstruction xMax] > $width || [$obstruction yMax] > $height} {
    fault "obstruction on $layer beyond the outline"
  }
  dict set obstructed $layer [expr {([dict exists $obstructed $layer] ? [dict get $obstructed $layer] : 0)
    + double([$obstruction getDX]) * [$obstruction getDY]}]
}
set open_area [expr {double($width) * $height - double($keep_x2 - $keep_x1) * ($keep_y2 - $keep_y1)}]
set signal_layers {}
set lowest_supply [[[ord::get_db_tech] findLayer M8] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $lowest_supply} {
    lappend signal_layers [$layer getName]
  }
}
foreach layer $signal_layers {
  if {![dict exists $obstructed $layer] || abs([dict get $obstructed $layer] - $open_area) > 1} {
    fault "obstructions on $layer do not cover the die less the keep-out"
  }
}
foreach layer [dict keys $obstructed] {
  if {$layer ni $signal_layers} {
    fault "obstruction on $layer, which is not a signal layer"
  }
}

puts [format "LEF: %.2f x %.2f um, keep-out %s um open" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $keepout]
dict for {key count} $edges {
  puts "  pins $key: $count"
}
dict for {key shapes} $supply {
  puts "  supply $key: [llength $shapes] straps"
}
puts "  obstructions on [dict keys $obstructed]"

# TIMING MODELS
# Each mode's model must time the ports that the netlist times with that mode's constraints at that corner: setup
# at an input where the netlist has a setup slack, hold where it has a hold slack, and an arc into each timed output.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# The timer takes each later model for a corner of the first and compares their arcs (STA-1111), though each model
# is checked here on its own.
suppress_message STA 1111
foreach mode $modes {
  set tree {}
  foreach corner {slow fast} {
    set clocks {}
    set clocked {}
    foreach line [split [string trim [read_text $handoff_dir/work/clocks_${mode}_$corner.txt]] \n] {
      lappend clocks [lindex $line 0]
      if {[lindex $line 1]} {
        lappend clocked [lindex $line 0]
      }
    }
    set view dcoh_${mode}_$corner
    read_liberty $handoff_dir/$view.lib
    set cell [get_lib_cells -quiet $view/dcoh]
    if {[llength $cell] != 1} {
      fault "$view.lib has no cell dcoh"
      continue
    }
    set roles {}
    foreach arcs [$cell timing_arc_sets] {
      dict lappend roles [[$arcs to] name] [$arcs role]
    }
    set missing 0
    dict for {name value} $ports {
      set pin [get_lib_pins -quiet $view/dcoh/$name]
      if {[llength $pin] != 1} {
        fault "$view: no pin $name"
        incr missing
      } elseif {[get_property $pin direction] ne [lindex $value 0]} {
        fault "$view: pin $name is [get_property $pin direction]"
      }
    }
    foreach clock $clocked {
      set found [expr {[dict exists $roles $clock] ? [dict get $roles $clock] : {}}]
      foreach role {{min clock tree path} {max clock tree path}} {
        if {$role ni $found} {
          fault "$view: clock $clock has no $role"
        }
      }
    }

    set mismatched {}
    set arcs 0
    foreach line [split [string trim [read_text $handoff_dir/work/ports_${mode}_$corner.txt]] \n] {
      lassign $line name direction max min constant cells
      if {$name in $clocks} {
        continue
      }
      set found [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
      set arcs [expr {$arcs + [llength $found]}]
      if {$constant in {0 1} || $cells == 0} {
        set want {}
      } elseif {$direction eq "input"} {
        set want [concat [expr {[finite $max] ? "setup" : ""}] [expr {[finite $min] ? "hold" : ""}]]
      } else {
        set want [expr {[finite $max] || [finite $min] ? "out" : ""}]
      }
      if {$direction eq "input"} {
        set have {}
        foreach role {setup hold} {
          if {$role in $found} {
            lappend have $role
          }
        }
      } else {
        set have [expr {[llength $found] ? "out" : ""}]
      }
      if {[lsort $want] ne [lsort $have]} {
        lappend mismatched "$name (netlist: [expr {$want eq "" ? "none" : $want}], model: [expr {$have eq "" ? "none" : $have}])"
      }
    }
    if {[llength $mismatched]} {
      fault "$view: [llength $mismatched] ports timed otherwise than the netlist, such as [join [lrange $mismatched 0 4] {, }]"
    }

    # Clock insertion at the first slew and load, to see that the fast view has fast delays.
    set text [read_text $handoff_dir/$view.lib]
    set pattern {pin\("CLOCK"\).*?timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([\d.]+),}
    foreach clock $clocked {
      if {[regexp [string map [list CLOCK $clock] $pattern] $text -> value]} {
        dict set tree $clock $corner $value
      }
    }
    puts "$view: [llength [$cell timing_arc_sets]] arcs, clocks with registers $clocked"
  }
  dict for {clock values} $tree {
    if {![dict exists $values slow] || ![dict exists $values fast]} {
      fault "dcoh_$mode: no clock tree delay of $clock at both corners"
    } elseif {[dict get $values fast] >= [dict get $values slow]} {
      fault "dcoh_$mode: $clock insertion at the fast corner ([dict get $values fast] ps) is not below the slow one ([dict get $values slow] ps)"
    } else {
      puts "  $clock insertion: slow [dict get $values slow] ps, fast [dict get $values fast] ps"
    }
  }
}

set result [expr {[llength $faults] ? "FAIL" : "pass"}]
puts "views: $result, [llength $faults] faults"
if {[llength $faults]} {
  exit 1
}
