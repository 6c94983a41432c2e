source flow/settings.tcl
set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/place/placed.def"}]
set png [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "[file rootname $def].png"}]
set grid_png [expr {[info exists ::env(PICTURE_GRID_PNG)] ? $::env(PICTURE_GRID_PNG) : "[file rootname $png]_grid.png"}]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu - 1}] [expr {[$die yMin] / $dbu - 1}] \
  [expr {[$die xMax] / $dbu + 1}] [expr {[$die yMax] / $dbu + 1}]]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2

# The display controls work only in the GUI, which runs this script offscreen and then returns. A picture that the
# GUI cannot write is only a warning there, so the old ones go first and the new ones are looked for after.
file delete -force $png $grid_png
gui::show {
  # COMMON VIEW
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible false
  gui::set_display_controls "Blockages/Placement" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Layers/*" visible false

  # Colours are RRGGBBAA.
  gui::set_display_controls "Layers/M5" color "#00b0b0ff"
  gui::set_display_controls "Layers/M6" color "#b000b0ff"
  gui::set_display_controls "Layers/M7" color "#d0b000ff"

  # Abutting macros take alternate colours, so that each outline shows.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $macro_master} {
      set column [expr {[[$inst getBBox] xMin] / [$master getWidth]}]
      set row [expr {[[$inst getBBox] yMin] / [$master getHeight]}]
      gui::highlight_inst [$inst getName] [expr {($column + $row) % 2}]
    }
  }
  # PICTURE_HIGHLIGHT: pairs of an instance name pattern and a highlight group (2 to 7), such as the snoop address
  # registers of the link region.
  if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    foreach {pattern group} $::env(PICTURE_HIGHLIGHT) {
      set found 0
      foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
          gui::highlight_inst [$inst getName] $group
          incr found
        }
      }
      if {!$found} {
        error "no instance matches $pattern"
      }
      puts "picture: $found instances match $pattern, highlight group $group"
    }
  }
  gui::add_ruler $keepout_x1 $keepout_y2 $keepout_x2 $keepout_y2
  gui::add_ruler $keepout_x2 $keepout_y1 $keepout_x2 $keepout_y2
  add_label -position [list [expr {($keepout_x1 + $keepout_x2) / 2}] [expr {($keepout_y1 + $keepout_y2) / 2}]] \
    -anchor center -color white -size 32 keep-out

  # LAYOUT
  # Placed cells as outlines under faint M8 and M9 straps.
  gui::set_display_controls "Layers/M8" color "#3070ff40"
  gui::set_display_controls "Layers/M9" color "#ff303040"
  gui::set_display_controls "Layers/M8" visible true
  gui::set_display_controls "Layers/M9" visible true
  save_image -area $area -resolution 0.1 $png

  # SUPPLY GRID
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Layers/M8" color "#3070ffa0"
  gui::set_display_controls "Layers/M9" color "#ff3030a0"
  foreach layer {M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  save_image -area $area -resolution 0.1 $grid_png
} false

foreach picture [list $png $grid_png] {
  if {![file exists $picture]} {
    error "no picture written to $picture"
  }
}
