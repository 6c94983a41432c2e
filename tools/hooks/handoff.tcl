# Views written from the final database, which is not changed. The timing model leaves out the crossings' bounds
# and false paths between clocks, so it may be tighter than the block (LPN-0006); the antenna and constraint
# messages are those of the routing stages.
check_run -allow {STA-9764 ANT-9700 LPN-0006} {}
