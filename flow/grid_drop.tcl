source flow/settings.tcl
set def [expr {[info exists ::env(GRID_DEF)] ? $::env(GRID_DEF) : "$build_dir/cts/cts.def"}]
set bumps [expr {[info exists ::env(GRID_BUMPS)] ? $::env(GRID_BUMPS) : "$build_dir/cts/bumps.toml"}]
set output_dir [file dirname $def]
set supply 0.7                       ;# V, typical corner, as the sign-off drop is judged
set activity 0.1                     ;# toggles per clock of every net; 84 mW against the workload's 86 on run 04

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# TYPICAL POWER
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  foreach group {INVBUF_VT_TT_nldm_220122 AO_VT_TT_nldm_211120 OA_VT_TT_nldm_211120 SIMPLE_VT_TT_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list VT $vt] $group].lib.gz
  }
}
read_liberty $macro_lib
read_sdc $constraint_dir/func.sdc
source $platform_dir/setRC.tcl
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity

# RESISTANCES
# The kit's LEF gives none, and the platform leaves M8 and M9 near zero. These are the sheet (ohm per square) and cut
# (ohm) resistances that the sign-off drop check applies, so that the estimate meets the same grid.
set resistances {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3
}
dict for {layer ohms} $resistances {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# FEED POINTS
set channel [open $bumps]
set text [read $channel]
close $channel
set feeds [dict create]
foreach rail {VDD VSS} {
  if {![regexp "sources\\.$rail = \\\[(.*?)\\n\\\]" $text -> list]} {
    error "no feed points of $rail in $bumps"
  }
  dict set feeds $rail [regexp -all -inline {\[\"M9\", [0-9.]+, [0-9.]+\]} $list]
  if {![llength [dict get $feeds $rail]]} {
    error "no feed points of $rail in $bumps"
  }
}

# DROP
# The rail's own pins become plain wire, and a new pin holds a 1.6 um square on M9 at each feed point.
set limit_pct ""
set channel [open signoff/dcoh.limits.toml]
foreach line [split [read $channel] \n] {
  regexp {^ir_drop_pct\s*=\s*([0-9.]+)} $line -> limit_pct
}
close $channel
if {$limit_pct eq ""} {
  error "no ir_drop_pct in signoff/dcoh.limits.toml"
}
set report [open $output_dir/grid_drop.rpt w]
set over 0
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  set layer [$tech findLayer M9]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${rail}_feed]
  }
  set pin [odb::dbBPin_create $port]
  foreach feed [dict get $feeds $rail] {
    regexp {([0-9.]+), ([0-9.]+)} $feed -> x y
    odb::dbBox_create $pin $layer [expr {round(($x - 0.8) * $dbu)}] [expr {round(($y - 0.8) * $dbu)}] \
      [expr {round(($x + 0.8) * $dbu)}] [expr {round(($y + 0.8) * $dbu)}]
  }
  $pin setPlacementStatus FIRM
  set voltages $output_dir/grid_drop_$rail.csv
  analyze_power_grid -net $rail -voltage_file $voltages

  set worst 0.0
  set place ""
  set channel [open $voltages]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {![string is double -strict $volts]} {
      error "unreadable line in $voltages: $line"
    }
    set drop [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set place "$inst ($x, $y)"
    }
  }
  close $channel
  if {$place eq ""} {
    error "no pin voltages of $rail in $voltages"
  }
  set pct [expr {100 * $worst / $supply}]
  set line [format "%s drop %.2f %% (%.1f mV) at %s, limit %.1f %%" $rail $pct [expr {1000 * $worst}] $place $limit_pct]
  puts $line
  puts $report $line
  if {$pct > $limit_pct} {
    incr over
  }
}
close $report
if {$over} {
  error "the estimated drop is over the limit on $over rails"
}
