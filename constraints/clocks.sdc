# FUNCTIONAL CLOCKS
create_clock -name clk_cxl -period 888.9 [get_ports clk_cxl]
set_clock_uncertainty -setup 25 [get_clocks clk_cxl]
set_clock_uncertainty -hold 8 [get_clocks clk_cxl]

create_clock -name clk_fab -period 1000 [get_ports clk_fab]
set_clock_uncertainty -setup 30 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

create_clock -name clk_ring -period 5000 [get_ports clk_ring]
set_clock_uncertainty -setup 150 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
