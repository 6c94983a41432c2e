Release 1.3
===========

Run 16 is the release run of 1.3: ``make signoff`` on a clean checkout of commit 7d34698 builds the four
configurations (release 1.0, ECO 1 on its routed database, the 1.25 GHz grade and the compact derivative), runs the
project's own checks on each layout and the sign-off command on each. It ran on a machine of 15 cores and 47 GB with an
empty build folder under /var/cache and the folder of locked limits beside the checkout, the flow's stages pinned to
eight threads, ``SIGNOFF_JOBS=6`` and three lines at once (``SIGNOFF_PARALLEL``).

Calls
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - call
     - commit
     - result
   * - 1. ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release SIGNOFF_FLAGS_DCOH=--release`` on a clean checkout
     - 7d34698
     - Release 1.0 to GDS by minute 7, ECO 1's GDS by minute 18, the grade's by minute 23 and the derivative's by
       minute 29. Then the own checks of all four layouts, beside **SIGNOFF PASS dcoh_compact** (30 passed),
       **SIGNOFF PASS dcoh_1250** (30 passed), **SIGNOFF PASS dcoh** (30 passed) and **SIGNOFF PASS dcoh_eco1** (31
       passed), each with the release bars, held to its record (23 of 23 each) and with the lock check (3 of 3 each).
       Exit 0 after 3 h 16 min 31 s; one process held 10.9 GB at most, and the machine's used memory peaked at 41.4 GB
       (sampled every 30 s).
   * - CI on a second clean checkout, beside call 1's flows and first sign-off runs
     - 7d34698
     - ``env -u HOME .ci/run``: 8 of 8 steps passed in 17 min 35 s (1,055 s)
   * - 2. ``make signoff-flows`` in the same folder, the stage part of a second ``make signoff``
     - 7d34698
     - No stage ran: no flow, synthesis, ECO or GDS line; the floorplan, density, SLVT and clock checks ran again (they
       are not stages). Exit 0 in 54 s; every final file's SHA-256 unchanged (table below)
   * - 2a. ``make signoff-compact SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release`` in the same folder
     - 7d34698
     - **SIGNOFF PASS dcoh_compact** (30 passed) with the release bars, held to its record (23 of 23) and with the
       lock check; exit 0 in 39 min 19 s. No stage ran
   * - bad-input cases, ``make check-cases`` in the release checkout
     - 7d34698
     - 33 passed, 0 failed, in 27 min 33 s, beside call 2a

The whole second ``make signoff`` (all four sign-off runs again, about three hours) was not run: the session's time
did not allow it. Call 2 shows that a second call runs no stage, and call 2a repeats the derivative's sign-off.

Files
-----

SHA-256 of the final layouts after call 1, unchanged after call 2:

==================================  ================================================================
file                                SHA-256
==================================  ================================================================
1.0 ``eco/final.def``               aa25f88a1ab0b727ff3bffa43eab40a8f11ac95c9cc4b2208837c13ae8552570
1.0 ``gds/dcoh.gds``                9bdec6c4c7cabf9ebca41f7a87cefff459e7d0200804eddea884dd07ae821d6b
1.1 ``eco1/final.def``              475cd402235503f16d1ccd22f85f1c4aa18dcf0b04aaf1c0fc10fb98c2f65883
1.1 ``eco1/dcoh.gds``               4da5d2b05343a9551d2f7bed47a445414c6ed016d29665991b1e0d344d6d6005
grade ``g1250/eco/final.def``       c2064167b1bf9e9a669346a938e9e74b02ab7f1d8cf96024cafb71088b2daaa5
grade ``g1250/gds/dcoh.gds``        b619cca979772895b5113509dc36e7524347e008a617441f2ddaf90045305a65
derivative ``compact/eco/final.def``  f4cc514844b1c682abaac50bb6ae208bee4aaf4387bcf96026ee110eb725df55
derivative ``compact/gds/dcoh.gds``   5afc39bffdf11823ee225409bdb16fd68b3281bc40ef6685cd6eefdc388ba841
==================================  ================================================================

