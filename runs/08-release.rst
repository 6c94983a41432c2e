Release 1.0
===========

Run 08 is the release run. A clean checkout of commit 7061167 ran ``make gds cts checks grid-drop clock-check`` and
``make handoff`` (28 minutes on eight threads, views written and read back), then ``make signoff
SIGNOFF_FLAGS=--release``: the project's own checks and one whole run of the sign-off command with the release bars
and nothing pending (62 minutes). Version 1.0 is tagged at that commit.

::

  PASS  lock, rebuilt, size, structure, design, equiv, lvs, grid, rtl, macros, parasitics, electrical, placement
  PASS  slack        63 of 63 items passed
  PASS  corners      14 of 14 items passed
  PASS  bench        18 of 18 items passed
  PASS  coverage     3 of 3 items passed
  PASS  power        5 of 5 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  routing      6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  exceptions, clocks (27 of 27), constrained (26 of 26), sdc (35 of 35), goals (2 of 2)
  PASS  record       23 of 23 items passed
  figures: synth_cells=48384 die_area_um2=21499 cell_area_um2=8432.3 wire_length_um=3.9145e+05 power_mw=85.302
           setup_slack_ns=0.038593 hold_slack_ns=0.016315 timed_endpoints=70267 exceptions=18 bench_write_gbps=64
  SIGNOFF PASS dcoh: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals run 07's, which the flow repeats exactly at a fixed thread count. The bench of this commit has the
host rule monitors that run 07's did not, and its workload figures did not move. The three mutant survivors are the same
as in run 07, whose record shows why each is equivalent at the ports.

================================  =============================================================================
own check on the release layout   result
================================  =============================================================================
clock check                       clk_cxl 75.3 ps skew, 297.1 ps insertion at SS; clk_fab 47.9 ps, 240.8 ps;
                                  clk_ring 24.9 ps, 134.2 ps; FF 46.7, 33.0 and 15.1 ps; func and capture alike
grid drop (estimate)              VDD 0.67%, VSS 0.85%; sign-off read 0.75% and 0.88%
capture pulses                    86 of 86 windows
scan shift                        8 of 8 chains
four-state reset                  420 samples, none unknown
floorplan, density, SLVT          pass, SLVT 3.97% of 57,248 cells
hand-off readings                 every view read back (doc/integration.rst, What was read back)
================================  =============================================================================

Not covered by any check: the SRAMs' timing, power and drop rest on a typical-only view and are estimates; the hand-off
models were not compared with flat timing and no top level was built with them; power in shift and capture was not
measured.
