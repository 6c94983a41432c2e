source constraints/grade_1250/clocks.sdc

# MODE
# At-speed capture: the controllers pass two PLL pulses each, and the ring runs from its own pin.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORTS AND EXCEPTIONS
set fabric_clock clk_fab
set link_clock clk_cxl
set ring_clock clk_ring
set chain_clocks {clk_cxl clk_cxl clk_cxl clk_cxl clk_cxl clk_fab clk_fab clk_ring}
set chain_delay 400
source constraints/interface.sdc
source constraints/grade_1250/crossings.sdc
source constraints/derates.sdc
