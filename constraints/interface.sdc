proc ports_matching {direction pattern} {
  set found {}
  foreach port [all_${direction}s] {
    if {[string match $pattern [get_full_name $port]]} {
      lappend found $port
    }
  }
  return $found
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# AXI WRITE SLAVE
set outside [at_mean_arrival $fabric_clock]
set_input_delay {*}$outside -max 400 [ports_matching input axi_*]
set_input_delay {*}$outside -min 0 [ports_matching input axi_*]
set_output_delay {*}$outside -max 400 [ports_matching output axi_*]
set_output_delay {*}$outside -min 0 [ports_matching output axi_*]

# CXL.CACHE CHANNELS
set outside [at_mean_arrival $link_clock]
foreach pattern {d2h_* h2d_*} {
  set_input_delay {*}$outside -max 440 [ports_matching input $pattern]
  set_input_delay {*}$outside -min 0 [ports_matching input $pattern]
  set_output_delay {*}$outside -max 440 [ports_matching output $pattern]
  set_output_delay {*}$outside -min 0 [ports_matching output $pattern]
}

# REGISTER RING
set outside [at_mean_arrival $ring_clock]
set_input_delay {*}$outside -max 2000 [ports_matching input ring_*]
set_input_delay {*}$outside -min 0 [ports_matching input ring_*]
set_output_delay {*}$outside -max 2000 [ports_matching output ring_*]
set_output_delay {*}$outside -min 0 [ports_matching output ring_*]

# SCAN CHAINS
foreach clock [lsort -unique $chain_clocks] {
  set chain_outside($clock) [at_mean_arrival $clock]
}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set outside $chain_outside([lindex $chain_clocks $chain])
  set_input_delay {*}$outside -max $chain_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $chain_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
