Release 1.2
===========

Run 14 is the release run of 1.2: ``make signoff`` on a clean checkout builds the three configurations to GDS (release
1.0, ECO 1 on its routed database, and the 1.25 GHz grade), runs the project's own checks on each layout and the
sign-off command on each. It ran on a new machine (15 cores, 47 GB) with an empty build folder under /var/cache, the
flow's stages pinned to eight threads and ``SIGNOFF_JOBS=6``, three lines at once (``SIGNOFF_PARALLEL``).

Calls
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - call
     - commit
     - result
   * - 1. ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release SIGNOFF_FLAGS_DCOH=--release`` on a clean checkout
     - ac72957
     - Release 1.0 from synthesis to GDS in 5 minutes, ECO 1 and its GDS by minute 13, the grade from its patched
       sources to GDS by minute 19. Then the own checks of all three layouts, beside **SIGNOFF PASS dcoh_1250** (29
       passed), **SIGNOFF PASS dcoh** (29 passed) and **SIGNOFF PASS dcoh_eco1** (30 passed), each with the release
       bars and held to its record (record 23 of 23 each). 2 h 32 min in all; one process held 10.8 GB at most. The
       lock check did not apply: that checkout had no folder of locked limits beside it.
   * - CI on a second clean checkout, beside call 1
     - ac72957
     - ``env -u HOME .ci/run``: 7 of 7 steps passed in 16 min 37 s
   * - finding of call 1
     - ac72957
     - The grade's scan-shift check and its shift power estimate ran the link PLL at 888.9 ps: the shift window showed
       clk_cxl at 1124.88 MHz while the capture windows showed 1250.42 MHz. The scan-shift simulation had its own
       constant. Commit e1541ff reads the period from the configuration's design description, as the capture check did
       (bad input: ``tests/cases/scan_shift_no_period.sh``, which passed with two older scan and capture cases on this
       layout, 3 of 3). It changes no stage's input.
   * - 2. the same command again in the same folder, with the folder of locked limits beside the checkout
     - e1541ff
     - No stage ran: no flow, synthesis, ECO or GDS line, and every final file's SHA-256 unchanged. The own checks ran
       again (they are not stages), the grade's scan-shift simulation and test-mode power with the link PLL at 800 ps.
       **SIGNOFF PASS dcoh** (30 passed), **SIGNOFF PASS dcoh_1250** (30 passed) and **SIGNOFF PASS dcoh_eco1** (31
       passed), each with the release bars, held to its record (23 of 23) and with the lock check (3 of 3). 2 h 21 min;
       one process held 11.0 GB at most
   * - CI on a third clean checkout, beside call 2's last sign-off run
     - e1541ff
     - ``env -u HOME .ci/run``: 7 of 7 steps passed in 19 min 47 s. A run at the same commit beside both sign-off runs
       of call 2 and the bad-input cases took 26 min 19 s and passed 7 of 7
   * - SHA-256 of the final files
     - both calls
     - equal to run 12's for 1.0 and 1.1 and to run 13's for the grade (table below)

Files
-----

SHA-256 of the final layouts, from sign-off's reports of call 1 and equal after call 2:

================================  ================================================================
file                              SHA-256
================================  ================================================================
1.0 ``eco/final.def``             aa25f88a1ab0b727ff3bffa43eab40a8f11ac95c9cc4b2208837c13ae8552570
1.0 ``gds/dcoh.gds``              9bdec6c4c7cabf9ebca41f7a87cefff459e7d0200804eddea884dd07ae821d6b
1.1 ``eco1/final.def``            475cd402235503f16d1ccd22f85f1c4aa18dcf0b04aaf1c0fc10fb98c2f65883
1.1 ``eco1/dcoh.gds``             4da5d2b05343a9551d2f7bed47a445414c6ed016d29665991b1e0d344d6d6005
grade ``g1250/eco/final.def``     c2064167b1bf9e9a669346a938e9e74b02ab7f1d8cf96024cafb71088b2daaa5
grade ``g1250/gds/dcoh.gds``      b619cca979772895b5113509dc36e7524347e008a617441f2ddaf90045305a65
================================  ================================================================

The grade's files equal those of run 13's build D, made on the earlier machine, so the grade rebuilds exactly from
committed files.

Sign-off of the grade
---------------------

