source flow/settings.tcl
set mode $::env(CLOCK_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
set work_dir $handoff_dir/work/compare
set report_file $handoff_dir/work/compare_${mode}_$corner.rpt
set tolerance_base 1.0               ;# ps, for the printed values
set tolerance_drive 0.5              ;# share of the budget driver's delay into each lumped pin on the way
set faults {}

proc fault {text} {
  lappend ::faults $text
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file text} {
  set channel [open $file.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $file.[pid] $file
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Arrivals of every path at a vertex for one edge, early or late.
proc arrivals {vertex edge delay} {
  set times {}
  set paths [sta::Vertex_path_iterator $vertex $edge $delay]
  while {[$paths has_next]} {
    lappend times [sta::time_sta_ui [[$paths next] arrival]]
  }
  $paths finish
  return $times
}

proc finish {} {
  global mode corner faults report_file summary
  set result [expr {[llength $faults] ? "FAIL" : "pass"}]
  set line [format "compare %s %s: %s, %d faults, %s" $mode $corner $result [llength $faults] $summary]
  set channel [open $report_file a]
  foreach fault $faults {
    puts $channel "fault: $fault"
  }
  puts $channel $line
  close $channel
  foreach fault [lrange $faults 0 19] {
    puts "fault: $fault"
  }
  if {[llength $faults] > 20} {
    puts "fault: [expr {[llength $faults] - 20}] more in $report_file"
  }
  puts $line
  exit [expr {[llength $faults] ? 1 : 0}]
}

# Commands whose every message is a fault, such as an object that matches nothing.
proc quiet {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} error]
  set messages [sta::redirect_string_end]
  if {$failed} {
    fault "$what stopped: $error"
  }
  foreach line [split $messages \n] {
    if {[string trim $line] ne ""} {
      fault "$what: $line"
    }
  }
}

# VIEWS
set summary "nothing compared"
file mkdir $work_dir
file delete $report_file
set model_lib $handoff_dir/dcoh_${mode}_$corner.lib
set netlist $handoff_dir/dcoh.v
set spef $handoff_dir/dcoh_$corner.spef
set sdc $handoff_dir/dcoh_$mode.sdc
foreach file [list $model_lib $netlist $spef $sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    fault "missing or empty: $file"
  }
}
if {[llength $faults]} {
  finish
}

# LIBRARIES
# The kit's clock gates lose the condition on their falling arc, as in the hand-off reading, or every register
# behind the clock controllers goes unclocked.
file mkdir $handoff_dir/work/liberty
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] {
  if {[file extension $lib] eq ".lib"} {
    set text [read_text $lib]
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1}]
    if {$mended ne $text} {
      set lib $handoff_dir/work/liberty/[file tail $lib]
      write_text $lib $mended
    }
  }
  read_liberty $lib
}

# The model's cell is renamed in a copy, since the netlist's own module is also dcoh.
set text [read_text $model_lib]
if {[regsub -all {(\n\s*cell\s*\(\s*"?)dcoh("?\s*\))} $text {\1dcoh_model\2} renamed] != 1} {
  fault "$model_lib does not hold exactly one cell dcoh"
  finish
}
set model_copy $work_dir/dcoh_${mode}_${corner}_model.lib
write_text $model_copy $renamed
set model_text $renamed
unset -nocomplain text renamed mended
quiet "reading $model_lib" {
  read_liberty $model_copy
}

