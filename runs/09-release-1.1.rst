ECO 1 and release 1.1
=====================

Run 09 is the release run of 1.1. A clean checkout of commit 5b9ae6e ran ``make signoff
SIGNOFF_FLAGS="--record --release" SIGNOFF_FLAGS_DCOH=--release SIGNOFF_JOBS=12`` in one call (71 minutes): release
1.0 from synthesis to GDS, ECO 1 on its routed database, the project's own checks on both layouts, and one whole run of
the sign-off command on dcoh with the release bars, which gave SIGNOFF PASS held to the 1.0 record. Its final DEF equals
run 08's byte for byte, so make still rebuilds release 1.0 exactly. The command refused the two flags together on ECO
1's run. In the same folder, after pulling one testbench fix (commit 05db628, which changes no design file and leaves
the patched copy's synthesis and the ECO layout as they were) and remaking only the patched copy, ECO 1's configuration
ran once with ``--record`` (41 minutes, SIGNOFF PASS, runs/signoff.csv) and then once with ``--release``, held to that
record (43 minutes, SIGNOFF PASS).

The hand-off views of the ECO layout, the model comparison and the test-mode power estimate were made by ``make
eco1-handoff``, ``make handoff-compare HANDOFF=build/eco1/views/handoff`` and ``make test-mode-power`` on the ECO layout
in a second clean checkout, built at commit 52bb002 and moved forward to 5b9ae6e for these steps, whose 1.0 and 1.1
final DEFs equal run 09's. The bad-input cases of the new
checks ran there too: 7 of 7 passed.

The change
----------

A ring read of STATUS during a link reset could return bit 0 (link side up) as 1 from the last snapshot before the
reset (review row H3). The patch (``eco/eco1.patch``) adds a synchroniser of rst_cxl_n on clk_ring with one more
register, as every other reset has, and a flag in the ring node that clears while that register shows the link in
reset and sets at the node's first snapshot after it. STATUS bit 0 reads snapshot, flag and link out of reset together.
The reviewed cases are rows E1 to E6 of the design review.

The layout stage (``eco/eco1.tcl``) starts from the released final database and finds every object by query: the
registers by their RTL names, the link reset net behind its port buffer (traced to rst_cxl_n), the read multiplexer's
input as the one load of snapshot bit 0 whose cone reaches the read data register and not the snapshot's hold path,
the clk_ring leaf whose buffer is nearest the handshake registers (3.6 um), and the chain 7 link into the nearest
clk_ring register whose scan input comes straight from another register.

::

  cells_added 8 fillers_removed 70 nets_touched 14
  placed u_ring.eco1_status_link_up               OR3x1_ASAP7_75t_R            42.120  194.940
  placed u_ring.eco1_snap_differ                  XOR2x1_ASAP7_75t_R           53.406  192.510
  placed u_ring.eco1_link_current_next            AOI21x1_ASAP7_75t_R          52.974  192.510
  placed u_ring.link_current$_DFFE_PP_            SDFHx1_ASAP7_75t_R           51.408  192.510
  placed cxl_rst_in_ring_n$_DFF_P_                SDFHx1_ASAP7_75t_R           48.492  191.970
  placed u_cxl_rst_ring_sync.u_second             DFFASRHQNx1_ASAP7_75t_R      48.006  192.240
  placed u_cxl_rst_ring_sync.u_first              DFFASRHQNx1_ASAP7_75t_R      47.466  191.700
  placed eco1_tie_high                            TIEHIx1_ASAP7_75t_R          48.222  191.970
  clock leaf clknet_leaf_8__011625_
  scan link u_ring.u_snap_ack_sync.q$_DFF_P_ -> u_ring.snap_req$_DFFE_PP_
  read multiplexer _052649_/B3

Each cell stands at the free sites nearest the mean of the placed cells that drive its data inputs or take its output.
The 70 fillers under them were removed and six new ones fill what was left. The two synchroniser registers are not
scanned, like every reset synchroniser, since the pin sets and clears them. The registered link reset and the flag join
chain 7, the clk_ring chain, between the acknowledge synchroniser and the request register, and the stage writes the
new chain record (334 registers in chain 7). The fourteen nets that are new or gained or lost a pin lost their wires and
were routed incrementally; the router also rerouted one neighbour, a scan enable net. The stage extracted the layout and
timed the new paths: +4056.8 ps setup at SS and +16.4 ps hold at FF, the latter the layout's worst hold (the scan
input of the request register).

