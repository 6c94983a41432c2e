# CROSSINGS BETWEEN FUNCTIONAL CLOCKS
# clk_cxl, clk_fab and clk_ring are asynchronous. Each pair below carries only synchronised signals, so every path
# between them is bounded to one link period with latency ignored, and hold is not checked because the receiving
# synchroniser absorbs any arrival.

# Queue write pointer (Gray) and the fabric ready level, into two-flop synchronisers on clk_cxl.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_cxl]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_cxl]

# Queue free pointer and completion write pointer (both Gray), link_up, and the completion entries, which the
# fabric side reads only behind the synchronised write pointer.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_cxl] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_cxl] -to [get_clocks clk_fab]

# Stream enables, one synchroniser per bit on clk_fab.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_fab]

# Counter snapshot request toggle, synchronised on clk_cxl.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_cxl]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_cxl]

# Snapshot acknowledge toggle and the snapshot words it qualifies, which are held until the ring has copied them.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_cxl] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_cxl] -to [get_clocks clk_ring]

# RESET PINS
# The resets assert asynchronously at every synchroniser and release through it, so the pins carry no clock. The
# bound keeps each pin's wire to all of its synchronisers within one link period.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_cxl_n rst_fab_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_cxl_n rst_fab_n rst_ring_n}]
