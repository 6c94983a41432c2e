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
