source flow/settings.tcl
stage_hook eco2_route
set eco_dir $::env(ECO2_DIR)

# EDITED LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $eco_dir/pruned.def
set block [ord::get_db_block]
set channel [open $eco_dir/changed_nets.txt]
set changed_nets [split [string trim [read $channel]] "\n"]
close $channel

# HELD WIRES
# The router leaves special nets alone, so every other net becomes one, with each of its wire shapes as a special
# shape, and no neighbour can move. The changed nets keep what is left of their wires after the cut, and the router
# joins their new pins to it.
set changed [dict create]
foreach name $changed_nets {
  if {[$block findNet $name] eq "NULL"} {
    error "no changed net $name in the edited layout"
  }
  dict set changed $name 1
}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set pieces 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr pieces
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held: $held nets, $pieces shapes"

# ROUTING OF THE CHANGED NETS
# The layers stay those of the release, for the memories' pins on M4, and the changed nets alone are held to the
# change's layers. Nothing is timed here.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set changed_objects [lmap name $changed_nets {$block findNet $name}]
set_net_routing -layers $eco2_layers $changed_objects
global_route -critical_nets_percentage 0 -congestion_report_file $eco_dir/congestion.rpt
detailed_route -output_drc $eco_dir/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
write_def $eco_dir/routed_changes.def
