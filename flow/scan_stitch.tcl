source flow/settings.tcl
set input_db $build_dir/place/global.odb
source flow/load.tcl
stage_hook scan_stitch
source flow/procs.tcl

# The clock domain of a register: the controller or mux whose output reaches its clock pin.
proc domain_of {inst} {
  set source [source_of [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    return ""
  }
  foreach {clock root} $::domain_roots {
    if {[string first $root. [$source getName]] == 0} {
      return $clock
    }
  }
  return ""
}

# REGISTERS BY DOMAIN
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set domain [domain_of $inst]
  if {$domain eq ""} {
    error "no clock domain for [$inst getName]"
  }
  dict lappend flops $domain $inst
  dict set domain_by_inst $inst $domain
}

# A synchroniser's first stage takes its data from a register of another domain.
dict for {domain insts} $flops {
  foreach inst $insts {
    set source [source_of [[$inst findITerm D] getNet]]
    if {$source ne "" && [dict exists $domain_by_inst $source] && [dict get $domain_by_inst $source] ne $domain} {
      dict set first_stages $inst 1
    }
  }
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Down one half of a strip and up the other, in bands of band_height, each band crossed in turns from either side,
# so that a chain begins and ends at the north edge.
proc serpentine {insts} {
  set band [expr {round(5.0 * $::dbu)}]
  set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[location $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {down up} {
    set keyed {}
    foreach item $part {
      lassign $item inst x y
      set row [expr {$direction eq "down" ? -($y / $band) : $y / $band}]
      lappend keyed [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    foreach item [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# CHAINS
# Each domain's registers are cut into strips by x, one for each of its chains, and the strips go to the chains in
# the order of their pins.
set report [open $build_dir/place/chains.rpt w]
set listing [open $build_dir/place/chains.txt w]
dict for {clock chains} $chain_domains {
  if {![dict exists $flops $clock]} {
    error "no scan registers on $clock"
  }
  set members [lsort -integer -index 1 [lmap inst [dict get $flops $clock] { list $inst [lindex [location $inst] 0] }]]
  set chains [lmap item [lsort -integer -index 1 [lmap chain $chains { list $chain [port_x "scan_in\[$chain\]"] }]] {
    lindex $item 0
  }]
  set count [llength $chains]
  set total [llength $members]
  set index 0
  foreach chain $chains {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set order [serpentine [lmap item [lrange $members $first $last] { lindex $item 0 }]]
    incr index

    # A chain must not end on a synchroniser's first stage: the nearest other register takes the end.
    for {set end [expr {[llength $order] - 1}]} {$end >= 0} {incr end -1} {
      if {![dict exists $first_stages [lindex $order $end]]} break
    }
    if {$end < 0} {
      error "chain $chain holds only synchroniser first stages"
    }
    set order [list {*}[lreplace $order $end $end] [lindex $order $end]]

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName].scan_q"]
        [$inst findITerm QN] connect $net
      }
      puts $listing "$chain [$inst getName]"
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set open [$port getNet]
    if {$open ne "NULL"} {
      if {[llength [$open getITerms]] > 0} {
        error "scan_out\[$chain\] is already driven"
      }
      $port disconnect
      odb::dbNet_destroy $open
    }
    $port connect $net
    puts $report [format "chain %d %s %d registers, first %s, last %s" $chain $clock [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $listing
close $report

set open {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] eq "NULL"} {
    lappend open [$inst getName]
  }
}
if {[llength $open]} {
  error "[llength $open] scan registers left out of the chains, such as [lindex $open 0]"
}

write_db $build_dir/place/stitched.odb