# BOUNDARY
# Reference registers of the port delays, and the ports and clocks of the netlist.
set sdc_text [read_text $sdc]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins (?:\{[^\}]*\}|[^\]\s]+)\]} $sdc_text]]
set netlist_text [read_text $netlist]
set declarations [regexp -all -line -inline {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $netlist_text]
unset netlist_text

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

# Required times at each input, where the edge enters the input's driving cell, so that the pin's load on that cell
# counts: the latest arrival that meets setup and the earliest that meets hold, each the worse of rise and fall. A
# bound from the pin (a maximum delay) goes in a class of its own. Arrivals at each output, the latest and earliest
# of any constrained path. Times count from the clock's edge at its source. With the model's instance given, the
# driving cell's delay into each of its input pins is kept too.
proc port_times {skipped bounded {instance ""}} {
  set times {}
  set clocks [clock_ports]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clocks || $name in $skipped} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set vertex [lindex [sta::Pin_vertices [sta::get_port_pin $port]] 0]
      foreach {delay class sign pick} {max setup 1 min min hold -1 max} {
        if {$class eq "setup" && $name in $bounded} {
          set class bound
        }
        set required {}
        foreach edge {rise fall} {
          set slack [get_property $port slack_${delay}_$edge]
          if {![finite $slack]} {
            continue
          }
          set starts [lsort -unique -real [arrivals $vertex $edge $delay]]
          if {[llength $starts] != 1} {
            fault "$name has [llength $starts] $delay arrivals for a $edge edge"
            continue
          }
          lappend required [expr {[lindex $starts 0] + $sign * $slack}]
          if {$instance ne ""} {
            set load [lindex [sta::Pin_vertices [get_pins $instance/$name]] 0]
            foreach arrival [arrivals $load $edge $delay] {
              set drive [expr {$arrival - [lindex $starts 0]}]
              if {![dict exists $::drives $name] || $drive > [dict get $::drives $name]} {
                dict set ::drives $name $drive
              }
            }
          }
        }
        if {[llength $required]} {
          dict set times "$class $name" [tcl::mathfunc::$pick {*}$required]
        }
      }
    } else {
      foreach {delay pick} {max max min min} {
        set arrivals {}
        foreach edge {-rise_to -fall_to} {
          foreach end [find_timing_paths $edge $port -path_delay $delay] {
            if {![$end is_unconstrained]} {
              lappend arrivals [sta::time_sta_ui [$end data_arrival_time]]
            }
          }
        }
        if {[llength $arrivals]} {
          dict set times "output_$delay $name" [tcl::mathfunc::$pick {*}$arrivals]
        }
      }
    }
  }
  return $times
}

# Latency from the clock's source, through the driver at its pin, to the registers: earliest and latest, for the
# rising and the falling edge, from the timer's own report. A clock that reaches no register has no section.
proc insertion {} {
  sta::redirect_string_begin
  report_clock_latency -digits 3
  set text [sta::redirect_string_end]
  set times {}
  foreach block [lrange [split [regsub -all {\nClock } "\n$text" "\x01"] "\x01"] 1 end] {
    set name [lindex [split $block \n] 0]
    foreach edge {rise fall} {
      if {[regexp [string map [list EDGE $edge] {EDGE -> EDGE\n.*?\n\s*(\S+)\s+(\S+) latency\n}] $block -> min max]} {
        dict set times "insertion_min $name $edge" $min
        dict set times "insertion_max $name $edge" $max
      }
    }
  }
  return $times
}

# Linear in the slew between the table's points and beyond its ends, as the timer reads a table of one index.
proc table_value {index values slew} {
  set last [expr {[llength $index] - 1}]
  set low 0
  while {$low < $last - 1 && $slew > [lindex $index $low+1]} {
    incr low
  }
  lassign [lrange $index $low $low+1] x0 x1
  lassign [lrange $values $low $low+1] y0 y1
  expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0)}
}

