1.25 GHz grade: trial synthesis and placement
=============================================

Run 10 is the trial of the 1.25 GHz grade: release 1.1's sources (the RTL with ECO 1's patch applied to a copy) with
clk_cxl at 800 ps and every other limit of the specification unchanged. It ran in a clean checkout on eight threads.
First ``make eco1 gds`` at commit 82c1abf rebuilt release 1.0 and ECO 1 from synthesis (9 min 42 s). Both final DEFs
equal run 09's byte for byte, so the change of the ECO stage to the router's own extraction and the flow's new
constraint folder leave release 1.0 and 1.1 as released, and a second call rebuilt nothing. Then ``make grade-trial``
synthesised and placed the grade in ``build/g1250`` with 1.1's settings, floorplan script, macros, pins, grid and bumps
(1 min 53 s), and read the slack by path class. The same flow then ran on through the clock-tree, routing and ECO
stages (``make grade-eco grade-clock-check``, 4 min 7 s) for information. The stage scripts were the same in every
commit up to 98d3b5b, except the grid-drop estimate, which was run again once it read the grade's constraints.

Figures
-------

====================  =========================================  ===========================================
figure                grade, 800 ps                              release 1.0 rebuilt alongside, 888.9 ps
====================  =========================================  ===========================================
synthesis             49,039 cells, 10,998 registers, 9,758 um2  48,394 cells, 10,994 registers, 9,689 um2
synthesis estimate    800 ps missed by 75 ps, before repair      888.9 ps missed by 18 ps, before repair
die                   103.68 x 207.36 um, the same floorplan     103.68 x 207.36 um
placed                utilisation 53.2%, 11,039 um2              utilisation 53.0%, 11,002 um2
routed                57,221 cells, SLVT 3.68%                   57,248 cells, SLVT 3.97%
routing               overflow 1 track, 0 violations             overflow 7 tracks, 0 violations
ECO stage, SS setup   +21.0 ps before its wires, +16.5 after     +20.7 and +20.0 ps (sign-off: +38.6 ps)
ECO stage, FF hold    +17.0 ps                                   +17.1 ps (sign-off of 1.1: +16.0 ps)
SRAM input hold, FF   +19.5 ps at the clock-tree stage           +20.1 ps
====================  =========================================  ===========================================

Path classes
------------

``scripts/path_classes.tcl`` takes every endpoint's worst setup path within 300 ps of failing and puts it in the first
class whose rule it meets: the controllers, the crossings (launch and capture clocks differ), the reset pins, the SRAM
reads, the snoop compare (paths into the hit and mark registers), the arbiter (u_issue or the tracker distances), GO and
commit (u_go), the ports, then the rest of the tracker and the fabric side. All figures are at the slow corner with scan
flops, clock gates, 5% derates and the locked uncertainty. Functional and capture mode gave the same figures, since
both take the same clock cells. No endpoint failed in any class, so every TNS is 0.

===================  ============  ============  ============  =================================================
class                placed (ps)   trees (ps)    routed (ps)   worst path on the routed layout
===================  ============  ============  ============  =================================================
controllers          above +300    above +300    above +300
crossings            +274.2        +268.0        +275.1        u_go.cpl_entries to u_axi.cpl_stream
reset pins           above +300    above +300    above +300
SRAM reads           +136.6        +138.6        +167.4        u_cmd_ram[1] to u_reader.cmd_legal
snoop compare        +58.1         +46.2         +43.5         u_snoop.snoop_address to u_tracker.mark_index
arbiter              +50.9         +48.3         +36.5         u_reader.cmd_address to u_issue.issue_select
GO and commit        +52.2         +35.0         +24.1         u_tracker.bogus_pending to u_go.order
AXI ports            +190.5        +160.0        +204.4        u_axi.axi_bid to axi_bid
link ports           +125.4        +29.2         +16.5         h2d_req_address[26] to u_snoop.snoop_address[72]
ring and scan ports  +220.5        +141.4        +83.8         scan_in[0] to u_counters.snap_data
tracker, other       +51.2         +42.2         +20.7         u_tracker.bogus_pending to u_tracker.state
fabric side          +104.0        +104.6        +96.8         u_reader.free_ptr to u_reader.q_free_ptr_gray
rest                 +113.0        +43.2         +113.1        u_counters.snoop_q to u_counters.snoops
===================  ============  ============  ============  =================================================