From call 1's run of ``signoff/dcoh_1250.toml`` with ``--release`` (six jobs, beside the other two runs)::

  PASS  slack        63 of 63 items passed, 1408 s
  PASS  mutants      2 of 2 items passed, 2209 s
          note: survivor 6 (all): .../g1250/src/rtl/dcoh.sv:185: fab_rst_in_cxl_n inverted
          note: survivor 93 (control): .../g1250/src/rtl/go_unit.sv:563: u_go.data_send stuck at 1 ...
  PASS  exceptions   3 of 3 items passed, 4756 s
  PASS  clocks       27 of 27 items passed, 4758 s
  PASS  sdc          35 of 35 items passed, 4760 s
  PASS  record       23 of 23 items passed, 0 s
  figures: ... synth_cells=49029 die_area_um2=21499 ... power_mw=91.06 period_ns=0.8 setup_slack_ns=0.012384 hold_slack_ns=0.008083 ...
  SIGNOFF PASS dcoh_1250: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Call 2's run of the same configuration at e1541ff, beside 1.0's::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        63 of 63 items passed, 1942 s
  PASS  exceptions   3 of 3 items passed, 5708 s
  PASS  clocks       27 of 27 items passed, 5710 s
  PASS  sdc          35 of 35 items passed, 5713 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS dcoh_1250: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal the record of run 13: setup +12.4 ps at SS (func and capture), hold +8.1 ps at FF in shift and
+15.0 ps in func and capture, 91.06 mW at TT, drop 0.93% at most, bench 64.0 GB/s, 12 exceptions, 70,288 timed
endpoints, 57,634 cells. 1.0's run gave setup +38.6 ps and hold +16.3 ps, and ECO 1's +38.6 ps and +16.0 ps, as their
records.

Own checks on the grade's layout
--------------------------------

From call 1, in ``make grade-checks`` (each at 800 ps where the period enters):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - floorplan and pin sides, density
     - pass, pass
   * - SLVT share (<= 32%)
     - 2.04% of 57,634 cells
   * - clock check, functional and capture, SS / FF
     - skew clk_cxl 56.6 / 40.8 ps, clk_fab 52.8 / 31.3 ps, clk_ring 25.8 / 15.9 ps (<= 80 ps); insertion at SS
       296.5, 256.1 and 130.0 ps (<= 350 ps), memory clock pins included
   * - memory input hold, FF, each mode
     - 24.5 ps at worst over 804 pins (>= 10 ps)
   * - grid drop estimate
     - VDD 0.89%, VSS 0.82%
   * - Gray pointer bounds
     - cpl_wr_ptr_gray 8 paths, worst arrival 179.7 ps, required at most 568.7 ps (bound 600 ps); q_free_ptr_gray 8
       paths, 183.1 ps, 567.0 ps; q_wr_ptr_gray 205.8 ps (bound 800 ps)
   * - capture pulses on the routed netlist
     - 86 of 86 windows, clk_cxl at 0.8 ns from the grade's design description
   * - scan shift, four-state reset
     - 8 of 8 chains; 420 samples, none unknown
   * - hand-off views read back
     - 0 faults in each of the six modes and corners, LEF, netlist with fill, GDS (257 cells, ten empty memory cells)
   * - timing models against flat timing
     - 6 of 6 pass, 0 faults; largest setup -7.30 ps and hold -9.31 ps of 31.48 (h2d_rsp0_opcode[3], shift, slow)
   * - LEF against release 1.0's
     - outline, all 1,508 pins and 14 obstruction shapes equal
   * - test-mode power, typical corner
     - capture: test-mode average 12.63 mW, peak pulse pair 89.44 mW over 2.0 ns (pair 10), drop 0.92% / 0.91% at the
       peak. Shift: 11.42 mW, drop 0.27% / 0.29%, in both calls; call 2's shift window shows clk_cxl at 1249.97 MHz,
       call 1's at 1124.88 MHz. The PLL clock reaches only the clock controllers in shift, and the total did not move
       by 0.01 mW

Not covered
-----------

* The lock check ran only in call 2; call 1's checkout had no folder of locked limits beside it, and the command
  reported the check as not applicable.
* The grade's scan-shift check and shift power of call 1 ran the link PLL at 888.9 ps (fixed in e1541ff, rerun in call
  2). Shift is clocked by clk_scan, so the chains' result does not hang on it, and the shift power did not move by
  0.01 mW.
* ``make check-cases`` ran all 28 cases on this layout, at e1541ff: 23 passed from a checkout whose own build folder was
  empty, and the other 5, which read that folder (ECO 1's patched sources, the placed netlist, sign-off's drop files),
  passed in the release checkout once call 2 had ended. So every case passed, in two parts.
