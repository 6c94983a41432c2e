source flow/settings.tcl
set def $::env(PICTURE_DEF)
set report $::env(PICTURE_REPORT)
set png $::env(PICTURE_PNG)
set margin 5.0                       ;# um around the new cells

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NEW CELLS
# The ECO stage's report names each cell that it placed.
set channel [open $report]
set names {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^placed\s+(\S+)\s} $line -> name]} {
    lappend names $name
  }
}
close $channel
if {![llength $names]} {
  error "no placed cells in $report"
}
set cells {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in $def"
  }
  lappend cells $inst
}
set x1 1e9
set y1 1e9
set x2 -1e9
set y2 -1e9
foreach inst $cells {
  set box [$inst getBBox]
  set x1 [expr {min($x1, [$box xMin] / double($dbu))}]
  set y1 [expr {min($y1, [$box yMin] / double($dbu))}]
  set x2 [expr {max($x2, [$box xMax] / double($dbu))}]
  set y2 [expr {max($y2, [$box yMax] / double($dbu))}]
}
set area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]

# PICTURE
# Cells as outlines, the new ones in the first highlight colour and the signal nets that they touch in the second.
set nets {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getName] ni $nets} {
      lappend nets [$net getName]
    }
  }
}
file delete -force $png
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach inst $cells {
    gui::highlight_inst [$inst getName] 0
  }
  foreach net $nets {
    gui::highlight_net $net 1
  }
  save_image -area $area -resolution 0.01 $png
} false
if {![file exists $png]} {
  error "no picture written to $png"
}
puts "picture of [llength $cells] new cells and [llength $nets] of their nets in $area written to $png"