Placed figures have ideal clocks, and those of the clock-tree stage its trees, both with placement parasitics. The
routed ones use the router's extraction. The same report on release 1.0's layouts at 888.9 ps gave +38.4 ps placed
(u_counters), +37.1 ps with the trees (u_tracker.state) and +20.0 ps routed (u_go.rsp_cqid to u_tracker.state), where
sign-off measured +38.6 ps, so on this design the router's extraction gave a worst slack 18.6 ps below sign-off's.
1.1's worst path at 888.9 ps (u_tracker.distance to u_issue.issue_select) is in the arbiter class. At 800 ps that class
has +50.9 ps placed, more than 1.0 had at 888.9 ps, since synthesis and placement repair now aim at the shorter period.

Clock trees
-----------

=========  ====================  =================  ============================================
clock      skew, trees / routed  insertion, routed  earliest and latest pin, routed
=========  ====================  =================  ============================================
clk_cxl    59.4 / 74.4 ps        297.3 ps           u_cmd_ram[1] rclk, u_tracker.distance[23][1]
clk_fab    50.9 / 48.7 ps        250.5 ps
clk_ring   24.3 / 25.7 ps        128.8 ps
=========  ====================  =================  ============================================

These are the slow corner in functional mode, with the macro pins; capture gave the same. The trees are those of 1.1
(75.3, 47.9 and 25.4 ps routed), since they do not depend on the period.

Power and drop
--------------

The grid-drop estimate at 0.1 toggles per clock on the clock-tree layout gave 90.0 mW for the grade and 84.2 mW for 1.0,
and a drop of 0.79% on VDD and 0.94% on VSS (1.0: 0.67% and 0.85%) against the 3% limit.

Sign-off timing
---------------

To see whether the router's extraction hid a failing class, the sign-off command's timing groups ran once on the
trial's routed layout (``signoff run signoff/dcoh_1250.toml --only timing``, 50 minutes on eight jobs). They passed, 8
groups of 8, with the verdict SIGNOFF PARTIAL, since every other group was left out::

  PASS  slack        63 of 63 items passed, 695 s
  PASS  clocks       27 of 27 items passed, 3003 s
  PASS  sdc          35 of 35 items passed, 3006 s
  figures: period_ns=0.8 setup_slack_ns=0.020892 hold_slack_ns=0.011672 timed_endpoints=70288 exceptions=10

The worst setup path is a link port, h2d_req_address[44] to u_snoop.snoop_address[44] (+20.9 ps at SS, functional and
capture), where the router's extraction gave +16.5 ps. The worst hold is +11.7 ps at FF in shift, on the ring inputs
against clk_scan (release 1.0: +16.3 ps), and +15.2 ps at FF in functional mode. The sdc group noted that the grade's
design description named release 1.0's flow constraints; ``make grade-source`` now names the grade's.

What was not run
----------------

The sign-off command was not run on the grade's layout beyond its timing groups. Nothing of the grade was
tuned: every setting is 1.1's. Scan shift, the four-state check, equivalence and the test-mode power were not run on
the grade. The bench at 800 ps is the testbench's own work, recorded in run 11.

Once the hand-off constraints read the flow's constraint folder, ``make grade-handoff`` (12 minutes) wrote the grade's
views from the trial's layout and read them back: the constraints carry clk_cxl at 800 ps, and every mode and corner
passed (worst setup +17.8 ps at SS in func and capture, worst hold +10.8 ps at FF in shift, on the hand-off
parasitics). The timing models were not compared with flat timing.

Capture pulses
--------------

After the review (row G2) the capture-pulse simulation takes clk_cxl's period from the design description. On the
trial's routed netlist at 800 ps it first failed one window::

  FAIL functional, clk_cxl: 3 pulses cut short, 82 PLL pulses where 85 were due, 3 scan pulses where 0 were due

At 800 ps the scan clock, which runs through the functional window to show that it does not pass, rose in the same
time step as three link edges, and the check took each such rise as a scan pulse. It now takes a rise that meets
both sources as the one the mode selects. The grade then passed 86 of 86 windows, release 1.0's final netlist gave
the same 86 lines as in its release run, and both bad netlists of tests/cases, derived from the grade's layout, failed
as they should.
