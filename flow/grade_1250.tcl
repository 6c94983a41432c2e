# SETTINGS OF THE 1.25 GHZ GRADE
# flow/settings.tcl reads this file after its own values, for the grade's stages only. Each value here differs from
# release 1.1's for a cause that a report of the grade shows; run 13's record gives the figures before and after.

# MEMORY CLOCK TRIM
# On the grade's routed layout clk_cxl spread over 74.9 ps with the memory pins, of 80. Its early end was three
# memory read clocks, u_cmd_ram[1], u_cmd_ram[0] and u_data_ram[1], whose repeaters stand 50 to 69 um from the pin:
# up to 18 ps ahead of the earliest register, where the registers alone spread over about 57 ps. Against the
# clock-tree stage's estimate these three pins came out 19 to 29 ps earlier once routed, about 0.4 ps for each um of
# repeater wire, and the seven pins within 15 um of their repeaters 1 to 6 ps earlier. Two runs that corrected the
# estimate in the clock-tree stage moved other repeaters onto late nets (run 13), so the grade trims on the routed
# layout instead: its ECO stage gives each memory clock pin that arrives before every register of its domain a
# buffer beside it, sized to bring the pin nearest the registers' mean.
set memory_clock_trim 1
