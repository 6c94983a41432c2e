# The PLL clocks still reach the controllers' own registers in shift.
source constraints/grade_1250/clocks.sdc
source constraints/scan_clock.sdc

# MODE
# Scan shift: every clock mux selects clk_scan.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# PORTS AND EXCEPTIONS
# All scanned registers run on clk_scan here, so every port is timed against it.
set fabric_clock clk_scan
set link_clock clk_scan
set ring_clock clk_scan
set chain_clocks {clk_scan clk_scan clk_scan clk_scan clk_scan clk_scan clk_scan clk_scan}
set chain_delay 2000
source constraints/interface.sdc
source constraints/grade_1250/crossings.sdc
source constraints/derates.sdc
