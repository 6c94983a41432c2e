# The scan twin of a register, or "" for a cell that stays out of the chains.
proc scan_twin {inst} {
  foreach prefix $::unscanned_prefixes {
    if {[string first $prefix [$inst getName]] == 0} {
      return ""
    }
  }
  set name [[$inst getMaster] getName]
  dict for {plain scan} $::scan_twins {
    if {[regexp "^${plain}x(\\d+)_ASAP7_75t_(R|L|SL)\$" $name -> size vt]} {
      set twin [[ord::get_db] findMaster ${scan}x${size}_ASAP7_75t_$vt]
      if {$twin eq "NULL"} {
        error "no scan twin ${scan}x${size}_ASAP7_75t_$vt for [$inst getName]"
      }
      return $twin
    }
  }
  return ""
}

# The cell that drives a net, or "" for a port or an undriven net.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The first cell before a net that is not a buffer or an inverter.
proc source_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set inst [driver_of $net]
    if {$inst eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Worst and total negative setup slack by capturing clock, then the worst paths of each group with their logic
# depth (cells on the path, buffers included).
proc report_slack {channel clocks} {
  foreach clock $clocks {
    set worst ""
    set total 0.0
    set failing 0
    foreach pin [all_registers -clock $clock -data_pins] {
      set slack [get_property $pin slack_max]
      if {$slack eq "INF" || $slack eq ""} continue
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      error "no timed register inputs on $clock"
    }
    puts $channel [format "%-9s worst_slack_ps %8.1f tns_ps %10.1f failing_endpoints %d" $clock $worst $total $failing]
  }
  puts $channel ""
  puts $channel [format "%-9s %8s %5s  %s" clock slack depth "startpoint -> endpoint"]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set depth 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr depth
      }
    }
    puts $channel [format "%-9s %8.1f %5d  %s -> %s" [get_name [get_property $path_end endpoint_clock]] \
      [get_property $path_end slack] $depth [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
}

# Runs check_setup into a file and stops at what it finds. An input port that drives nothing is left out, because
# behind the clock trees its delay counts from a register's clock pin and the timer lists it as an unconstrained
# endpoint. So is a spare flip-flop's clock pin on its group's low tie.
proc check_constraints {file} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $file
  set findings {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {(There are|check_setup:) \d+ (unconstrained endpoint|unclocked register)} $line]} continue
    if {[regexp {^(spare_\w+)_dff/CLK$} $name -> group]} {
      set spare [[ord::get_db_block] findInst ${group}_dff]
      if {$spare ne "NULL" && [[[$spare findITerm CLK] getNet] getName] eq "${group}_lo"} continue
    }
    set port [[ord::get_db_block] findBTerm $name]
    if {[string match "  *" $line] && $port ne "NULL" && [$port getIoType] eq "INPUT" &&
        [llength [[$port getNet] getITerms]] == 0} continue
    lappend findings $line
  }
  close $channel
  if {[llength $findings]} {
    error "timing setup is incomplete, such as '[lindex $findings 0]': see $file"
  }
}

# Gives each port that meets logic a buffer of its own, so that no gate hangs on a port. An input may go straight
# to buffers, inverters and registers' data and scan pins, and an output may hang alone on a register, a buffer or
# an inverter. Returns the number of buffers added.
proc buffer_ports_at_logic {buffer_cell} {
  set added 0
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getIoType] ni {INPUT OUTPUT}} continue
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set plain [regexp {^(BUF|HB|INV)} [$master getName]]
      if {[$port getIoType] eq "INPUT"} {
        set data [expr {[$master isSequential] && [[$iterm getMTerm] getName] in {D SI SE}}]
        if {!$plain && !$data} {
          set logic 1
        }
      } elseif {[$iterm isInputSignal] || (![$master isSequential] && !$plain)} {
        set logic 1
      }
    }
    if {!$logic} continue
    set stem [string map {[ _ ] _} [$port getName]]
    if {[$port getIoType] eq "INPUT"} {
      insert_buffer -net [get_nets -of_objects [get_ports [$port getName]]] -buffer_cell $buffer_cell \
        -buffer_name ${stem}_port_buffer -net_name ${stem}_buffered
    } else {
      insert_buffer -load_pins [get_ports [$port getName]] -buffer_cell $buffer_cell \
        -buffer_name ${stem}_port_buffer -net_name ${stem}_buffered
    }
    incr added
  }
  return $added
}