# The same latency through the model: the driver's delay into the model's clock pin, and the model's clock tree
# path at that pin's slew. The timer reports the model's share only where the pin clocks a port, so the tables are
# read here and held equal to the timer's figure where it has one.
proc model_insertion {lib_text instance} {
  set reported {}
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 3
  set text [sta::redirect_string_end]
  foreach block [lrange [split [regsub -all {\nClock } "\n$text" "\x01"] "\x01"] 1 end] {
    set name [lindex [split $block \n] 0]
    foreach edge {rise fall} {
      if {[regexp [string map [list EDGE $edge] {EDGE -> EDGE\n.*?\n\s*(\S+)\s+(\S+) internal clock latency\n}] $block -> min max]} {
        dict set reported "$name $edge" [list $min $max]
      }
    }
  }
  set templates {}
  foreach {match name index} [regexp -all -inline \
      {lu_table_template\((\w+)\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\);} $lib_text] {
    dict set templates $name [split $index ,]
  }
  set tree_pattern {timing_type : DELAY_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\);\s*\}\s*cell_fall\((\w+)\) \{\s*values\("([^"]*)"\);}
  set times {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_full_name [get_property $clock sources]]
    set start [string first "pin(\"$port\")" $lib_text]
    if {$start < 0} {
      fault "the model has no pin $port"
      continue
    }
    set end [string first "\n    pin(" $lib_text $start+1]
    set block [string range $lib_text $start [expr {$end < 0 ? "end" : $end}]]
    set pin [get_pins $instance/$port]
    set source [lindex [sta::Pin_vertices [sta::get_port_pin [get_ports $port]]] 0]
    set load [lindex [sta::Pin_vertices $pin] 0]
    foreach delay {min max} {
      set tree [regexp [string map [list DELAY $delay] $tree_pattern] $block -> rise_table rise fall_table fall]
      foreach edge {rise fall} {
        set at_pin [arrivals $load $edge $delay]
        set at_source [arrivals $source $edge $delay]
        if {![llength $at_pin] || ![llength $at_source]} {
          fault "no $edge arrival of $name at the model's pin"
          continue
        }
        set drive [expr {[tcl::mathfunc::$delay {*}$at_pin] - [tcl::mathfunc::min {*}$at_source]}]
        if {![dict exists $::drives $name] || $drive > [dict get $::drives $name]} {
          dict set ::drives $name $drive
        }
        if {!$tree} {
          continue
        }
        set table [set ${edge}_table]
        if {![dict exists $templates $table]} {
          fault "the model's table $table has no slew index"
          continue
        }
        set inside [table_value [dict get $templates $table] [split [set $edge] ,] \
          [get_property $pin slew_${delay}_$edge]]
        if {[dict exists $reported "$name $edge"]} {
          set figure [lindex [dict get $reported "$name $edge"] [expr {$delay eq "min" ? 0 : 1}]]
          if {abs($figure - $inside) > 0.01} {
            fault [format "%s %s %s: the tables give %.3f ps, the timer %.3f ps" $name $edge $delay $inside $figure]
          }
        }
        dict set times "insertion_$delay $name $edge" [expr {$drive + $inside}]
      }
    }
  }
  return $times
}

# FLAT NETLIST
read_verilog $netlist
link_design dcoh
sta::set_thread_count $threads
quiet "reading the parasitics and constraints" {
  read_spef $spef
  read_sdc $sdc
}

# A port that meets no cell has a slack of its own, which means nothing.
set unloaded {}
foreach port [concat [all_inputs] [all_outputs]] {
  set pin [sta::get_port_pin $port]
  if {[get_property $port direction] eq "input"} {
    set cells [llength [get_fanout -from $pin -levels 1]]
  } else {
    set cells [llength [get_fanin -to $pin -levels 1]]
  }
  if {$cells <= 1} {
    lappend unloaded [get_full_name $port]
  }
}

# Ports that no constraint times: held constant, or without a port delay.
set untimed {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
    dict set untimed [get_full_name $port] "held constant"
  }
}
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay
set listing [sta::redirect_string_end]
foreach line [split $listing \n] {
  if {[regexp {^\s+(\S+)$} $line -> name] && ![dict exists $untimed $name]} {
    dict set untimed $name "no port delay"
  }
}
foreach name $unloaded {
  if {![dict exists $untimed $name]} {
    dict set untimed $name "meets no cell"
  }
}

# Ports with a maximum delay of their own, such as the resets.
set bounded {}
foreach words [regexp -all -inline {set_max_delay [^\n]*-from \[get_ports (?:\{[^\}]*\}|[^\]\s]+)\]} $sdc_text] {
  set ports [uplevel #0 [string range $words [string first "\[get_ports" $words]+1 end-1]]
  lappend bounded {*}[lmap port $ports { get_full_name $port }]
}
set flat [port_times $unloaded $bounded]
set flat_clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]

# Each reference register's clock arrival, late for the maximum delays and early for the minimum ones.
set reference_arrivals {}
foreach reference $references {
  set name [lindex [string range $reference [string first "\[" $reference]+1 end-1] end]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [llength [get_property $pin clocks]] != 1} {
    fault "reference pin $name is not one pin with one clock"
    continue
  }
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  foreach delay {max min} {
    set times [arrivals $vertex rise $delay]
    if {![llength $times]} {
      fault "no clock arrives at reference pin $name"
      continue
    }
    dict set reference_arrivals $reference $delay [tcl::mathfunc::$delay {*}$times]
  }
}

