# CROSSINGS BETWEEN FUNCTIONAL CLOCKS
# The same synchronised pairs as in release 1.0, each bounded to the grade's link period with latency ignored. The
# receiving synchroniser absorbs any arrival, so hold is not checked.
foreach {from to} {clk_fab clk_cxl clk_cxl clk_fab clk_ring clk_fab clk_ring clk_cxl clk_cxl clk_ring} {
  set_max_delay $link_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# RESET PINS
# Each pin's wire to all of its synchronisers stays within one link period.
set_max_delay $link_period -ignore_clock_latency -from [get_ports {rst_cxl_n rst_fab_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_cxl_n rst_fab_n rst_ring_n}]
