source flow/settings.tcl
set input_db $build_dir/floorplan/scan_swap.odb
source flow/load.tcl
stage_hook pdn

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry supply only, as straps of the kit's widest useful width on a dense pitch. Each rail's M9 straps
# run under its bump columns, which sit half a strap pitch apart.
set core_x1 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
lassign [dict get $bump_origin VDD] vdd_x
lassign [dict get $bump_origin VSS] vss_x
set rail_gap [expr {fmod($vss_x - $vdd_x + $top_strap_pitch, $top_strap_pitch)}]
if {abs($rail_gap - $top_strap_pitch / 2) > 1e-6 || abs(fmod($bump_pitch, $top_strap_pitch)) > 1e-6} {
  error "bump columns at $vdd_x and $vss_x fit no strap pitch of $top_strap_pitch"
}
set columns_x1 1e9
set columns_x2 -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set columns_x1 [expr {min($columns_x1, double([[$inst getBBox] xMin]) / $dbu)}]
    set columns_x2 [expr {max($columns_x2, double([[$inst getBBox] xMax]) / $dbu)}]
  }
}
foreach {rail origin} $bump_origin {
  set x [expr {[lindex $origin 0] + ceil(($columns_x1 - [lindex $origin 0]) / $bump_pitch) * $bump_pitch}]
  if {$x + $top_strap_width / 2 > $columns_x2} {
    error "no $rail bump column over the macro columns ($columns_x1 to $columns_x2 um)"
  }
}
set top_strap_spacing [expr {$top_strap_pitch / 2 - $top_strap_width}]
set m9_offset [expr {fmod($vdd_x - $core_x1, $top_strap_pitch)}]             ;# offsets place strap centres
define_pdn_grid -name core -voltage_domains CORE -pins {M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_spacing -pitch $top_strap_pitch \
  -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_spacing -pitch $top_strap_pitch \
  -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays break V6 and M8-M9 spacing in the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The memories' own supply bars run on M4. Denser M5 and M7 straps over them carry their current to the top.
define_pdn_grid -name memories -macro -cells $macro_master -voltage_domains CORE -halo 0
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.36 -pitch 1.08 -offset 0.6
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 1.0 -pitch 4.18 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8}

pdngen

# SUPPLY CHECK
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net grid is not in one piece"
  }
}

write_db $build_dir/floorplan/pdn.odb
write_def $build_dir/floorplan/floorplan.def
