source scripts/netlist_sim.tcl

if {[llength $argv] != 2} {
  fail "usage: capture_pulses.tcl NETLIST FOLDER"
}
lassign $argv netlist dir
file mkdir $dir
read_netlist $netlist

# CONTROLLER OUTPUTS
# The clock that leaves a controller is the net at the output of its mux.
set probes "module controller_clocks (\n  output logic cxl,\n  output logic fab\n);\n"
foreach {domain controller} {cxl u_occ_cxl fab u_occ_fab} {
  set mux $controller.u_mux.u_out
  if {![info exists cell($mux)]} {
    fail "the netlist has no $mux"
  }
  if {![info exists pin($mux,Y)] || ![info exists loads($pin($mux,Y))]} {
    fail "$mux drives nothing"
  }
  set net $pin($mux,Y)
  puts "clock: clk_$domain leaves $mux on $net, [llength $loads($net)] loads"
  append probes "  assign $domain = capture_pulses.pins.dut.[verilog_name $net];\n"
}
append probes "endmodule\n"
write_file $dir/controller_clocks.sv $probes

# LINK PERIOD
set link_period_file [write_link_period $dir]

# SIMULATION
write_cell_models $dir/cells.v
run_simulation $dir capture_pulses [list $dir/cells.v $macro_model $netlist scripts/dcoh_test_pins.sv \
  $dir/controller_clocks.sv $link_period_file scripts/capture_pulses.sv]

# Seen to fail on the netlists that tests/cases/capture_*.sh derive from the routed one: with the link gate's enable
# tied high every capture gave 11 or more clk_cxl pulses, and with the fabric gate's test enable on scan_en a fall of
# scan_en in the high phase of clk_fab passed a pulse at once.