Sign-off
--------

dcoh, release bars, in the ``make signoff`` call::

  PASS  lock, rebuilt, size, placement, structure, design, grid, equiv, crossings (11), lvs, macros, coverage,
        parasitics, electrical, slack (63), corners, rtl, bench (18), power, routing, gatesim (24), drc, ir, mutants,
        exceptions, clocks (27), constrained (26), sdc (35), goals (2), record (23)
  figures: synth_cells=48384 cell_area_um2=8432.3 power_mw=85.302 setup_slack_ns=0.038593 hold_slack_ns=0.016315
           timed_endpoints=70267
  SIGNOFF PASS dcoh: 30 passed; not applicable: frozen, antenna, levels, faults

dcoh_eco1, ``--record``::

  PASS  frozen       9 of 9 items passed         ports, pins, pin_order, outline, placement, V7, M8, V8, M9: 0 changes
  PASS  equiv        6 of 6 items passed         against the patched copy's synthesis
  PASS  rtl          6 of 6 items passed         against the patched copy's RTL
  PASS  crossings    12 of 12 items passed       the new reset crossing included
  PASS  slack        63 of 63 items passed
  PASS  clocks       27 of 27 items passed
  PASS  coverage     3 of 3 items passed         lines 99.2%, branches 97.6%
  PASS  mutants      2 of 2 items passed         29 of 30 and 19 of 20 caught; survivors 6 and 93
  PASS  ir           2 of 2 items passed         VDD 0.750%, VSS 0.880%
  PASS  goals        7 of 7 items passed         cells_added 8, cells_removed 0, cells_resized 0, cells_moved 0,
                                                 nets_rerouted 15 (at most 16), die area, write rate
  figures: synth_cells=48481 cell_area_um2=8434.2 power_mw=85.303 setup_slack_ns=0.038593 hold_slack_ns=0.016039
           timed_endpoints=70288
  SIGNOFF PASS dcoh_eco1: 30 passed; not applicable: antenna, levels, faults, record

ECO 1's own checks, in the ``make signoff`` call:

================================  =============================================================================
own check on the ECO layout       result
================================  =============================================================================
clock check                       clk_cxl 75.3 ps skew, 297.1 ps insertion at SS; clk_fab 47.9 ps, 240.8 ps;
                                  clk_ring 25.4 ps, 134.7 ps; FF 46.7, 33.0 and 15.3 ps; func and capture alike
grid drop (estimate)              VDD 0.66%, VSS 0.78% on the final DEF
capture pulses                    86 of 86 windows
scan shift                        8 of 8 chains, chain 7 with 334 registers
four-state reset                  420 samples, none unknown, on the patched copy
floorplan, density, SLVT          pass, SLVT 3.96% of 57,256 cells
hand-off views (second checkout)  every view read back; the abstract's outline and all 1,508 pins equal 1.0's
model comparison                  six of six pass, as on 1.0's views (insertion +0.69 ps against +0.70)
test-mode power                   shift 11.3 mW, capture 12.6 mW and 86.4 mW over its worst pulse pair
================================  =============================================================================

Before and after
----------------

=============================  ======================  ======================
figure                         1.0 (dcoh, this run)    1.1 (dcoh_eco1)
=============================  ======================  ======================
worst setup, all modes, SS     +38.6 ps                +38.6 ps
worst hold, FF                 +16.3 ps                +16.0 ps (shift and func)
timed endpoints                70,267                  70,288
placed cells                   57,248                  57,256
cell area                      8,432.3 um2             8,434.2 um2
power, func workload, TT       85.302 mW               85.303 mW
IR drop VDD / VSS              0.75% / 0.88%           0.75% / 0.88%
clk_ring skew, SS / FF         24.9 / 15.1 ps          25.4 / 15.3 ps
clk_ring insertion, SS         134.2 ps                134.7 ps
clk_cxl, clk_fab skew, SS      75.3, 47.9 ps           75.3, 47.9 ps
grid drop estimate             0.67% / 0.85% (cts)     0.66% / 0.78% (final)
chain 7                        332 registers           334 registers
mutants caught, all / control  29 of 30, 18 of 20      29 of 30, 19 of 20
=============================  ======================  ======================

