# Views written from the final database, which is not changed. The constraints are recorded in a session with both
# corners' libraries, as at the clock trees (STA-9719, STA-1122, STA-1556), so that each port delay takes the flow's
# reference register. The timing model leaves out the crossings' bounds and false paths between clocks, so it may be
# tighter than the block (LPN-0006); the antenna and constraint messages are those of the routing stages.
check_run -allow {STA-9719 STA-1122 STA-1556 STA-9764 ANT-9700 LPN-0006} {}