# The model holds its insertion without derates, so the netlist's is read without them too.
set flat_derated [insertion]
unset_timing_derate
dict for {key value} [insertion] {
  dict set flat $key $value
}

# TIMING MODEL
# A netlist with one instance of the model and the netlist's own ports.
set names {}
set lines {}
foreach {line direction msb lsb name} $declarations {
  lappend names $name
  lappend lines "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
}
set wrapper $work_dir/dcoh_wrapper_${mode}_$corner.v
write_text $wrapper [join [list \
  "module dcoh_wrapper ([join $names {, }]);" \
  {*}$lines \
  "  dcoh_model u_dcoh ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);" \
  "endmodule" ""] \n]
quiet "linking the model" {
  read_verilog $wrapper
  link_design dcoh_wrapper
}

# The same constraints, with each delay that counts from a register's clock pin counted from the clock's source
# plus that register's arrival in the netlist. An exception that names the block's own cells bounds paths inside the
# block, which the model has no arcs for, so it is left out and counted.
set model_sdc {}
set inner_exceptions 0
set command ""
foreach line [split $sdc_text \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*set_(max_delay|min_delay|false_path|multicycle_path)\M} $command] &&
      [string first {[get_cells } $command] >= 0} {
    incr inner_exceptions
    set command ""
    continue
  }
  # So is a case analysis on the block's own pins, such as the spare flip-flops' clock pins.
  if {[regexp {^\s*set_case_analysis\M} $command] && [string first {[get_pins } $command] >= 0} {
    incr inner_exceptions
    set command ""
    continue
  }
  foreach reference $references {
    if {[string first $reference $command] < 0} {
      continue
    }
    if {[string match "*-clock_fall*" $command] || [string match "*-reference_pin*-reference_pin*" $command]
        || ![regexp {^(\s*set_(?:input|output)_delay .*)-(max|min) ([-0-9.eE+]+) (.*)$} $command -> head delay value tail]
        || ![dict exists $reference_arrivals $reference $delay]} {
      fault "can't move the reference of: [string trim $command]"
      continue
    }
    set value [expr {$value + [dict get $reference_arrivals $reference $delay]}]
    set command [string map [list "$reference " ""] "$head-$delay $value $tail"]
  }
  append model_sdc $command
  set command ""
}
set model_sdc_file $work_dir/model_${mode}_$corner.sdc
write_text $model_sdc_file $model_sdc
quiet "reading the model's constraints" {
  read_sdc $model_sdc_file
}

# A model pin without arcs meets no cell, like an unloaded port of the netlist.
set arc_pins {}
foreach arcs [[get_lib_cells */dcoh_model] timing_arc_sets] {
  foreach end [list [$arcs from] [$arcs to]] {
    if {$end ne "NULL"} {
      lappend arc_pins [$end name]
    }
  }
}
set bare {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] ni $arc_pins} {
    lappend bare [get_full_name $port]
  }
}
set drives {}
set model [port_times $bare $bounded u_dcoh]
dict for {key value} [model_insertion $model_text u_dcoh] {
  dict set model $key $value
}
set model_clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$model_clocks ne $flat_clocks} {
  fault "clocks differ: netlist $flat_clocks, model $model_clocks"
}

# COMPARISON
# Each time may differ by the base, by half the budget driver's delay into the model's clock pin, the largest of
# them, and for an input window by half that driver's delay into the model's data pin. A lumped pin capacitance
# can't hold the wire behind the pin, whose resistance the netlist's delay calculation sees.
set clock_drive 0
foreach clock $model_clocks {
  if {[dict exists $drives $clock]} {
    set clock_drive [expr {max($clock_drive, [dict get $drives $clock])}]
  } else {
    fault "no driver delay into the model's pin of $clock"
  }
}
set classes {setup "input setup" hold "input hold" bound "bound from the pin" output_max "clock to output, max"
  output_min "clock to output, min" insertion_min "insertion, min" insertion_max "insertion, max"}
