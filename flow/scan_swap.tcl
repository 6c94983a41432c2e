source flow/settings.tcl
source flow/procs.tcl
set input_db $build_dir/floorplan/floorplan.odb
# The swap makes each register anew, which would drop every constraint that names a register, such as the grade's
# bounds on its Gray pointers. The stage times nothing, so it reads no constraints; the next stage reads them all.
set flow_sdc ""
source flow/load.tcl
stage_hook scan_swap

# SWAP TO SCAN FLOPS
# A scan twin has two more pins, so each register is made anew under its own name. SE joins scan_en now, and SI
# stays open until the chains are stitched by location.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set registers {}
foreach inst [$block getInsts] {
  if {[scan_twin $inst] ne ""} {
    lappend registers $inst
  }
}
foreach inst $registers {
  set name [$inst getName]
  set scan [odb::dbInst_create $block [scan_twin $inst] "$name.scan"]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
}

# The RTL ties the scan outputs low. The ties go now, so that placement buffers nothing that stitching removes, and
# each scan output keeps a net of its own until then.
foreach port [$block getBTerms] {
  if {![string match {scan_out*} [$port getName]]} continue
  set net [$port getNet]
  $port disconnect
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  $port connect [odb::dbNet_create $block "[$port getName].open"]
}

set count 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFFHQN|DFFLQN)} [[$inst getMaster] getName]]} {
    incr count
  }
}
set report [open $build_dir/floorplan/scan_swap.rpt w]
puts $report "scan_flops [llength $registers]"
puts $report "unscanned_flops $count"
close $report
puts "swapped [llength $registers] registers to scan flops, $count left unscanned"

write_db $build_dir/floorplan/scan_swap.odb
