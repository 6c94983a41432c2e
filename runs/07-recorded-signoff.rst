First passing sign-off run, recorded
====================================

Run 07 is the layout of runs 05 and 06 with the memory clocks 5 ps ahead of the registers' mean, built from a clean
checkout of commit 564046c by ``make signoff SIGNOFF_FLAGS=--record`` in one call: synthesis to GDS, the project's own
checks, then one whole run of the sign-off command with eight jobs. The call took 70 minutes, about 55 of them in the
sign-off run, whose mutant check alone took 37 beside the others. The commit that recorded it, 7061167, calls it run 06.

A first attempt from the same checkout at commit e9e73ef stopped at the project's clock check before sign-off: it
timed the routed layout without its wires, and with them clk_cxl read 81.2 ps of skew with the macro pins at a 15 ps
lead. The check now extracts for timing, and the lead is 5 ps.

Sign-off
--------

::

  PASS  lock, rebuilt, size, placement, structure, design, grid, equiv, lvs, crossings, macros
  PASS  bench        18 of 18 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        63 of 63 items passed
  PASS  corners      14 of 14 items passed
  PASS  routing      6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  rtl          6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  power        5 of 5 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
          drop/VDD: 0.75014 % (at most 3), 5.25 mV at clkbuf_2_2__f_u_occ_fab_u_mux_clk_out (11.016, 54.27)
          drop/VSS: 0.88014 % (at most 3), 6.16 mV at clkbuf_leaf_14_u_occ_cxl_u_mux_clk_out (15.66, 125.82)
  PASS  exceptions, clocks (27 of 27), constrained (26 of 26), sdc (35 of 35), goals (2 of 2)
  FAIL  record       0 of 1 items passed
          fail pending/run: nothing fails under the pending row dcoh:record:run: remove the row
  figures: synth_cells=48384 die_area_um2=21499 cell_area_um2=8432.3 power_mw=85.302 setup_slack_ns=0.038593
           hold_slack_ns=0.016315 timed_endpoints=70267 exceptions=18
  SIGNOFF FAIL dcoh (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The one failure is the pending row that expected the record to be missing: the run wrote runs/signoff.csv, so nothing
failed under the row any more. The row is removed, and the release run is held to the recorded figures.

Project checks on the same layout
---------------------------------

=====================  ==========================================================================================
check                  result
=====================  ==========================================================================================
clock check, SS        clk_cxl 75.3 ps skew with 10 macro pins, insertion 297.1 ps; clk_fab 47.9 ps, 240.8 ps;
                       clk_ring 24.9 ps, 134.2 ps; the same in capture mode
clock check, FF        clk_cxl 46.7 ps, clk_fab 33.0 ps, clk_ring 15.1 ps
SRAM input hold, FF    +20.1 ps worst in func, shift and capture (clock-tree estimate)
grid drop (estimate)   VDD 0.67%, VSS 0.85%
capture pulses         86 of 86 windows, both controllers
scan shift             8 of 8 chains
four-state reset       420 samples, none unknown
floorplan, density     pass; SLVT 3.97% of 57,248 cells
=====================  ==========================================================================================

Hold cells
----------

=================  ====================  ====================
                   run 04                run 07
=================  ====================  ====================
hold cells         4,823 (BUFx2, BUFx4)  3,890 (3,877 HB)
area               402 um2               266 um2
power (workload)   1.15 mW               0.68 mW
=================  ====================  ====================

Surviving mutants
-----------------

The draw (the same in this run and in the bench runs after the host rules were added) leaves three survivors. A copy of
the RTL with each mutation switched on by a plusarg was compared with the unchanged RTL at every output port and every
edge, over the twelve runs and six more: power-up with the link side released 20 ns before the fabric, fabric and link
resets overlapping in all four orders at six offsets, and 24 link-reset pulses of 0.5 to 1.7 ns during traffic.

* Survivor 6 (``fab_rst_in_cxl_n`` inverted) showed nothing at the ports in any of the 18 runs. The mutation moves the
  clear of the link side's completion write pointer to a link reset alone. The fabric side has left RUN before the
  cleared pointer reaches it and copies the pointer only after the reset ends, so it drops the same completions either
  way. The specification keeps the pointer against a Gray-code jump across the crossing, which a zero-delay simulation
  cannot show.
* Survivor 93 (``send_unexpected`` loaded in every cycle) changes only ``d2h_data_uqid`` while ``d2h_data_valid`` is
  low. The interface leaves that field free while valid is low, and the unchanged RTL does not hold it either.
* Survivor 99 (a flush wait of 5 cycles in place of 7) raises AWREADY 2 to 3 clk_fab cycles earlier after power-up and
  starts the flush answers earlier. The order, status and number of every response are the same, and the interface only
  bounds this timing from above.

Each is equivalent at the ports as the interface defines them, so no test can catch it without a rule that the
interface does not make. The design and the draw are unchanged.
