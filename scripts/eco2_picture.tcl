source flow/settings.tcl
set def $::env(PICTURE_DEF)
set net_list $::env(PICTURE_NETS)
set png $::env(PICTURE_PNG)
set margin 2.0                       ;# um around the groups and counters

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS AND NETS
# The two spare groups and the pulse counters, and the nets that the change rewired, as the ECO stage listed them.
set groups {}
set counters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_occ_* $name]} {
    lappend groups $inst
  } elseif {[regexp {^u_occ_(cxl|fab)\.pulses_left} [string map {\\ ""} $name]]} {
    lappend counters $inst
  }
}
if {[llength $groups] != 26 || [llength $counters] != 4} {
  error "[llength $groups] cells of the controllers' spare groups and [llength $counters] counter flops found"
}
set channel [open $net_list]
set nets [split [string trim [read $channel]] "\n"]
close $channel
foreach name $nets {
  if {[$block findNet $name] eq "NULL"} {
    error "no net $name in $def"
  }
}
set x1 1e9
set y1 1e9
set x2 -1e9
set y2 -1e9
foreach inst [concat $groups $counters] {
  set box [$inst getBBox]
  set x1 [expr {min($x1, [$box xMin] / double($dbu))}]
  set y1 [expr {min($y1, [$box yMin] / double($dbu))}]
  set x2 [expr {max($x2, [$box xMax] / double($dbu))}]
  set y2 [expr {max($y2, [$box yMax] / double($dbu))}]
}
set area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]

# PICTURE
# Spare cells in the first highlight colour, the counters in the second, the rewired nets in the third.
file delete -force $png
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach inst $groups {
    gui::highlight_inst [$inst getName] 0
  }
  foreach inst $counters {
    gui::highlight_inst [$inst getName] 1
  }
  foreach net $nets {
    gui::highlight_net $net 2
  }
  save_image -area $area -resolution 0.005 $png
} false
if {![file exists $png]} {
  error "no picture written to $png"
}
puts "picture of [llength $groups] spare cells, [llength $counters] counter flops and [llength $nets] nets in $area written to $png"
