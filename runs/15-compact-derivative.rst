Compact derivative: floorplan, spares and first sign-off
========================================================

Run 15 takes release 1.1 into the compact derivative's outline of 94.77 x 189.54 um (17,962.7 um2, within the goal of
18,000 um2) with spare cells, from its first floorplan to a whole sign-off run with ``--record``. It ran in one build
folder on this session's machine (15 cores, 47 GB), with the flow's stages pinned to eight threads and the sign-off
command on eight jobs. The derivative is built from 1.1's patched sources by ``make compact-gds`` in
``build/compact``; trial floorplans were built the same way in a second folder (``COMPACT=build/compact_c``).

Floorplans
----------

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - build
     - floorplan
     - result
   * - A
     - one stack of five macro rows hung from the core's top edge, east of the keep-out (x = 29.11 um), 5 um pin
       channels, spares on a 16 um lattice
     - placement +39.9 ps (clk_cxl, ideal clocks), clock trees +28.5 ps, skew 64.7 ps. Global routing overflowed on
       184 gcell edges (561 at the first pass), 140 of them on M6, most at x = 25 to 35 um and y = 20 to 70 um: the
       western pin channel beside the keep-out and the bottom of the western column. Stopped before detailed routing
   * - B
     - data rows hung from the top edge, command row on the bottom edge, all east of the keep-out
     - overflow 28 edges at the first pass and 2 edges of one track after repair, at the eastern column's pin face;
       detailed routing 0 violations; ECO stage +11.8 ps setup, +17.2 ps hold. The fabric strip reached 0.705 and the
       rows between the blocks 0.702 on the final layout (review row C1); about 1,000 link registers and both clock
       controllers west of the columns (C3)
   * - C
     - B's rows with only the command row east of the keep-out (x = 28.24 um), data rows at x = 23.49 um, 4 um
       channels, memory clock trim, a 17 um spare lattice that leaves out the columns' span
     - overflow 22 edges at the first pass and 9 after repair; detailed routing 0 violations; ECO stage +54.2 ps,
       +17.5 ps. The LEF comparison then found clk_cxl 20 line pins early on the east edge
   * - C, final
     - C with the east edge in 1.0's order (47 line pins of the mid-height row below clk_cxl) and a placement density
       of 0.66 in place of 0.70
     - with 0.70 the rows between the blocks ended at 0.706; with 0.66: overflow 5 edges of one track after repair,
       detailed routing 0 violations, ECO stage +35.5 ps setup and +17.3 ps hold on the router's extraction; regions
       0.686 / 0.678 / 0.648 (fabric strip, between the rows, link region). Taken

Floorplan A's global route showed the cause: about 1,260 nets cross the macro columns, 150 to 200 for every 20 um of
height, and over the macros only M6 runs east to west, about 210 free tracks for 20 um. In 1.0 the rows above the
columns and below them east of the keep-out took part of that traffic; A had no rows above the columns, and the
keep-out closed the way round below them. Splitting the columns opened 19.4 um of rows at the height of the fabric's
controls, and the overflow fell from 184 edges to 28 at the first pass and to 2 after repair.

Spares
------

The spare check on the final layout::

  group            cells   x (um)   y (um)
  ...
  spare_occ_cxl       13    18.81   121.26
  spare_occ_fab       13    17.15   121.68
  73 groups, 949 spare cells of 57305, 1.66%
  worst register u_axi.w_in_entry\[527\]$_DFF_P_, 12.78 um from the nearest group (11000 registers, 0 beyond 15.0 um)
  spare_occ_cxl: 1.44 um from its pulse counter
  spare_occ_fab: 1.25 um from its pulse counter
  check_spares: pass, 73 groups, 1.66% of the cells, worst register 12.78 um from a group

Sign-off
--------

``signoff run signoff/dcoh_compact.toml -j 8 --record`` on the final layout at commit 18c0e42, 59 min 38 s, beside the
derivative's own checks and CI; one process held 11.0 GB at most::

  PASS  lvs          7 of 7 items passed, 511 s
  PASS  slack        63 of 63 items passed, 1302 s
  PASS  ir           2 of 2 items passed, 1887 s
  PASS  mutants      2 of 2 items passed, 2052 s
          note: survivor 6 (all): .../compact/src/rtl/dcoh.sv:185: fab_rst_in_cxl_n inverted
          note: survivor 93 (control): .../compact/src/rtl/go_unit.sv:563: u_go.data_send stuck at 1 ...
  figures: ... synth_cells=48481 die_area_um2=17963 core_area_um2=17353 cell_area_um2=8416.1 ... power_mw=85.056
    period_ns=0.8889 setup_slack_ns=0.050834 hold_slack_ns=0.005603 timed_endpoints=70288 exceptions=19 ...
  SIGNOFF PASS dcoh_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record (21 rows) went into ``runs/signoff.csv`` (commit d6e5b28). The worst paths:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - item
     - slack
     - path
   * - setup, func and capture, SS
     - +50.8 ps
     - u_go.rsp_cqid[0][5] to u_go.staged[2][9]
   * - setup, func, FF
     - +265.6 ps
     - h2d_req_address[19] to u_snoop.snoop_address[157]
   * - hold, shift, FF
     - +5.6 ps
     - scan_in[0] to the scan input of u_counters.go_errors[10], the first register of chain 0
   * - hold, func and capture, FF
     - +6.4 ps
     - the same path
   * - static drop, TT
     - 0.93% / 1.54%
     - VDD 6.5 mV at a memory write clock repeater (14.5, 116.9) um; VSS 10.8 mV at a clk_fab leaf buffer (22.4,
       166.3) um, 27 um above the top VSS bump row
   * - power on the workload, TT
     - 85.06 mW
     - SRAMs 58.87 mW, registers 15.37 mW, clock 6.45 mW

