source flow/settings.tcl
stage_hook eco2
set eco_dir $::env(ECO2_DIR)
file mkdir $eco_dir

# START LAYOUT
# The release's final DEF, as sign-off reads it. The router's session later starts from the same file, so every
# comparison of wires is between two reads of DEF.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $build_dir/eco/final.def
set block [ord::get_db_block]
set dbu [$block getDefUnits]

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

proc cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the start layout"
  }
  return $inst
}

# Counter flops by their RTL names, whatever suffix synthesis gave them.
proc counter_bit {controller bit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match "$controller.pulses_left\\\[$bit\\\]*" $name] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$controller.pulses_left\[$bit\] matches [llength $found] flops"
  }
  return [lindex $found 0]
}

# TEST MODE NET
# The port's net reaches the controllers through buffers and inverters. Every net of true polarity on that path is a
# candidate, and each AND gate takes the one with a load nearest it.
set test_mode_nets {}
set queue [list [list [[$block findBTerm test_mode] getNet] 1]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net polarity
  if {$polarity} {
    lappend test_mode_nets $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^BUF} [$master getName]]} {
      lappend queue [list [pin_net [$iterm getInst] Y] $polarity]
    } elseif {[regexp {^INV} [$master getName]]} {
      lappend queue [list [pin_net [$iterm getInst] Y] [expr {!$polarity}]]
    }
  }
}
if {![llength $test_mode_nets]} {
  error "no net of true polarity behind test_mode"
}

proc nearest_test_mode {inst} {
  lassign [center $inst] x y
  set best ""
  foreach net $::test_mode_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [center [$iterm getInst]] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  return [lindex $best 1]
}

# EDITS
# The controllers' cells, the spares and their tie nets are kept from repair, so each edit lifts that for a moment.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && ![dict exists $::start_pins [$touched getName]]} {
      foreach start_iterm [$touched getITerms] {
        dict set ::start_pins [$touched getName] [$start_iterm getInst]/[[$start_iterm getMTerm] getName] $start_iterm
      }
      dict set ::start_pins [$touched getName] "" ""
    }
  }
  if {$old ne "NULL"} {
    lappend ::changed_nets [$old getName]
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  lappend ::changed_nets [$net getName]
}

set changed_nets {}
set start_pins [dict create]
set used_spares {}
set edits {}
foreach controller {u_occ_cxl u_occ_fab} {
  set group spare_[string map {u_ {}} $controller]
  set tie [pin_net [cell ${group}_tielo] L]
  foreach bit {0 1} role {and2a and2b} {
    set flop [counter_bit $controller $bit]
    set gate [cell ${group}_$role]
    foreach pin {A B} {
      if {[pin_net $gate $pin] ne $tie} {
        error "[$gate getName]/$pin is not on the group's low tie, so the spare is in use"
      }
    }
    if {[[$gate findITerm Y] getNet] ne "NULL"} {
      error "[$gate getName]/Y is already connected"
    }
    set next_state [pin_net $flop D]
    set test_mode [nearest_test_mode $gate]
    set cleared [odb::dbNet_create $block $controller.pulses_left_cleared_$bit]
    connect $flop D $cleared
    connect $gate A $next_state
    connect $gate B $test_mode
    connect $gate Y $cleared
    lappend used_spares [$gate getName]
    lappend edits [list [$flop getName] [$next_state getName] [$gate getName] [$test_mode getName] [$cleared getName]]
  }
}
if {[lsort $used_spares] ne [lsort $spares_used]} {
  error "the change uses $used_spares, the settings list $spares_used"
}
set changed_nets [lsort -unique $changed_nets]

# PIN SHAPES
# For each changed net, the M1 shapes of the pins that it keeps, loses and gains, in database units. The splice cuts
# the wire that served only the lost pins, and the router's session joins the gained pins to the kept wire.
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M1"} continue
      set x1 [$shape xMin]
      set x2 [$shape xMax]
      set y1 [$shape yMin]
      set y2 [$shape yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      } elseif {$orient ni {R0 MY}} {
        error "[$inst getName] has orientation $orient"
      }
      lappend shapes [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] [expr {[$box xMin] + $x2}] \
        [expr {[$box yMin] + $y2}]
    }
  }
  if {![llength $shapes]} {
    error "[$inst getName]/[[$iterm getMTerm] getName] has no M1 shape"
  }
  return $shapes
}

set channel [open $eco_dir/pins.txt w]
foreach name $changed_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set pin [$iterm getInst]/[[$iterm getMTerm] getName]
    set kind [expr {[dict exists $start_pins $name $pin] ? "kept" : "added"}]
    puts $channel "$name $kind [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [pin_shapes $iterm]"
  }
  if {[dict exists $start_pins $name]} {
    dict for {pin iterm} [dict get $start_pins $name] {
      if {$pin ne "" && [$iterm getNet] ne $net} {
        puts $channel "$name removed [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [pin_shapes $iterm]"
      }
    }
  }
}
close $channel

# HAND-OVER TO THE ROUTER
set channel [open $eco_dir/changed_nets.txt w]
puts $channel [join $changed_nets "\n"]
close $channel
set channel [open $eco_dir/edits.txt w]
foreach edit $edits {
  puts $channel [format "flop %s next %s through %s with %s into %s" {*}$edit]
}
close $channel
write_def $eco_dir/edited.def