The new paths are timed at both corners in every mode by sign-off: the new hold worst is the scan input of the request
register, 0.3 ps below the 1.0 worst. 1.0's survivor 99 (a flush wait of 5 cycles in place of 7) is caught in 1.1 by the merged
link reset run, but only by the testbench's own check that the STATUS window was measured at all ("bit 0 came back
within the window after none of the link resets"), not by a check of the interface, so it stays listed as a weakness.
The reference synthesis of the patched copy counts 48,481 cells against 1.0's 48,384: four more registers and 93 more
gates, of which the change needs three, since synthesis maps the unchanged logic a little differently once the RTL
changes. It serves only as the equivalence reference, which passed register by register against the ECO layout.

What failed on the way
----------------------

* A hook for the new stage in ``tools/hooks`` would have changed the content sum of every released stage, which holds
  that folder, and started release 1.0 again from the floorplan. The hook stands in ``tools/eco1_hooks``, and the
  test-mode simulator options in ``tools/test_power.mk``, for the same reason.
* The first Gray pointer check was bound into the RTL's modules from the testbench. The sign-off bench may not reach
  inside the design, so the check became three assertions in the patched RTL's top, which synthesis ignores (the
  reference netlist did not change).
* The mutant draw still leaves survivors 6, 93 and 99 (29 of 30 and 18 of 20 caught, as in 1.0). The design that the
  draw simulates is rebuilt from the RTL without its assertions, so the Gray check is absent there, and at the ports
  the mutation of survivor 6 stays invisible: the fabric side has left RUN before the jumped pointer passes its
  synchroniser, and reloads its read pointer when the flush ends. On the RTL the assertion stops the link reset run at
  1196 ns with cpl_wr_ptr_gray jumping from 57 to 00 (``tests/cases/eco1_gray_pointer_jump.sh``), and the scan run
  shows one such jump as well.
* The new link reset run first failed on 1.0 and 1.1 alike with "D2H Req sent without a credit": the block counts a
  D2H credit sampled one edge before the host first samples h2d_req_crd, where the interface had said the cycle after.
  The interface and the testbench's credit model were corrected (row E6); the stimulus that holds the credit through
  that boundary stays in the run.
* The ECO's hand-off rule first read the hand-off folder's name before the Makefile set it, and stopped with no rule
  for ``/readback.rpt``. The patched copy was remade on every call until its files were given new dates.
* The release call passed ``--record --release`` to ECO 1's run, which the command refuses ("CI and releases compare
  figures with the record; write it in a run of your own"), so the call ended after dcoh's SIGNOFF PASS with exit 2.
* ECO 1's first recorded run failed coverage alone: the coverage build ran the STATUS run's fabric reset check at a
  clk_fab edge in the same time step as a fall of rst_cxl_n, before the block that records the fall, and read
  "AWREADY high 514 clk_fab edges after rst_cxl_n fell" against the reset before. The plain bench build passed. The
  reference model now waits for a fall newer than the last rise (commit 05db628); bench 18 of 18 and coverage 3 of 3
  then passed on the patched copy.

Not covered
-----------

* The counters and STATUS bits 15 to 8 are not held through a link reset, and no bench run reads counters in the
  first cycles after a ring reset alone (row E1).
* The review's setup and recovery windows of the new synchroniser and the scan modes rest on reasoning; its scratch
  simulation models no metastability.
* The D2H Rsp and Data credits' first-cycle counting is written into the model but exercised by no run.
* The test-mode power comes from simulation activity with random register starts, not from a pattern set, and no
  dynamic drop was estimated.
* In the four-state simulator of ``tools/tools.mk``, test=scan fails with "H2D Req credit run ended after test_mode
  rose with scan_en low, so the link clock did not stop" and a second error of the same kind, on 1.0's testbench as
  well. The controller's pulse counter has no reset, "loaded with two while shifting", and starts unknown. With
  scan_en low it only counts down, which reaches zero within three PLL edges in silicon and in Verilator (where
  sign-off runs the bench), but stays unknown in four states, so the gate enable is unknown when test_mode rises. This
  was read from the RTL and the log; no four-state run with the counter forced known was made.

Release bars on dcoh_eco1
-------------------------

::

  PASS  record       23 of 23 items passed
  SIGNOFF PASS dcoh_eco1: 31 passed; not applicable: antenna, levels, faults

Every figure equals the recorded run's, and nothing is pending.
