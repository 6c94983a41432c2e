source flow/settings.tcl
set placed [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/place/placed.def"}]
set limit 0.32

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $placed

# CELLS BY THRESHOLD
# Taps, fill and macros are not logic and do not count.
set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [$master isBlock]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    puts "FAULT [$inst getName] is of an unknown cell, [$master getName]"
    exit 1
  }
  dict incr counts $vt
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAULT no cells in $placed"
  exit 1
}
dict for {vt count} $counts {
  puts [format "%-3s %7d cells %6.2f%%" $vt $count [expr {100.0 * $count / $total}]]
}
# Seen to fail on a copy of a placed DEF with every RVT cell renamed to its SLVT twin.
set share [expr {double([dict get $counts SL]) / $total}]
if {$share > $limit} {
  puts [format "FAULT SLVT holds %.2f%% of the cells, over %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
  puts "check_slvt: fail"
  exit 1
}
puts [format "check_slvt: pass, SLVT %.2f%% of %d cells" [expr {100 * $share}] $total]