1.0's, 1.1's and the grade's files equal run 14's. The derivative's are the first recorded: run 15's build folder was
lost with its machine, so they could not be compared with it; its sign-off figures below equal run 15's record.

Sign-off of the derivative
--------------------------

From call 1's run of ``signoff/dcoh_compact.toml`` with ``--release`` (six jobs, beside the own checks and the grade's
run)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 280 s
  PASS  lvs          7 of 7 items passed, 435 s
  PASS  slack        63 of 63 items passed, 1206 s
  PASS  routing      6 of 6 items passed, 1674 s
  PASS  drc          3 of 3 items passed, 2093 s
  PASS  ir           2 of 2 items passed, 2122 s
  PASS  mutants      2 of 2 items passed, 2315 s
          note: survivor 6 (all): build/compact/src/rtl/dcoh.sv:185: fab_rst_in_cxl_n inverted
          note: survivor 93 (control): build/compact/src/rtl/go_unit.sv:563: u_go.data_send stuck at 1 ...
  PASS  exceptions   3 of 3 items passed, 4430 s
  PASS  clocks       27 of 27 items passed, 4432 s
  PASS  sdc          35 of 35 items passed, 4436 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  figures: ... synth_cells=48481 die_area_um2=17963 ... power_mw=85.056 period_ns=0.8889 setup_slack_ns=0.050834 hold_slack_ns=0.005603 ...
  SIGNOFF PASS dcoh_compact: 30 passed; not applicable: frozen, antenna, levels, faults

The other three runs gave their records' figures: 1.0 setup +38.6 ps, hold +16.3 ps, 85.30 mW; ECO 1 +38.6 ps,
+16.0 ps, 85.30 mW; the grade +12.4 ps at 800 ps, +8.1 ps, 91.06 mW.

Own checks on the derivative's layout
-------------------------------------

From call 1, in ``make compact-checks``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - floorplan and pin sides, density
     - pass, pass
   * - SLVT share (<= 32%)
     - 4.07% of 57,305 cells
   * - spare cells
     - pass, 73 groups, 1.66% of the cells, worst register 12.78 um from a group
   * - grid drop estimate
     - VDD 0.83%, VSS 1.32%
   * - clock check, functional and capture, SS / FF
     - skew clk_cxl 61.4 / 47.3 ps, clk_fab 47.5 / 34.7 ps, clk_ring 25.2 / 15.2 ps (<= 80 ps); insertion at SS
       292.0, 229.9 and 139.7 ps (<= 350 ps), memory clock pins included
   * - memory input hold, FF, each mode
     - 21.1 ps at worst over 804 pins (>= 10 ps)
   * - capture pulses, scan shift, four-state reset on the routed netlist
     - 86 of 86 windows; 8 of 8 chains; 420 samples, none unknown
   * - test-mode power, typical corner
     - shift 11.34 mW; capture test-mode average 12.70 mW, peak pulse pair 88.74 mW (pair 04)
   * - hand-off views read back
     - 0 faults in each of the six modes and corners, LEF, netlist with fill, GDS (94.77 x 189.54 um, ten empty
       memory cells, keep-out checked on 54 layers)
   * - timing models against flat timing
     - 6 of 6 pass, 0 faults; largest setup -12.08 ps and hold -12.96 ps of 39.71 ps (shift, slow)
   * - LEF against release 1.0's
     - 1,508 pins, every signal pin on 1.0's edge and in 1.0's order

Not covered
-----------

* The whole second ``make signoff`` was not run: call 2 ran its stage part and call 2a the derivative's sign-off
  again; 1.0's, ECO 1's and the grade's sign-off runs were not repeated.
* The derivative's final files could not be compared with run 15's, whose build folder was lost.
