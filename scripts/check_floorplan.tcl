source flow/settings.tcl
source flow/procs.tcl
set placed [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/place/placed.def"}]
set start [expr {[info exists ::env(CHECK_START_DEF)] ? $::env(CHECK_START_DEF) : "$build_dir/floorplan/floorplan.def"}]

set faults {}
proc fault {text} {
  lappend ::faults $text
}

# TARGETS OF THE SPECIFICATION
set target_utilisation 0.52
set target_keepout {0 0 24 24}
set top_signal_layer 7                ;# M7
set supply_only_layers {M8 M9}
set link_chains {0 1 2 3 4}
set fabric_chains {5 6}
set ring_chains {7}

# SETTINGS OF THE FLOW
if {$keepout ne $target_keepout} {
  fault "settings: keep-out $keepout, the specification has $target_keepout"
}
# A derivative whose outline is its goal gives that bound and the starting utilisation that its plan derives.
if {[info exists die_area_max]} {
  set target_utilisation $plan_utilisation
} elseif {$utilisation != $target_utilisation} {
  fault "settings: utilisation $utilisation, the specification has $target_utilisation"
}
foreach range [list $signal_layers $clock_layers] {
  if {![regexp {^M(\d)-M(\d)$} $range -> low high] || $high > $top_signal_layer} {
    fault "settings: routing layers $range reach above M$top_signal_layer"
  }
}
foreach {clock chains} [list clk_cxl $link_chains clk_fab $fabric_chains clk_ring $ring_chains] {
  if {![dict exists $chain_domains $clock] || [dict get $chain_domains $clock] != $chains} {
    fault "settings: the chains of $clock differ from the plan ($chains)"
  }
}

# PLACED DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $placed
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {abs($height - 2 * $width) > 0.001} {
  fault [format "outline %.3f by %.3f is not W by 2W" $width $height]
}
if {[info exists die_area_max] && $width * $height > $die_area_max} {
  fault [format "outline of %.1f um2 is over the goal of %.1f um2" [expr {$width * $height}] $die_area_max]
}

# STARTING UTILISATION
# Cells after scan insertion and macros over the core less the keep-out, in the design that the grid was built on.
set start_db [odb::dbDatabase_create]
foreach lef [list $tech_lef {*}$cell_lefs $macro_lef] {
  odb::read_lef $start_db $lef
}
set start_block [[odb::read_def [$start_db getTech] $start] getBlock]
lassign $target_keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set core [$start_block getCoreArea]
set keepout_in_core [expr {max(0, $keepout_x2 - [um [$core xMin]]) * max(0, $keepout_y2 - [um [$core yMin]])}]
set free_core [expr {[um [$core dx]] * [um [$core dy]] - $keepout_in_core}]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set start_utilisation [expr {$used / $free_core}]
if {abs($start_utilisation - $target_utilisation) > 0.01} {
  fault [format "starting utilisation %.3f, target %.2f" $start_utilisation $target_utilisation]
}
puts [format "starting utilisation %.4f" $start_utilisation]

# KEEP-OUT
proc in_keepout {box} {
  expr {[um [$box xMin]] < $::keepout_x2 && [um [$box xMax]] > $::keepout_x1 &&
        [um [$box yMin]] < $::keepout_y2 && [um [$box yMax]] > $::keepout_y1}
}
foreach inst [$block getInsts] {
  if {[in_keepout [$inst getBBox]]} {
    fault "[$inst getName] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[in_keepout [$row getBBox]]} {
    fault "row [$row getName] reaches into the keep-out"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [in_keepout $shape]} {
        fault "[$net getName] has a shape in the keep-out"
        break
      }
    }
  }
}
# Each layer's routing blockages must cover every point of the keep-out, sampled every quarter micron.
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer} {
      lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set gaps 0
  for {set x [expr {$keepout_x1 + 0.125}]} {$x < $keepout_x2} {set x [expr {$x + 0.25}]} {
    for {set y [expr {$keepout_y1 + 0.125}]} {$y < $keepout_y2} {set y [expr {$y + 0.25}]} {
      set inside 0
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        incr gaps
      }
    }
  }
  if {$gaps} {
    fault "routing blockages on $layer leave $gaps sample points of the keep-out open"
  }
}

