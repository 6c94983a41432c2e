set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set supply_layers {M8 M9}

proc lef_microns {value} {
  set text [format %.4f [expr {double($value) / $::dbu}]]
  string trimright [string trimright $text 0] .
}

proc lef_rect {x1 y1 x2 y2} {
  return "        RECT  [lef_microns $x1] [lef_microns $y1] [lef_microns $x2] [lef_microns $y2] ;"
}

# ABSTRACT
# The router's abstract gives the signal pins, which are kept. Its obstructions cover the whole die on every layer
# in use, the keep-out too, and its supply pins are the M9 straps alone, so both parts are written anew.
set channel [open $handoff_dir/work/abstract.lef]
set abstract [split [read $channel] \n]
close $channel

set kept {}
set obstructed {}
set skip ""
foreach line $abstract {
  set words [regexp -all -inline {\S+} $line]
  if {$skip ne ""} {
    if {$skip eq "OBS" && [lindex $words 0] eq "LAYER"} {
      lappend obstructed [string trimright [lindex $words 1] " ;"]
    }
    if {($skip eq "OBS" && $words eq "END") || ($skip ne "OBS" && $words eq [list END $skip])} {
      set skip ""
    }
    continue
  }
  if {[lindex $words 0] eq "PIN" && [lindex $words 1] in {VDD VSS}} {
    set skip [lindex $words 1]
    continue
  }
  if {$words eq "OBS"} {
    set skip OBS
    continue
  }
  if {$words eq "END dcoh"} {
    break
  }
  lappend kept $line
}
if {![llength $obstructed] || $skip ne ""} {
  error "handoff_lef: the abstract has no obstructions, or a pin or obstruction block without its end"
}

# SUPPLY PINS
# Every strap of the top two layers, so that the chip may join the grid on either.
set pins {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set use [expr {[$net getSigType] eq "POWER" ? "POWER" : "GROUND"}]
  lappend pins "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  foreach layer $supply_layers {
    set rects {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend rects [lef_rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {![llength $rects]} {
      error "handoff_lef: $name has no strap on $layer"
    }
    lappend pins "      LAYER $layer ;" {*}[lsort -unique $rects]
  }
  lappend pins "    END" "  END $name"
}

# OBSTRUCTIONS
# The die less the keep-out, on each routing layer below the supply pins.
set die [$block getDieArea]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] keep_x1 keep_y1 keep_x2 keep_y2
set pieces {}
foreach {x1 y1 x2 y2} [list \
    [$die xMin] [$die yMin] [$die xMax] $keep_y1 \
    [$die xMin] $keep_y2 [$die xMax] [$die yMax] \
    [$die xMin] $keep_y1 $keep_x1 $keep_y2 \
    $keep_x2 $keep_y1 [$die xMax] $keep_y2] {
  if {$x2 > $x1 && $y2 > $y1} {
    lappend pieces [lef_rect $x1 $y1 $x2 $y2]
  }
}
set obstructions [list "  OBS"]
set signal_obstructed {}
foreach layer $obstructed {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING" || $layer in $supply_layers} {
    continue
  }
  lappend obstructions "    LAYER $layer ;" {*}$pieces
  lappend signal_obstructed $layer
}
lappend obstructions "  END"

set channel [open $handoff_dir/dcoh.lef w]
puts $channel [join [concat $kept $pins $obstructions [list "END dcoh" "" "END LIBRARY"]] \n]
close $channel
puts "wrote $handoff_dir/dcoh.lef: obstructions on $signal_obstructed, supply pins on $supply_layers"
