source scripts/netlist_sim.tcl
lassign $argv design_file design dir
if {$dir eq ""} {
  fail "usage: scan_xstate.tcl DESIGN_JSON rtl|NETLIST FOLDER"
}
if {![info exists ::env(XSTATE_SIM)] || [string trim $::env(XSTATE_SIM)] eq ""} {
  fail "no four-state simulator command in XSTATE_SIM"
}
file mkdir $dir

# SOURCES
# The bench and the clock period come from the design description; the design is its RTL or a routed netlist with
# the kit's cell models.
set text [read_file $design_file]
proc json_list {text key} {
  if {![regexp "\"$key\":\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} {
    fail "no list $key in the design description"
  }
  return [regexp -all -inline {[^\s",]+} $body]
}
set bench_start [string first "\"bench\"" $text]
if {$bench_start < 0} {
  fail "no bench in $design_file"
}
set bench_files [json_list [string range $text $bench_start end] files]
set design_files [json_list $text files]
if {![regexp {"port":\s*"clk_cxl",\s*"period_ns":\s*([0-9.]+)} $text -> period]} {
  fail "no period of clk_cxl in $design_file"
}
if {$design eq "rtl"} {
  set sources [list {*}$bench_files {*}$design_files $project_cells $macro_model]
} else {
  read_netlist $design
  write_cell_models $dir/cells.v
  set sources [list {*}$bench_files $design $dir/cells.v $macro_model]
}
foreach source $sources {
  if {![file readable $source]} {
    fail "cannot read $source"
  }
}

# CONTROLLER MONITOR
# The bench sees the clocks only through the ports, and a clock that is unknown moves no flop in four states, so a
# monitor beside it fails the run when a controller's gate enable or clock is unknown while test_mode is high. The
# names are the RTL's ports of the controllers or the netlist's nets of the same signals.
set monitor $dir/xstate_monitor.sv
set checks {}
foreach controller {u_occ_cxl u_occ_fab} {
  foreach signal {gate_enable u_mux.clk_out} {
    if {$design eq "rtl"} {
      set path dcoh_tb.dut.$controller.[lindex [split $signal .] end]
    } else {
      set path "dcoh_tb.dut.\\$controller.$signal "
    }
    lappend checks "    if (dcoh_tb.dut.test_mode === 1'b1 && \$isunknown($path)) begin\n      unknown++;\n      if (unknown == 1)\n        \$error(\"$controller $signal unknown in test mode at %0.3f ns\", \$realtime);\n    end"
  }
}
write_file $monitor "// Written by scripts/scan_xstate.tcl for $design.\n`timescale 1ns/1ps\nmodule xstate_monitor;\n  int unknown = 0;\n  always #0.05 begin\n[join $checks \n]\n  end\nendmodule\n"
lappend sources $monitor

# RUN
# The simulator exits 0 on a failing bench too, so only a last line of BENCH PASS passes.
set log $dir/scan.log
set start [clock seconds]
set status [catch {exec -ignorestderr timeout $time_limit {*}$::env(XSTATE_SIM) {*}$sources +test=scan \
  +period_ns=$period >& $log} result]
set seconds [expr {[clock seconds] - $start}]
set lines [split [string trimright [read_file $log]] "\n"]
foreach line $lines {
  if {[regexp {^BENCH (ERROR|FAIL)} $line]} {
    puts $line
  }
}
set verdicts [lsearch -all -inline -regexp $lines {^BENCH (PASS|FAIL)$}]
if {$status || [lindex $verdicts end] ne "BENCH PASS"} {
  puts [join [lrange $lines end-10 end] "\n"]
  fail "four-state scan run on $design: exit [expr {$status ? $result : 0}], last verdict '[lindex $verdicts end]', see $log"
}
puts "PASS four-state scan run on $design in $seconds s"