# PIN SIDES
set middle [expr {$height / 2}]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side [expr {$x < 0.5 ? "west" : $x > $width - 0.5 ? "east" : $y > $height - 0.5 ? "north" : "south"}]
  switch -regexp -matchvar match -- $name {
    {^axi_} {
      set want west
      if {$y < $keepout_y2} {
        fault "$name is beside the keep-out"
      }
    }
    {^(clk_fab|rst_fab_n)$} {
      set want west
      if {$y < $keepout_y2 || $y > $keepout_y2 + 2} {
        fault [format "%s at y %.2f is not next to the keep-out" $name $y]
      }
    }
    {^(clk_cxl|rst_cxl_n)$} {
      set want east
      if {abs($y - $middle) > 2} {
        fault [format "%s at y %.2f is not at mid height" $name $y]
      }
    }
    {^(d2h|h2d)_} { set want east }
    {^(ring_|clk_ring|rst_ring_n|scan_|test_mode|clk_scan)} { set want north }
    default { set want "" }
  }
  if {$want eq ""} {
    fault "$name belongs to no edge"
  } elseif {$side ne $want} {
    fault "$name is on the $side edge, not $want"
  }
}

# MACROS
# Five rows of two macros, back to back, the western one facing west (R0) and the eastern one east (MY). A split
# floorplan may move its command row east of the data rows.
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
}
if {[dict size $rows] != 5} {
  fault "macros stand in [dict size $rows] rows, not five"
}
dict for {y insts} $rows {
  if {[llength $insts] != 2} {
    fault "a row holds [llength $insts] macros"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts] west_inst east_inst
  foreach inst [list $west_inst $east_inst] orient {R0 MY} {
    if {[$inst getOrient] ne $orient} {
      fault "[$inst getName] is [$inst getOrient], not $orient"
    }
  }
  if {[[$west_inst getBBox] xMax] != [[$east_inst getBBox] xMin]} {
    fault "[$west_inst getName] and [$east_inst getName] are not back to back"
  }
}

# SCAN CHAINS
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {![info exists ::domain_of_net($net)]} {
    set ::domain_of_net($net) ""
    set source [source_of $net]
    foreach {clock root} $::domain_roots {
      if {$source ne "" && [string first $root. [$source getName]] == 0} {
        set ::domain_of_net($net) $clock
      }
    }
  }
  return $::domain_of_net($net)
}
set expected {}
foreach chain $link_chains { dict set expected $chain clk_cxl }
foreach chain $fabric_chains { dict set expected $chain clk_fab }
foreach chain $ring_chains { dict set expected $chain clk_ring }
# What a net reaches through buffers and inverters: scan inputs of registers, and ports.
proc chain_loads {net} {
  set registers {}
  set ports [lmap port [$net getBTerms] { $port getName }]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend registers $inst
    } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lassign [chain_loads [[$inst findITerm Y] getNet]] more_registers more_ports
      lappend registers {*}$more_registers
      lappend ports {*}$more_ports
    }
  }
  list $registers $ports
}

set visited {}
dict for {chain clock} $expected {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set last ""
  set ports {}
  while {$net ne "NULL"} {
    lassign [chain_loads $net] next ports
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      fault "chain $chain forks at [$net getName]"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $visited $inst]} {
      fault "chain $chain runs through [$inst getName] twice"
      break
    }
    dict set visited $inst $chain
    set domain [clock_domain $inst]
    if {$domain ne $clock} {
      fault "chain $chain ($clock) holds [$inst getName] on [expr {$domain eq {} ? {no clock} : $domain}]"
    }
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$length == 0 || "scan_out\[$chain\]" ni $ports} {
    fault "chain $chain does not reach scan_out\[$chain\]"
    continue
  }
  set source [source_of [[$last findITerm D] getNet]]
  if {$source ne "" && [$source findITerm SI] ne "NULL" && [clock_domain $source] ne $clock} {
    fault "chain $chain ends on a synchroniser's first stage, [$last getName]"
  }
  puts "chain $chain: $length registers on $clock"
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $visited $inst]} {
    fault "[$inst getName] is in no chain"
  }
}

# SUPPLY LAYERS
# Only the supplies have shapes on M8 and M9. Signal routing above M7 is held by the settings checked above.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in $supply_only_layers} {
        fault "signal net [$net getName] has a shape on [[$shape getTechLayer] getName]"
      }
    }
  }
}

# Seen to fail on copies of a placed DEF with one register moved into the keep-out, and with axi_awvalid moved to
# the east edge.
if {[llength $faults]} {
  foreach text [lrange $faults 0 49] {
    puts "FAULT $text"
  }
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: pass"
