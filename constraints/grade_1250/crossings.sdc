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

# LINK-SIDE GRAY POINTERS (design review row G1)
# The bound of one link period does not keep a Gray pointer written on clk_cxl safe: two bits that change at
# successive link edges, the first on a path near the bound and the second on a short one, could reach the fabric
# synchronisers close enough for launch and capture skew to merge them into one sample. The changes stay apart while
# each bit's path is below 800 + 40 (fastest clock to output) - 80 - 80 (skew in each domain) - 50 (sampling window),
# about 630 ps (specification, "1.25 GHz grade", Budgets at 800 ps). Each bit of the completion write pointer and of
# the queue free pointer is therefore bounded to 600 ps into clk_fab, inside the crossing's 800 ps. These bounds are
# tighter than the clock-pair bound above and replace it on these paths only.
set_max_delay 600 -ignore_clock_latency -from [get_cells {u_go.cpl_wr_ptr_gray[*}] -to [get_clocks clk_fab]
# The queue free pointer, read by the fabric side's two-flop synchronisers like the completion pointer above.
set_max_delay 600 -ignore_clock_latency -from [get_cells {u_reader.q_free_ptr_gray[*}] -to [get_clocks clk_fab]
