source flow/compact.tcl

# ECO 2
# The spare cells that the metal-only change puts to use, bit 0 and bit 1 of each controller's pulse counter. The
# spare check allows these and no other.
set spares_used {spare_occ_cxl_and2a spare_occ_cxl_and2b spare_occ_fab_and2a spare_occ_fab_and2b}
# The changed nets stay on the two lowest routing layers, so the masks above M3 stay as released.
set eco2_layers M2-M3