set worst {}
set compared {}
set channel [open $report_file w]
puts $channel "Timing model dcoh_${mode}_$corner against the netlist with dcoh_$corner.spef and dcoh_$mode.sdc"
puts $channel "Times in ps from the clock's edge at its source, the difference is the model's less the netlist's."
puts $channel [format "Tolerance %.2f ps, and %.2f of the driver's delay into the clock pin (%.2f ps) and into an input." \
  $tolerance_base $tolerance_drive $clock_drive]
puts $channel ""
puts $channel [format "%-14s %-36s %10s %10s %8s %9s" class item netlist model diff tolerance]
foreach key [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $model]]]] {
  set class [lindex $key 0]
  set item [join [lrange $key 1 end]]
  if {![dict exists $model $key]} {
    fault "$item: [dict get $classes $class] timed in the netlist, not by the model"
    puts $channel [format "%-14s %-36s %10.2f %10s %8s" $class $item [dict get $flat $key] - -]
    continue
  }
  if {![dict exists $flat $key]} {
    fault "$item: [dict get $classes $class] timed by the model, not in the netlist"
    puts $channel [format "%-14s %-36s %10s %10.2f %8s" $class $item - [dict get $model $key] -]
    continue
  }
  set tolerance [expr {$tolerance_base + $tolerance_drive * $clock_drive}]
  if {$class in {setup hold}} {
    set tolerance [expr {$tolerance + $tolerance_drive * [dict get $drives [lindex $key 1]]}]
  }
  set difference [expr {[dict get $model $key] - [dict get $flat $key]}]
  set mark ""
  if {$class eq "bound"} {
    set mark " not judged"
  } elseif {abs($difference) > $tolerance} {
    fault [format "%s: %s differs by %.2f ps, over %.2f ps" $item [dict get $classes $class] $difference $tolerance]
    set mark " over"
  }
  puts $channel [format "%-14s %-36s %10.2f %10.2f %8.2f %9.2f%s" $class $item [dict get $flat $key] \
    [dict get $model $key] $difference $tolerance $mark]
  dict incr compared $class
  if {![dict exists $worst $class] || abs($difference) > abs([lindex [dict get $worst $class] 0])} {
    dict set worst $class [list $difference $item $tolerance]
  }
}

# Every other port must be timed on both sides.
set timed [lsort -unique [lmap key [concat [dict keys $flat] [dict keys $model]] { lindex $key 1 }]]
puts $channel ""
puts $channel "Ports timed on neither side:"
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $timed || $name in [clock_ports]} {
    continue
  }
  if {[dict exists $untimed $name]} {
    puts $channel [format "  %-36s %s" $name [dict get $untimed $name]]
  } else {
    fault "$name is timed on neither side"
    puts $channel [format "  %-36s %s" $name "not timed"]
  }
}
foreach clock $flat_clocks {
  if {![dict exists $flat "insertion_max $clock rise"] && ![dict exists $model "insertion_max $clock rise"]} {
    puts $channel [format "  %-36s %s" $clock "clock without registers"]
  }
}
puts $channel ""
puts $channel "Insertion in the netlist with the constraints' derates, for reference:"
dict for {key value} $flat_derated {
  puts $channel [format "%-14s %-36s %10.2f" [lindex $key 0] [join [lrange $key 1 end]] $value]
}
puts $channel ""
close $channel

set parts {}
foreach {shown label} {{setup} "setup" {hold} "hold" {output_max output_min} "clock to output"
    {insertion_min insertion_max} "insertion"} {
  set largest {}
  set count 0
  foreach class $shown {
    if {[dict exists $worst $class]} {
      incr count [dict get $compared $class]
      if {$largest eq "" || abs([lindex [dict get $worst $class] 0]) > abs([lindex $largest 0])} {
        set largest [dict get $worst $class]
      }
    }
  }
  if {$largest eq ""} {
    fault "nothing compared for $label"
    lappend parts "$label none"
  } else {
    lassign $largest difference item tolerance
    lappend parts [format "%s %+.2f ps of %.2f (%s, %d compared)" $label $difference $tolerance $item $count]
  }
}
set bounds [expr {[dict exists $compared bound] ? [dict get $compared bound] : 0}]
set summary "largest differences: [join $parts {, }]; $bounds bounds from the pin not judged"
if {$inner_exceptions} {
  append summary "; $inner_exceptions constraints on the block's own cells left out of the model's constraints"
}
finish
