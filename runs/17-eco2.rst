ECO 2 on the compact derivative
===============================

Run 17 builds and signs off ECO 2, the metal-only change that clears each clock controller's pulse counter outside
test mode with the spare AND gates beside it. It ran in one build folder on a machine of 15 cores and 47 GB, from a
new checkout, with the flow's stages pinned to eight threads. The derivative's stages were built first from release
1.3's committed files, and its final DEF and GDS came out with run 16's SHA-256 (``f4cc5148...`` and ``5afc39bf...``).

Plan and review
---------------

The patch (``eco/eco2.patch``) adds one branch to the counter: cleared on every PLL edge while ``test_mode`` is low.
One reader who had no part in the plan worked it through (review rows T1 to T6). The patch stood, and the text changed:
entry after one PLL edge with ``test_mode`` low was not enough (T1), the pulse counts at entry were wrong for both
releases (T2), the ``test_mode`` net has to be found through two inverters (T4), and no named check could fail on
release 1.3 (T5). The change's bench and the four-state scan run with a monitor of the controllers answer T5.

Layout
------

The first try used the router's own edit session (edits, then an incremental route of the changed nets). It
rerouted one neighbour, ``_011678_``, besides the eleven changed nets, and routing the changed nets from scratch moved
``net44`` (the true-polarity ``test_mode`` net behind two inverters, 25 um long) off M4 to M6, which would re-cut those
masks too. The stage was rebuilt as the specification's layout plan gives it:

* edits on release 1.3's final DEF, with the M1 shapes of every pin that a changed net keeps, loses or gains;
* a cut of each changed net's wire back from its lost pins (7 of 7, 8 of 8, 4 of 11 and 7 of 7 elements of the four
  next-state nets, 12 of 81 and 11 of 83 of the two low ties, none of ``net44``'s 47);
* the router's session with every other net held as a special net, where the changed nets keep the rest of their
  wire and the gained pins are joined to it on M2 and M3: 0 violations;
* the splice into the edited DEF, held to the release's: 247,776 components unchanged, every other net's wire unchanged
  element for element, pins and grid unchanged;
* extraction and timing of the counters' paths, one corner a session.

::

   flop u_occ_cxl.pulses_left\[0\]$_DFFE_PP_ next _045529_ through spare_occ_cxl_and2a with net44 into u_occ_cxl.pulses_left_cleared_0
   components 247776, 0 differences outside the change
   nets changed 11, of them in the release and rewired 7: _045529_ _045530_ _045531_ _045532_ net44 spare_occ_cxl_lo spare_occ_fab_lo
   slow  setup worst slack on the counters' paths    640.6 ps
   fast  hold  worst slack on the counters' paths     41.9 ps

The layer-by-layer comparison of release 1.3's GDS with ECO 2's (``make compact-eco2-checks``, 42 layers) found four
that differ: V1, M2, V2 and M3. M1 keeps its mask; four more M1 shapes lie inside existing M1.

Sign-off
--------

``signoff run signoff/dcoh_compact_eco2.toml -j 8 --record``: **SIGNOFF PASS dcoh_compact_eco2**, 30 passed, in
51 min. The ``[frozen]`` check passed 19 of 19 items (ports, pins, pin order, outline, placement, base layers, clock
trees, and V3 to M9) with cells_added, cells_removed, cells_moved and cells_resized at 0 and nets_rerouted 11. Its
first try had M1 among the layers, which failed on the V1 vias that the check counts with M1, and an ``except`` list
of the four spares, which failed because no kept class changed at them; both were taken out, with the reason in the
configuration. equiv (against the patched sources' synthesis) and rtl passed 6 of 6. The bench passed its 12 runs and the
clock and reset items (18 of 18). The change's bench is an extra bench of the configuration, which the command runs
for coverage and mutants but not as bench items and not at a release; ``make eco2-bench`` runs it on both sources.
The mutant draw on the patched RTL caught 29 of 30 and 19 of 20 by the design's own
bench; the survivors are 6 and 93 as in every release, none on the new lines.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.3 (run 15)
     - ECO 2 (run 17)
     - by
   * - setup, slow
     - +50.8 ps
     - +50.8 ps
     - sign-off slack
   * - hold, fast
     - +5.6 ps (scan_in[0], shift)
     - +5.6 ps
     - sign-off slack
   * - power on the workload
     - 85.06 mW
     - 85.06 mW
     - sign-off power
   * - static drop VDD / VSS
     - 0.93% / 1.54%
     - 0.93% / 1.54%
     - sign-off ir
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
     - sign-off frozen
   * - masks changed
     - 
     - V1, M2, V2, M3
     - ``make compact-eco2-checks``
   * - four-state scan run, RTL and routed netlist
     - fails (gate enable unknown in test mode)
     - passes
     - ``make compact-eco2-scan-xstate``
   * - the change's bench, entry_link and entry_fab
     - fails, 6 errors each
     - passes
     - ``make eco2-bench``

Own checks
----------

On ECO 2's layout: floorplan (from the release's floorplan), density, SLVT 4.07% of 57,305, spares (73 groups, 4
used, listed), memory input hold 21.1 ps in every mode, grid drop 0.84% / 1.31%, hand-off views read back with 0
faults in every mode and corner, models against flat timing 6 of 6 (largest setup -12.08 ps, hold -13.05 ps, both in
shift at the slow corner), and the LEF equal to release 1.3's (1,508 pins and 14 obstruction shapes). The first run
of ``make compact-eco2-checks`` stopped at the floorplan check, which looked for a floorplan in ECO 2's folder; it now
starts from the release's. Scan shift passed 8 of 8 chains and the capture-pulse simulation 86 of 86 windows on ECO 2's
routed netlist, the four-state reset check 420 samples, the four-state scan run passed on the patched RTL and on the
routed netlist, and the change's bench passed on 1.4's sources and failed on 1.3's. Test-mode power (an estimate, as
for 1.3): shift 11.34 mW, capture 12.70 mW in test mode and 88.74 mW over the worst pulse pair, drop at most 0.93% /
1.46%, equal to release 1.3's. ``make check-cases`` on ECO 2's four cases gave 4 passed, 0 failed: each check failed
as it should (the spare check without the list of used spares, the four-state scan run on release 1.3's netlist, the
splice with one component moved, the mask comparison with one M2 rectangle added).

Not run or open
---------------

* The four-state scan run covers the bench's own scan sequence, which keeps ``test_mode`` and ``scan_en`` low through
  its reset. Entry after a single PLL edge (T1) and a ``test_mode`` edge inside a PLL edge's setup window were not
  simulated.
* The four-state scan run passes on release 1.3's routed netlist without the monitor, since an unknown clock moves no
  flop there; the monitor of the gate enables is what makes it fail.
* Adding two simulator lines to the tools' make include started every released stage again once in this folder.
