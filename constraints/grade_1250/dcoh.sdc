source constraints/grade_1250/clocks.sdc
source constraints/scan_clock.sdc

# CLOCK MUXES
# test_mode and scan_en are left free here, so both inputs of every clock mux reach the registers behind it and the
# layout times and repairs shift and functional paths together. The two sides of a mux never run at once.
set_clock_groups -logically_exclusive -group {clk_scan} -group {clk_cxl clk_fab clk_ring}

# TEST CONTROLS
# The test controls are static within each sign-off mode, which holds them by case analysis. Here they are timed
# against every clock that they reach, so that the scan enable tree and the controllers' synchronisers of scan_en
# stay within a cycle. They never change while a mode runs, so their hold is not checked.
set test_controls [get_ports {test_mode scan_en}]
set_input_delay 0 -clock clk_scan $test_controls
foreach clock {clk_cxl clk_fab clk_ring} {
  set_input_delay 0 -clock $clock -add_delay $test_controls
}
set_false_path -hold -from $test_controls

# PORTS AND EXCEPTIONS
set fabric_clock clk_fab
set link_clock clk_cxl
set ring_clock clk_ring
set chain_clocks {clk_scan clk_scan clk_scan clk_scan clk_scan clk_scan clk_scan clk_scan}
set chain_delay 2000
source constraints/interface.sdc
source constraints/grade_1250/crossings.sdc
source constraints/derates.sdc
