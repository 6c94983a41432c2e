# FUNCTIONAL CLOCKS
# The grade runs the link at 1.25 GHz. The fabric and ring clocks and every uncertainty stay as in release 1.1.
set link_period 800

create_clock -name clk_cxl -period $link_period [get_ports clk_cxl]
create_clock -name clk_fab -period 1000 [get_ports clk_fab]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
foreach {clock setup} {clk_cxl 25 clk_fab 30 clk_ring 150} {
  set_clock_uncertainty -setup $setup [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
