Grid, memory clocks, fabric strip and hold cells
================================================

Runs 05 and 06 took the frozen 48-tracker design of run 04 (with the guard on the D2H data path's tracker reads, 48,394
cells) through the flow to GDS after four changes, each made at the cause that run 04 showed. Each run took about eight
minutes from synthesis to GDS on eight threads.

Static IR drop
--------------

Run 04 failed the drop on both rails::

  fail drop/VDD: 16.095 % (at most 3), 113 mV at u_data_ram[2].u_mem (23.35, 108.336)
  fail drop/VSS: 10.693 % (at most 3), 74.8 mV at clkbuf_leaf_3_u_occ_fab_u_mux_clk_out (4.266, 27)

The sign-off drop check sets the kit's resistances on every layer, 0.401 ohm per square on M7 to M9 and 6.3 to 8.2 ohm
per cut above M5. The grid had 1.6 um M8 and M9 straps on a 40 um pitch for each rail, about 10 ohm per square of
effective sheet, and each M7 strap over the macros carried a fifth of a column's 84 mA along 40 um between M8 straps.
The drop ran from 30 to 100 mV over the whole die, so it was the top of the grid, not a local fault. The new limits no
longer add 3 mW to each SRAM's own 5.9 mW, which alone would have brought VDD to about 12%.

We solved the grid with OpenROAD on the run 04 database at sign-off's resistances, feed points and instance powers, and
got sign-off's figures back to the digit (16.09% and 10.69%). The place-and-route tool's own solver gave 9.76% on VDD
for the same grid, so the estimate runs in OpenROAD (tools/README.rst). The grid was then sized in the specification (Power grid): M8 and M9 straps of 1.5 um,
the kit's widest with 1 um spacing, on a 5 um pitch for each rail, under a fixed 40 um bump array of each rail with one
column over the macro pair. M5 to M7 over the logic stayed as they were.

==========================================  ============  ============
grid and feed (estimate in OpenROAD)        VDD           VSS
==========================================  ============  ============
run 04 grid, run 04 power with 3 mW added   16.09%        10.69%
new grid, run 04 power, 3 columns of bumps  0.88%         0.83%
run 05, clock-tree DEF, vectorless power    0.68%         0.82%
run 05, sign-off (ir, power), final layout  0.79%         0.98%
==========================================  ============  ============

The sign-off figures come from ``signoff run --only parasitics,slack,electrical,clocks,power,ir`` on run 05's final
layout, which also passed slack (63 of 63), electrical (19 of 19) and power (5 of 5)::

  VDD  Average IR drop  : 2.28e-03 V   Worstcase IR drop: 5.51e-03 V   Percentage drop  : 0.79 %
  VSS  Average IR drop  : 2.29e-03 V   Worstcase IR drop: 6.88e-03 V   Percentage drop  : 0.98 %

Memory clock lead
-----------------

Run 04's clock report gave clk_cxl 93 ps of spread with the SRAM read clocks, where the registers alone spread over
55 ps. Eight read clocks of the western column and u_cmd_ram[0] arrived up to 24 ps after the registers' mean. A look at
each repeater in run 04's clock-tree database showed why: the repeater stood at its tree net and drove 28 to 38 um of wire
round the column to a pin on the column's west face, which cost 25 to 35 ps, 0.9 ps/um against the 0.5 ps/um of the
model. Only nets within 45 um were tried, so these pins could reach only late leaf nets (arrival 217 to 227 ps at the
driver). The write clocks, whose repeaters stood at their pins, kept their lead.

Two attempts did not serve. Repeaters at the pins with the long wire on the tree net put all ten read clocks on one
net and slowed the registers below it by 20 ps. One trunk buffer for each column and domain drove its five pins over
84 um each way, and the pins of one trunk spread over 81 ps. The stage now keeps a repeater (BUFx12f) at the tree net for
each pin, tries every net within 120 um with the wire priced at 0.7 ps/um, and then reads the arrivals and the registers'
mean again: two rounds move a pin more than 12 ps off its aim to another net, and up to four more resize its repeater.

======================  =====================  =====================  =====================
skew with macro pins    run 04                 run 05 (lead 20 ps)    run 06 (lead 15 ps)
======================  =====================  =====================  =====================
clk_cxl, SS             93.0 (routed)          81.5                   64.8
clk_cxl, FF                                    54.2                   50.7
clk_fab, SS                                                           65.3
clk_fab, FF                                                           43.8
insertion, SS           303                    305                    301 (clk_cxl), 248 (clk_fab)
======================  =====================  =====================  =====================

Figures of runs 05 and 06 are from the clock-tree stage's estimate, in both functional and capture mode (the same cells).
Run 05 counted no write clock in clk_fab, which the report now finds through the controller that drives each pin.

Fabric strip
------------

The strip west of the macro columns was sized from the cells named under u_axi, which in the flat netlist are registers
only (1,094 um2). It is now sized from the clk_fab domain found through the clock network (7,551 cells, 1,644 um2), and
the columns moved 5.6 um east.

=================  ========  ========
density at         run 04    run 05
placement
=================  ========  ========
fabric             57.3%     47.4%
west channel       6.5%      9.5%
east channel       10.9%     14.6%
under columns      18.5%     38.4%
link               54.3%     55.5%
=================  ========  ========

Hold cells
----------

The don't-use list barred every cell with a fractional drive, the kit's delay cells among them, so hold was repaired with
chains of BUFx2 and BUFx4. Hold repair now may take HB1xp67 to HB4xp67.

===================  ====================  ====================
hold cells           run 04                run 05
===================  ====================  ====================
count                4,823 (BUFx2, BUFx4)  3,708 (3,679 HB)
area                 402 um2               259 um2
===================  ====================  ====================

Most still sit on the inputs, whose minimum delay of 0 ps from the registers' mean clock arrival is the specification's
budget.

Layout figures
--------------

==============  ===========================  ===========================
stage           run 05                       run 06
==============  ===========================  ===========================
placement       clk_cxl +38.4, clk_fab +97.5 clk_cxl +38.4, clk_fab +97.5
clock trees     clk_cxl +28.1                clk_cxl +22.0, clk_fab +61.2
global route    clk_cxl +16.8, clk_fab +90.3 clk_cxl +17.9, clk_fab +114.9
ECO             setup +31.3, hold +17.5 (FF) setup +27.7, hold +17.2 (FF)
router markers  0                            0
SRAM input hold +18.9 ps (FF, every mode)  +16.8 ps (FF, every mode)
==============  ===========================  ===========================
