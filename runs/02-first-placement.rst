First placement at full size
============================

The first synthesis of the full RTL (commit 058bf9f, 64 trackers) went through floorplan, scan swap, power grid, global
placement, scan stitching and detailed placement on eight threads, then a clock-tree trial. This run fixed the floorplan
and showed that the RTL meets both fast clocks with margin before the trees, so no RTL path had to be cut at this stage.

Figures
-------

==========================  =====================================================
synthesis                   58,372 cells, 12,477 registers, 10,952 um2 with the SRAMs, 15 s
die                         110.16 x 220.32 um, starting utilisation 51.7%
placed                      63,382 cells, utilisation 53.7%, SLVT 6.4% of cells
chains                      five of 1,825 to 1,826 (clk_cxl), two of 1,499 to 1,500 (clk_fab), one of 332 (clk_ring)
region density              0.555 fabric (west of the SRAMs), 0.537 link
setup at SS, ideal clocks   clk_cxl +59.8 ps, clk_fab +53.5 ps, clk_ring +557.5 ps, TNS 0
equivalence                 placed netlist equal to the RTL (18 s)
==========================  =====================================================

The worst paths are the ones the plan expected: the snoop address into the 64 x 46-bit compare, the new command's
address into the same-line match, and the completion read into the per-stream counts on the fabric side.

::

  clk_fab       53.5    15  u_axi.b_read[1]$_DFFE_PP_/QN -> u_axi.live[5][7]$_DFF_P_/D
  clk_cxl       59.8    15  u_snoop.snoop_address[110]$_DFF_P_/QN -> u_tracker.hit_valid$_SDFF_PP0_/D
  clk_cxl       66.8    16  u_reader.cmd_address[130]$_DFFE_PP_/QN -> u_tracker.matched$_SDFF_PP0_/D
  clk_cxl       82.5    17  u_tracker.mark_index[0]$_SDFF_PP0_/QN -> u_go.staged_valid[1]$_SDFF_PP0_/D

Clock-tree trial
----------------

Functional and capture modes gave the same figures at SS with derates, because both take the same controller cells.

=========  ==================  =================  ==========
clock      insertion from pin  tree below the     skew
                               controller
=========  ==================  =================  ==========
clk_cxl    250 to 300 ps       178 ps (cap 200)   47.5 ps
clk_fab    256 to 308 ps       156 ps (cap 170)   50.2 ps
clk_ring   109 to 133 ps
=========  ==================  =================  ==========

The skew figures hold the setup uncertainty (25 and 30 ps). Setup after the trees, with no repair, was +37.7 ps on
clk_cxl and +43.2 ps on clk_fab. Hold at SS before any hold repair failed at 913 endpoints, worst -64.5 ps, mostly input
registers and scan hops. Hold repair, the fast corner and the SRAM inputs (R20) were not run here.

What was not checked: routing, hold repair, the fast corner, IR drop. The scan_en tree came out 13 levels deep (1,024
buffers); it works, but a flatter tree is a later change.