The hold margin of 5.6 ps is the thinnest of any configuration (1.1: 16.0 ps, the grade 8.1 ps). It is an input-port
path with no input delay and a wire from the north edge to the chain's first register; the sign-off command times
the port with its driver and load, and it passes. No repair was made for it.

Own checks
----------

From ``make compact-checks`` on the final layout (the same build):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - floorplan and pin sides, outline goal
     - pass: 17,962.7 um2 W by 2W, starting utilisation 62.74% against the plan's 62.7%, eight chains
   * - density
     - pass: fabric strip 0.686, link region 0.648, rows between the blocks 0.678, channels 0.226 / 0.190; 67.3% of
       the core less the keep-out
   * - SLVT share
     - 4.07% of 57,305 cells
   * - spare cells
     - pass: 73 groups, 949 cells (1.66%), worst register 12.78 um from a group, controller groups 1.44 / 1.25 um
   * - clock check, functional and capture, SS / FF
     - skew clk_cxl 61.4 / 47.3 ps, clk_fab 47.5 / 34.7 ps, clk_ring 25.2 / 15.2 ps; insertion at SS 292.0, 229.9
       and 139.7 ps, memory clock pins included
   * - memory input hold, FF, each mode
     - 21.1 ps at worst over 804 pins (at least 10 ps asked)
   * - grid-drop estimate
     - VDD 0.83%, VSS 1.32%
   * - Gray pointer arrivals (``scripts/gray_bound.tcl`` run by hand with the derivative's constraints)
     - cpl_wr_ptr_gray 180.4 ps, q_free_ptr_gray 161.2 ps, q_wr_ptr_gray 231.0 ps; the script then fails, as it
       should, because it holds the grade's 600 ps bounds and these constraints give 888.9 ps
   * - capture pulses, scan shift, four-state reset
     - 86 of 86 windows; 8 of 8 chains; 420 samples, none unknown
   * - hand-off views read back
     - 0 faults in each of the six modes and corners, LEF, netlist with fill, GDS (94.77 x 189.54 um, keep-out
       checked on 54 layers)
   * - timing models against flat timing
     - 6 of 6 pass; largest setup -12.08 ps (axi_bready, shift, slow) and hold -12.96 ps (h2d_rsp0_cqid[8], shift,
       slow), of 22.48 and 39.71 ps allowed
   * - LEF against release 1.0's, edges and order
     - all 1,506 signal pins on 1.0's edges in 1.0's order, layers, directions and uses included
   * - test-mode power, typical corner
     - shift 11.34 mW, drop 0.28% / 0.33%; capture test-mode average 12.70 mW, 0.29% / 0.34%; peak pulse pair 88.74
       mW over 2.16 ns (pair 4), drop 0.93% / 1.46%. Estimates from simulation activity

CI on a clean clone of commit 273c1a2 with no home folder (``env -u HOME .ci/run``), beside the sign-off run and the
own checks: 8 of 8 steps in 20 min 37 s (function 461 s; the benches of ECO 1, the grade and the derivative side by
side, 193, 186 and 187 s; early 439 s).

All five bad-input cases of the derivative pass (``make check-cases`` with the ``compact_*`` cases): a spare group
missing its NAND2, a spare flip-flop in chain 5, a spare group moved into the keep-out, an outline of 18,065 um2 and two
AXI pins swapped in the abstract.

Release 1.0, 1.1 and the grade were rebuilt in the same folder after the floorplan script changed: their final DEF
and GDS equal run 14's SHA-256 (aa25f88a…2570 and 9bdec6c4…1d6b, 475cd402…5883 and 4da5d2b0…6005, c2064167…daaa5
and b619cca9…5a65).

What was not run
----------------

* Floorplan B's sign-off run (``--record``, later discarded) passed 29 checks, but its later checks read floorplan C's
  files, which a make call rebuilt in the same folder while it ran. It is not a result of either floorplan.
* The release run of all four configurations (release 1.3) was not run in this session.
