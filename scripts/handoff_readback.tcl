source flow/settings.tcl
set mode $::env(CLOCK_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $build_dir/handoff
set faults {}

# DESIGN
# The kit's clock gates carry a condition on their falling arc that, with the enable held open, disables the default
# arc in this timer, so the gate passes no rising edge and the registers behind it go unclocked. Those libraries are
# read from a copy without that condition.
file mkdir $handoff_dir/work/liberty
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] {
  if {[file extension $lib] eq ".lib"} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1}]
    if {$mended ne $text} {
      set lib $handoff_dir/work/liberty/[file tail $lib]
      set channel [open $lib.[pid] w]
      puts -nonewline $channel $mended
      close $channel
      file rename -force $lib.[pid] $lib
    }
  }
  read_liberty $lib
}
read_verilog $handoff_dir/dcoh.v
link_design dcoh

# PARASITICS AND CONSTRAINTS
# Any message here is a fault: an object that matches nothing, a net or pin that the file and netlist disagree on.
sta::redirect_string_begin
set failed [catch {
  read_spef $handoff_dir/dcoh_$corner.spef
  read_sdc $handoff_dir/dcoh_$mode.sdc
} error]
set messages [sta::redirect_string_end]
if {$failed} {
  lappend faults "reading stopped: $error"
}
foreach line [split $messages \n] {
  if {[string trim $line] ne ""} {
    lappend faults $line
  }
}

set channel [open $handoff_dir/dcoh_$mode.sdc]
set sdc [read $channel]
close $channel
foreach line [split $sdc \n] {
  if {[regexp {^\s*source\s} $line] || [regexp {(^|[\s\{\[])/[A-Za-z]} $line] || [string match {*$::env*} $line]} {
    lappend faults "not standalone: $line"
  }
}

# CHECKS
# Unconstrained endpoints, unclocked registers, loops and generated clocks without a path to their master are
# faults. Inputs without an input delay and registers with several clocks are listed in the log only. The reset pins
# have a bound from the pin instead, and in shift the PLL clocks reach every scanned register through its clock mux
# as far as this check sees, while the mux's held select leaves clk_scan alone to time them.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
# A spare flip-flop's clock pin on its group's low tie is listed as unclocked, and is left out.
foreach line [split $setup_report \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {There are \d+ unclocked register} $line]} continue
  if {[regexp {^(spare_\w+)_dff/CLK$} $name -> group]} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $net] == 1 && [get_full_name $net] eq "${group}_lo"} continue
  }
  lappend faults "check_setup: $line"
}

sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay
check_setup -multiple_clock
puts [sta::redirect_string_end]

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
# Outputs that drive nothing, such as an adder's unused carry or an SRAM read bit that nothing reads, have no wire
# and so no parasitics.
if {![regexp {Found (\d+) unannotated drivers.\n(.*?)Found \d+ partially unannotated drivers} $annotation -> count listed]} {
  lappend faults "the parasitics report gives no count of unannotated drivers"
} else {
  set unloaded 0
  foreach name [regexp -all -inline {\S+} $listed] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      lappend faults "unannotated driver $name not found"
      continue
    }
    set net [$pin net]
    if {$net ne "NULL" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      lappend faults "$name drives a load but has no parasitics"
    } else {
      incr unloaded
    }
  }
  puts "$count drivers without parasitics, $unloaded of them driving nothing"
}

# PORTS AND CLOCKS
# Each port with its worst setup and hold slack, its constant and the number of pins next to it, and each
# clock with the number of endpoints that it times, for the comparison with the timing model. A port that meets no
# cell has a slack of its own, which means nothing.
set timed 0
set channel [open $handoff_dir/work/ports_${mode}_$corner.txt w]
foreach port [concat [all_inputs] [all_outputs]] {
  set pin [sta::get_port_pin $port]
  set max [get_property $port slack_max]
  set min [get_property $port slack_min]
  if {[get_property $port direction] eq "input"} {
    set cells [expr {[llength [get_fanout -from $pin -levels 1]] - 1}]
  } else {
    set cells [expr {[llength [get_fanin -to $pin -levels 1]] - 1}]
  }
  set constant [sta::pin_case_logic_value $pin]
  if {$cells && $constant eq "X" && (abs($max) < 1e20 || abs($min) < 1e20)} {
    incr timed
  }
  puts $channel [list [get_full_name $port] [get_property $port direction] $max $min $constant $cells]
}
close $channel

set channel [open $handoff_dir/work/clocks_${mode}_$corner.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ends [llength [find_timing_paths -path_delay min_max -path_group $name -group_path_count 1]]
  puts $channel [list $name $ends]
}
close $channel

set setup [worst_slack -max]
set hold [worst_slack -min]
set result [expr {[llength $faults] ? "FAIL" : "pass"}]
foreach fault $faults {
  puts "fault: $fault"
}
puts [format "readback %s %s: %s, %d faults, %d of %d ports timed, worst setup %.1f ps, hold %.1f ps" \
  $mode $corner $result [llength $faults] $timed [llength [concat [all_inputs] [all_outputs]]] $setup $hold]
if {[llength $faults]} {
  exit 1
}
