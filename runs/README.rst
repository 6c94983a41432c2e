Runs
====

One row for each run that decided something. Slacks are at the slow corner with 5% derates and the locked uncertainty;
"hold" is the worst hold slack at the fast corner. Placement figures use ideal clocks. Area is the die's. The records
beside this table give the paths, causes and fixes. ``signoff.csv`` holds the figures that the sign-off command wrote
with ``--record``: dcoh's in run 07, against which every later whole run of release 1.0 is held, dcoh_eco1's in run
09, dcoh_1250's in run 13, dcoh_compact's in run 15, dcoh_compact_eco2's in run 17, and dcoh_eco3's, dcoh_1250_eco3's and
dcoh_compact_eco3's in run 19.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 16 14 10 9 8 12

   * - run
     - trackers
     - stage reached
     - WNS (ps) clk_cxl / clk_fab
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - 01 trial synthesis
     - 64, 56, 48
     - synthesis
     - estimate only
     -
     -
     -
     -
     - cells 58,372 / 53,578 / 48,802
   * - 02 first placement
     - 64
     - placement, clock-tree trial
     - +59.8 / +53.5
     - 0
     - -64.5 (SS, before repair)
     -
     -
     - 24,270
   * - 03 first sign-off, run 1
     - 64
     - GDS, whole sign-off
     - +80.2 (sign-off, all clocks)
     - 0
     - +7.1
     - 0
     - 0
     - 24,270
   * - 03 first sign-off, run 2
     - 64
     - GDS, whole sign-off
     - +43.7 (sign-off, all clocks)
     - 0
     - +12.2
     - 0
     - 0
     - 24,270
   * - 04 final, placement
     - 48
     - placement
     - +38.2 / +99.6
     - 0
     -
     -
     -
     - 21,499
   * - 04 final, global route
     - 48
     - global route
     - +10.9 / +23.5
     - 0
     -
     - 17 tracks
     -
     - 21,499
   * - 04 final, ECO
     - 48
     - GDS
     - +21.0 (all clocks)
     - 0
     - +15.3
     -
     - 0
     - 21,499
   * - 04 final, sign-off
     - 48
     - GDS, whole sign-off
     - +33.5 (sign-off, all clocks)
     - 0
     - +7.2
     -
     - 0
     - 21,499
   * - 05 closure, sign-off subset
     - 48
     - GDS; parasitics, slack, electrical, power, ir
     - +31.3 (ECO, SS)
     - 0
     - +17.5
     - 14 tracks
     - 0
     - 21,499
   * - 06 closure, ECO
     - 48
     - GDS
     - +27.7 (ECO, SS)
     - 0
     - +17.2
     - 14 tracks
     - 0
     - 21,499
   * - 07 recorded sign-off
     - 48
     - GDS, whole sign-off with --record
     - +38.6 (sign-off, all clocks)
     - 0
     - +16.3
     - 14 tracks
     - 0
     - 21,499
   * - 08 release 1.0
     - 48
     - GDS, hand-off, whole sign-off with --release
     - +38.6 (sign-off, all clocks)
     - 0
     - +16.3
     - 14 tracks
     - 0
     - 21,499
   * - 09 ECO 1, release 1.1
     - 48
     - ECO on the released layout, GDS, hand-off, whole sign-off of 1.0 (--release) and of 1.1 (--record, then --release)
     - +38.6 (sign-off, all clocks)
     - 0
     - +16.0
     - 14 tracks
     - 0
     - 21,499
   * - 10 1.25 GHz grade trial
     - 48
     - placement with 1.1's settings, then the same flow to the ECO stage for information
     - +50.9 placed, +16.5 routed (router's extraction), +20.9 (sign-off timing, all clocks)
     - 0
     - +11.7 (sign-off, shift)
     - 1 track
     - 0
     - 21,499
   * - 11 testbench at 800 ps
     - 48
     - bench, coverage and mutants of dcoh and dcoh_eco1, bench of dcoh_1250 and of the patched copy at 0.75 and 0.7 ns
     -
     -
     -
     -
     -
     -
   * - 12 repeated sign-off
     - 48
     - whole sign-off of 1.0 and 1.1 three times in one folder, the third with the release bars; a second clean rebuild to the final DEFs
     - +38.6 (sign-off, all clocks)
     - 0
     - +16.3 (1.0), +16.0 (1.1)
     -
     - 0
     - 21,499
   * - 13 1.25 GHz grade closure
     - 48
     - GDS of the grade in four builds (G1 bound; two clock-tree corrections rejected; memory clock trim), whole
       sign-off with its record
     - +12.4 (sign-off, all clocks, 800 ps)
     - 0
     - +8.1 (sign-off, shift)
     - 1 track
     - 0
     - 21,499
   * - 14 release 1.2
     - 48
     - ``make signoff`` from a clean checkout, twice in one folder: all three configurations to GDS, own checks,
       SIGNOFF PASS dcoh, dcoh_eco1 and dcoh_1250 with ``--release``; the second call ran no stage
     - +12.4 (grade, sign-off, 800 ps); +38.6 (1.0 and 1.1)
     - 0
     - +8.1 (grade, shift); +16.3 / +16.0 (1.0 / 1.1)
     - the layouts of runs 12 and 13, byte for byte
     - 0
     - 21,499
   * - 15 compact derivative
     - 48
     - three floorplans (A overflowed at global route; B and C to GDS), the derivative at 17,962.7 um2 with 73 spare
       groups, whole sign-off with its record
     - +50.8 (sign-off)
     - 0
     - +5.6 (sign-off, shift, scan_in[0])
     - A 184 edges; final 5 edges of one track after repair, routed clean
     - 0
     - 17,963
   * - 16 release 1.3
     - 48
     - ``make signoff`` from a clean checkout: all four configurations to GDS, own checks, SIGNOFF PASS dcoh,
       dcoh_eco1, dcoh_1250 and dcoh_compact with ``--release``; ``make signoff-flows`` again in the same folder ran no
       stage
     - +50.8 (derivative); +12.4 (grade, 800 ps); +38.6 (1.0 and 1.1)
     - 0
     - +5.6 (derivative, shift); +8.1 (grade); +16.3 / +16.0 (1.0 / 1.1)
     - the layouts of runs 14 and 15
     - 0
     - 17,963 (derivative); 21,499
   * - 17 ECO 2
     - 48
     - metal-only change on release 1.3: spare AND gates clear the pulse counters outside test mode; edits, cut,
       route with every other net held, splice; masks V1, M2, V2, M3; SIGNOFF PASS dcoh_compact_eco2 with its record,
       cells added, removed, moved and resized 0
     - +50.8 (sign-off)
     - 0
     - +5.6 (sign-off, shift, scan_in[0])
     - 1.3's wires; the changed nets routed with 0 violations
     - 0
     - 17,963
   * - 18 release 1.4
     - 48
     - ``make signoff`` from a clean checkout: all five configurations to GDS, own checks, SIGNOFF PASS dcoh,
       dcoh_eco1, dcoh_1250, dcoh_compact and dcoh_compact_eco2 with ``--release``, in 4 h 37 min
     - +50.8 (derivative and ECO 2); +12.4 (grade, 800 ps); +38.6 (1.0 and 1.1)
     - 0
     - +5.6 (derivative and ECO 2, shift); +8.1 (grade); +16.3 / +16.0 (1.0 / 1.1)
     - the layouts of runs 16 and 17
     - 0
     - 17,963 (derivative, ECO 2); 21,499
   * - 19 ECO 3
     - 48
     - release 1.5's three layouts anew (ECO 3), own checks, SIGNOFF PASS dcoh_eco3, dcoh_1250_eco3 and
       dcoh_compact_eco3 with ``--record``
     - +44.3 (1.125 GHz); +4.9 (grade, 800 ps); +41.8 (derivative)
     - 0
     - +10.4 (1.125 GHz, shift); +7.9 (grade, shift); +16.4 (derivative)
     - 0
     - 0
     - 21,499; 21,499; 17,963 (derivative)
