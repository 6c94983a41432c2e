source scripts/netlist_sim.tcl

if {[llength $argv] != 3} {
  fail "usage: scan_shift.tcl NETLIST CHAIN_RECORD FOLDER"
}
lassign $argv netlist record dir
file mkdir $dir
read_netlist $netlist

# RECORDED CHAINS
set recorded {}
foreach line [split [string trim [read_file $record]] "\n"] {
  if {![regexp {^(\d+)\s+(\S+)$} [string trim $line] -> chain name]} {
    fail "cannot parse the chain record line: $line"
  }
  dict lappend recorded $chain [plain_name $name]
}
set chains [port_width scan_in]
if {[port_width scan_out] != $chains} {
  fail "scan_in has $chains bits and scan_out [port_width scan_out]"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $recorded $chain]} {
    fail "the record has no chain $chain"
  }
}
if {[dict size $recorded] != $chains} {
  fail "the record has [dict size $recorded] chains for $chains scan inputs"
}

# TRACE
# The registers and ports that a net reaches through buffers and inverters, each with the number of inversions
# on the way. A chain link must reach exactly one of them.
proc reached {net} {
  global cell pin loads
  set found {}
  set queue [list $net 0]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    if {[regexp {^scan_out\[\d+\]$} $net]} {
      lappend found [list port $net $parity]
    }
    if {![info exists loads($net)]} continue
    foreach load $loads($net) {
      lassign $load inst port
      set master $cell($inst)
      if {$port eq "SI"} {
        lappend found [list register $inst $parity]
        continue
      }
      if {$port ne "A" || ![info exists pin($inst,Y)]} continue
      if {[regexp {^(BUF|HB|assign)} $master]} {
        set next [list $pin($inst,Y) $parity]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set next [list $pin($inst,Y) [expr {1 - $parity}]]
      } else {
        continue
      }
      if {![dict exists $seen [lindex $next 0]]} {
        dict set seen [lindex $next 0] 1
        lappend queue {*}$next
      }
    }
  }
  return $found
}

set lengths {}
set inversions {}
set fault 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order {}
  set parity 0
  set net "scan_in\[$chain\]"
  set visited {}
  while 1 {
    set found [reached $net]
    if {[llength $found] == 0} {
      fail "chain $chain breaks after [llength $order] registers: $net reaches no scan input or output"
    }
    if {[llength $found] > 1} {
      set names [lmap item $found { lindex $item 1 }]
      fail "chain $chain forks after [llength $order] registers: $net reaches [llength $found] scan inputs\
        or outputs, such as [join [lrange $names 0 2] {, }]"
    }
    lassign [lindex $found 0] kind name steps
    set parity [expr {($parity + $steps) % 2}]
    if {$kind eq "port"} break
    if {[dict exists $visited $name]} {
      fail "chain $chain loops back to $name"
    }
    dict set visited $name 1
    lappend order $name
    if {![info exists pin($name,QN)]} {
      fail "chain $chain stops at $name, which drives no QN"
    }
    set parity [expr {1 - $parity}]
    set net $pin($name,QN)
  }
  if {$name ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] ends at $name"
  }

  set expected [dict get $recorded $chain]
  if {[llength $order] != [llength $expected]} {
    puts "FAIL chain $chain holds [llength $order] registers in the netlist and [llength $expected] in the record"
    set fault 1
  } elseif {$order ne $expected} {
    set index 0
    while {[lindex $order $index] eq [lindex $expected $index]} {
      incr index
    }
    puts "FAIL chain $chain departs from the record at register $index,\
      [lindex $order $index] where the record has [lindex $expected $index]"
    set fault 1
  } else {
    puts "PASS chain $chain traced, [llength $order] registers as recorded, [expr {$parity ? "inverting" : "not inverting"}]"
  }
  lappend lengths [llength $order]
  lappend inversions $parity
}
if {$fault} {
  fail "the netlist's chains differ from the record"
}

set table "package scan_chains;\n"
append table "  localparam int CHAINS = $chains;\n"
append table "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};\n"
append table "  localparam bit INVERTED \[CHAINS\] = '{[join $inversions {, }]};\n"
append table "endpackage\n"
write_file $dir/scan_chains.sv $table

# LINK PERIOD
# The PLL clocks run through the shift, the link's at the period of the configuration that is checked.
set link_period_file [write_link_period $dir]

# SIMULATION
write_cell_models $dir/cells.v
run_simulation $dir scan_shift [list $dir/cells.v $macro_model $netlist $dir/scan_chains.sv scripts/dcoh_test_pins.sv \
  $link_period_file scripts/scan_shift.sv]

# Seen to fail on the bad inputs that tests/cases/scan_*.sh derive from the routed layout: the SI pin of one
# register of chain 5 tied low (the chain breaks after 900 registers), the SE pin of one register of chain 3 tied low
# (161 of 161 bits wrong at scan_out[3]), and two registers of chain 3 swapped in the record.
