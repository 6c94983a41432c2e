if {![info exists ::env(PLATFORM_DIR)]} {
  puts "FAIL PLATFORM_DIR is not set"
  exit 1
}
set cell_model_dir $::env(PLATFORM_DIR)/verilog/stdcell
set project_cells sim/asap7_cells.v
set macro_model sim/fakeregfile_128x64.v

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# LINK PERIOD
# The link PLL runs at clk_cxl's period in the design description of the configuration that is checked
# (CAPTURE_DESIGN, design.json by default). Writes the period as a define to FOLDER/link_period.sv and returns its path.
proc write_link_period {dir} {
  set design [expr {[info exists ::env(CAPTURE_DESIGN)] ? $::env(CAPTURE_DESIGN) : "design.json"}]
  if {![regexp {"port":\s*"clk_cxl",\s*"period_ns":\s*([0-9.]+)} [read_file $design] -> link_period]} {
    fail "no period of clk_cxl in $design"
  }
  if {!($link_period > 0)} {
    fail "the period of clk_cxl in $design is $link_period ns"
  }
  puts "clock: clk_cxl at $link_period ns from $design"
  write_file $dir/link_period.sv "`define LINK_PERIOD_NS $link_period\n"
  return $dir/link_period.sv
}

# An escaped Verilog name loses its backslash and closing space, so that names from the netlist, the
# layout database and the chain record compare as plain strings.
proc plain_name {name} {
  string map {\\ {}} [string trim $name]
}

proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

# NETLIST
# Fills cell(inst), pin(inst,PIN), loads(net) and the port list. An assign becomes a buffer named after its
# target, so that a port behind an assign is traced like any other net.
proc read_netlist {path} {
  global cell pin loads ports
  array unset cell
  array unset pin
  array unset loads
  set ports {}
  set text [read_file $path]
  if {![regexp {module\s+\S+\s*\(} $text]} {
    fail "$path holds no module"
  }

  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(module|wire|endmodule)\M} $statement]} continue
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> direction msb lsb name]} {
      lappend ports [list $direction [plain_name $name] $msb $lsb]
      continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
      set target [plain_name $target]
      set source [plain_name $source]
      set cell(assign:$target) assign
      set pin(assign:$target,A) $source
      set pin(assign:$target,Y) $target
      lappend loads($source) [list assign:$target A]
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
      fail "cannot parse the netlist statement: [string range $statement 0 120]"
    }
    set name [plain_name $name]
    set cell($name) $master
    foreach {-> port net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]+)?\s*\)} $body] {
      if {$net eq ""} continue
      set net [plain_name $net]
      set pin($name,$port) $net
      lappend loads($net) [list $name $port]
    }
  }
  if {[array size cell] == 0} {
    fail "$path holds no cells"
  }
}

proc port_width {name} {
  foreach port $::ports {
    lassign $port direction port_name msb lsb
    if {$port_name eq $name} {
      return [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
    }
  }
  fail "the netlist has no port $name"
}

# Each module or primitive of a model file, by name.
proc blocks {text keyword} {
  set result {}
  foreach {match name} [regexp -all -inline -indices -line "^$keyword\\s+(\\w+)" $text] {
    set start [lindex $match 0]
    set end [string first "end$keyword" $text $start]
    if {$end < 0} {
      fail "$keyword at $start has no end"
    }
    dict set result [string range $text {*}$name] \
      [string range $text $start [expr {$end + [string length "end$keyword"] - 1}]]
  }
  return $result
}

# CELL MODELS
# The kit models only its RVT cells. A cell of another threshold takes the RVT model under its own name, unless
# sim/asap7_cells.v has a model of it. The result holds only the cells that the netlist uses, so the testbench
# is the only top module.
proc write_cell_models {path} {
  global cell cell_model_dir project_cells
  set kit_modules {}
  set primitives {}
  foreach file [list {*}[lsort [glob $cell_model_dir/asap7sc7p5t_*.v]] $cell_model_dir/empty.v] {
    set text [read_file $file]
    set kit_modules [dict merge $kit_modules [blocks $text module]]
    set primitives [dict merge $primitives [blocks $text primitive]]
  }
  set own_modules [blocks [read_file $project_cells] module]

  set used {}
  foreach {inst master} [array get cell] {
    if {[regexp {_ASAP7_75t_} $master]} {
      dict set used $master 1
    }
  }
  set models "// Written by scripts/netlist_sim.tcl from the models in $cell_model_dir and $project_cells.\n"
  append models "`timescale 1ns/10ps\n"
  foreach primitive [dict values $primitives] {
    append models "\n$primitive\n"
  }
  set from_kit 0
  set renamed 0
  set own 0
  foreach master [lsort [dict keys $used]] {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem threshold]} {
      fail "$master is of no known threshold"
    }
    if {$threshold eq "R" && [dict exists $kit_modules $master]} {
      append models "\n[dict get $kit_modules $master]\n"
      incr from_kit
    } elseif {[dict exists $own_modules $master]} {
      append models "\n[dict get $own_modules $master]\n"
      incr own
    } elseif {[dict exists $kit_modules ${stem}R]} {
      set block [dict get $kit_modules ${stem}R]
      regsub {^module\s+\w+} $block "module $master" block
      append models "\n$block\n"
      incr renamed
    } else {
      fail "no model of $master"
    }
  }
  write_file $path $models
  puts "models: $from_kit kit cells, $renamed kit cells of another threshold, $own project cells"
}

# SIMULATION
# The simulator's command line comes from the make include of the tools, with the sources appended. The run
# passes only when the simulator exits cleanly within the time limit and the testbench's count shows no failure.
set time_limit 600

proc run_simulation {dir name sources} {
  foreach source $sources {
    if {![file readable $source]} {
      fail "cannot read $source"
    }
  }
  set log $dir/$name.log
  set start [clock seconds]
  set status [catch {exec -ignorestderr timeout $::time_limit {*}$::env(NETLIST_SIM) {*}$sources >& $log} result]
  set seconds [expr {[clock seconds] - $start}]
  set text [read_file $log]
  foreach line [split $text "\n"] {
    if {[regexp {^(PASS|FAIL|NOTE) } $line]} {
      puts $line
    }
  }
  if {$status} {
    set others [lsearch -all -inline -not -regexp [split [string trimright $text] "\n"] {^(PASS|FAIL|NOTE) }]
    puts [join [lrange $others end-20 end] "\n"]
    fail "the simulation of $name ended with an error after $seconds s, see $log"
  }
  if {![regexp -line {^(\d+) passed, (\d+) failed$} $text -> passed failed]} {
    fail "the simulation of $name printed no result, see $log"
  }
  if {$failed > 0 || $passed == 0} {
    fail "$name: $passed passed, $failed failed, see $log"
  }
  puts "$name: $passed passed, 0 failed in $seconds s"
}

if {![info exists ::env(NETLIST_SIM)] || [string trim $::env(NETLIST_SIM)] eq ""} {
  fail "no simulator command in NETLIST_SIM"
}
