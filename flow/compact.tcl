# SETTINGS OF THE COMPACT DERIVATIVE
# flow/settings.tcl reads this file after its own values, for the derivative's stages only. Each value here differs
# from release 1.1's for the cause given beside it; the specification's section on the derivative derives the sizes.

# OUTLINE
# The largest W by 2W on whole sites and rows within 18,000 um2: 94.77 by 189.54 um, 17,962.7 um2.
set die_width 94.77
# The outline goal and the starting utilisation that the plan derives in it, which the floorplan check holds.
set die_area_max 18000.0
set plan_utilisation 0.627
# A column of five memories is 168 um tall. Above the keep-out it would reach 192.2 um, past the core's top at
# 188.46 um. Hung from the core's top edge as one stack, it left every wire between the fabric strip and the link
# region to M6 over the macros, and global routing overflowed on 184 edges, most of them at the western pin channel
# between 20 and 70 um (run 15, floorplan A). The data rows therefore hang from the top edge and the command row
# stands on the bottom edge, which opens 19.4 um of rows across the columns at 34.7 to 54.1 um, and only the command
# row moves east of the keep-out to keep its pin channel clear of it. With all rows moved east (floorplan B) the strip
# west of the data rows held about 1,000 link registers and both clock controllers.
set column_anchor split
# Release 1.1's pin channels held cells at 0.136 and 0.169 of their rows' area (its density report), and floorplan B's
# 5 um channels 0.117 and 0.096 once routed, so 4 um serves where 7 um stood. The rows go to the regions beside them,
# which floorplan B filled to 0.705 against the density check's 0.70.
set pin_channel 4.0

# PINS
# The derivative's pins keep release 1.0's order along each edge. On 1.0's east edge 175 line pins (row 3 and 47 of
# row 2) lie below clk_cxl at mid height, where the lower data rows would put only 155.
set line_pins_below_clock 175

# CLOCK TREE
# Floorplan B's clock-tree stage spread clk_cxl over 64.7 ps with two read clocks on 55 and 60 um repeater wires,
# which the 1.25 GHz grade found about 0.4 ps per um earlier once routed. The grade's trim of memory clock pins on the
# routed layout serves here too.
set memory_clock_trim 1

# PLACEMENT
# The cells take about 61% of the rows that global placement may use. At a target of 0.70 the placer filled the
# 19.4 um of rows between the split columns to their target, and with the clock tree, repair and hold cells they
# reached 0.706 on the final layout, against the density check's 0.70 (run 15, floorplan C). A target of 0.66 keeps
# every region four points lower at placement.
set place_density 0.66

# SPARE CELLS
# Groups on a 17 um lattice reach every point of a free square within 12.0 um. The cells of a group sit in one row,
# and a register that the lattice leaves more than 12 um away gets a group beside it. Floorplan B's 16 um lattice
# gave 87 groups, 2.07% of the cells at placement.
set spare_pitch 17.0
set spare_reach_plan 12.0
set spare_reach 15.0
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
# The kit has no multiplexer cell, so the AND-OR gate with the group's inverter stands in for one.
set spare_roles {
  nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R and2a AND2x2_ASAP7_75t_R and2b AND2x2_ASAP7_75t_R
  or2 OR2x2_ASAP7_75t_R inv INVx1_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R dff DFFASRHQNx1_ASAP7_75t_R
}
set spare_controllers {u_occ_cxl u_occ_fab}
set spare_controller_reach 10.0       ;# group centroid to its pulse counter, um
