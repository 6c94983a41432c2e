ECO 3: three repairs laid out in each shipped configuration
===========================================================

Run 19 builds ECO 3 and signs it off in the three configurations that ship as release 1.5: 1.125 GHz (release 1.1's
sources), the 1.25 GHz grade and the compact derivative with ECO 2. It ran in one build folder on a machine of 15 cores
and 47 GB, from a new checkout, with the flow's stages pinned to eight threads.

Faults and the tests before the repair
--------------------------------------

A port-level run of releases 1.4 and 1.2's grade found three faults from legal input, in ``rtl/go_unit.sv`` and
``rtl/axi_write_slave.sv``:

* An error write that took the tracker of a line released in the cycle in which a snoop to that line was compared was
  marked dead by the registered hit index alone, and left the release order without a release.
* A burst whose beats led its AW, accepted within a cycle of a fall of rst_fab_n, moved the kept ``wr_ptr`` in the
  reset's first cycle while ``queue_event``, which feeds the kept counts, was cleared by that reset. Its completion was
  later delivered with no write open, and the counts wrapped to 255, which held AWREADY low.
* Bogus answers of snooped trackers went ahead of every line, so snoops to held lines around a lone head's GO pushed
  its data past *g* + 4.

The bench's three new tests, written from the specification and the interface without the RTL, sit in the patch with
the reference model's restated latency bound. ``make eco3-bench-before`` runs the patched bench on release 1.1's RTL;
each run that carries a new test fails there with that test's own errors (4 in each):

::

   go,error_at_snoop_release on release 1.1's RTL: BENCH FAIL, as expected, 4 errors of the new test; first:
   BENCH ERROR at 7755.700 ns: snoop at r + 0, V's GO on slot 0 at r + 0, E W_LEN1: error write E on stream 2 not answered on B 3 us after W's release
   snoop,bogus_after_go on release 1.1's RTL: BENCH FAIL, as expected, 4 errors of the new test; first:
   BENCH ERROR at 5073.967 ns: 2 held GOs snooped from GO - 1 on: D2H Data of the lone stream head at GO + 6, due by GO + 4
   reset_fab,reset_fab_burst on release 1.1's RTL: BENCH FAIL, as expected, 4 errors of the new test; first:
   BENCH ERROR at 7222.700 ns: fabric reset 0.00 ns after the AW of a INCR burst on stream 0: AWREADY still low 200 ns after the reset

On release 1.1's RTL the restated latency bound also fails the ``credits``, ``snoop`` and ``scan`` runs (for example
``D2H Data not sampled by edge 2129 (GO at 2125, now 2129)``), which the old bound excused for a waiting bogus answer.
On the repaired RTL every run passes (``signoff run signoff/dcoh_eco3.toml --only lock,design,bench``: bench 18 of 18,
64.0 GB/s).

The repair and its review
-------------------------

The first version of the repair gated the marks by the trackers' own hit views, kept ``queue_event`` with the kept
reset, and let a snooped tracker's bogus answer take the credit only with no line at the front of the order and no GO
sampled, lowest index first. It first selected each entry's mark from the 48 trackers' views, which synthesis mapped
to about 840 more cells than release 1.0; an OR of the views that gates the existing index compare is the same logic,
and that version went on.

One reader who had no part in it (review rows E1 to E3) found two faults of the third repair in a scratch harness of
the link-side units: a hit entry, in its one cycle at the front of the order, did not count as a line, so a bogus
answer took the only credit of the line behind it (E1); and with lowest index first, six trackers kept in snoop and
replay loops held a once-snooped tracker in BOGUS for 20,000 cycles (E2). The hit entry now counts as a line, and
snooped trackers take turns from the one after the last answered. In the harness the line behind the hit entry
then had its data at *g* + 4 with one credit, and the once-snooped tracker's answer left within 5 to 15 cycles with 4
to 16 trackers in loops (case ``starve`` with four: 5 cycles, against never with lowest index first). The first and second
repairs held in every case the reader worked.

The protocol model's pipeline model takes the new order (lines first, bogus answers lowest index first, the hit entry
removed at once); its new fault run pipeline-8 puts bogus answers first and fails the release bound. ``make -C model``
passed (pipeline 573,986 states in 182 s), and all ten fault runs failed as listed.

Layout
------

Each layout is a new run by the stages of the layout that it replaces (specification, ECO 3, Layout plan). Synthesis
and the flow's own timing on the router's extraction:

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - layout
     - cells after synthesis
     - setup, slow (ps)
     - hold, fast (ps)
     - against the layout replaced
   * - 1.125 GHz (``build/eco3``)
     - 49,042
     - +31.1
     - +17.0
     - release 1.0: 48,394 cells after synthesis in this run
   * - 1.25 GHz grade (``build/eco3_1250``)
     - 49,385
     - +11.6
     - +16.9
     - the grade: 49,039
   * - compact derivative (``build/eco3_compact``)
     - 49,048
     - +29.6
     - +17.1
     - release 1.3: 48,491

The 648 cells over release 1.0 are the turn mask of the bogus answers (48 flops) and its prefix logic, the marks'
OR, and the new release and bogus-answer terms. Each layout's feed points came out equal to the committed ones. Skew
and insertion at the slow corner in functional mode (own clock check, capture equal):

::

   1.125 GHz   clk_cxl 7696 registers 10 macros  most 298.4 ps  skew 74.8 ps   clk_fab most 238.7 ps skew 48.8 ps
   grade       clk_cxl                           most 293.9 ps  skew 56.2 ps   clk_fab most 243.0 ps skew 47.9 ps
   compact     clk_cxl                           most 308.2 ps  skew 63.4 ps   clk_fab most 254.4 ps skew 47.8 ps

The derivative's four-state scan run (``make eco3-compact-test-mode``) passed on its sources and its routed netlist,
and ``tb/dcoh_occ_tb.sv`` passed entry_link and entry_fab on its sources.

Sign-off
--------

``make signoff-eco3``, ``signoff-eco3-1250`` and ``signoff-eco3-compact`` with ``SIGNOFF_FLAGS=--record``, before
``bogus_turns`` was in the patch:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - ``dcoh_eco3``
     - ``dcoh_1250_eco3``
     - ``dcoh_compact_eco3``
   * - verdict
     - SIGNOFF PASS, 30 passed, 44 min
     - SIGNOFF PASS, 30 passed, 45 min
     - SIGNOFF PASS, 30 passed, 47 min
   * - setup, SS (ps)
     - +44.3, u_go.rsp_cqid into u_go.staged
     - +4.9, d2h_data_crd into u_go.credit_in
     - +41.8, u_tracker.state into u_tracker.state
   * - hold, FF (ps)
     - +10.4 (ring input, shift); +16.2 in func
     - +7.9 (ring input, shift); +16.1 in func
     - +16.4 (ring input, shift)
   * - power, workload (mW)
     - 85.46
     - 90.91
     - 85.18
   * - IR drop VDD / VSS
     - 1.07 / 0.96 %
     - 0.96 / 0.98 %
     - 0.94 / 1.96 %
   * - frozen (ports, pins, pin order, outline)
     - 4 of 4, against release 1.0
     - 4 of 4, against the grade
     - 4 of 4, against release 1.3
   * - coverage, lines / branches
     - 99.19 / 97.92 %
     - 99.19 / 97.92 %
     - 99.19 / 97.92 %
   * - mutants, all / control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Against the layouts they replace (run 14 and run 15), setup is 5.7 ps better at 1.125 GHz (+38.6), 7.5 ps worse in
the grade (+12.4) and 9.0 ps worse in the derivative (+50.8), whose worst path is no longer in the GO unit. The grade's
+4.9 ps is an input port's budget path, not the repaired logic.

The first tries of the 1.125 GHz and grade runs were killed by the kernel when three sign-off runs and the own checks
ran at once: each run's main process holds about 10 GB, and the machine's memory peaked at 48.1 GB. Both were run
again with two sign-off runs at once, and ``make signoff`` now runs two lines by default.

The mutant draws left survivor 28 on the new lines, one bit of the turn mask of the bogus answers inverted, which no
test saw. The patch's bench gained ``bogus_turns`` (48 trackers held, one answered alone, then the rest in turns from
the one after it). It fails on a copy with that mask bit wrong (``bogus answer 16 went to tracker 38 in the turn of
tracker 37``) and on one that takes the lowest index first (``bogus answer 1 went to tracker 1 in the turn of tracker
21``), and with it ``signoff run signoff/dcoh_eco3.toml --only design,bench,mutants`` caught 29 of 30 and 19 of 20.
The survivors are 6 and 94, the draw's numbers for release 1.0's survivors 6 and 93 (run 07).

Own checks
----------

``make eco3-all-checks`` on the three layouts (figures at the slow corner unless named):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - check
     - 1.125 GHz
     - 1.25 GHz grade
     - compact derivative
   * - starting utilisation, SLVT
     - 52.3 %, 4.37 % of 58,213
     - 52.6 %, 4.24 % of 57,544
     - 63.1 %, 2.32 % of 58,729
   * - memory input hold, FF, every mode
     - 25.1 ps
     - 22.4 ps
     - 18.3 ps
   * - link-side Gray pointer bits
     - 174.9 / 152.8 ps, bound 888.9 ps
     - 188.6 / 186.0 ps, bound 600 ps
     - not run (the derivative's checks have no Gray bound step)
   * - grid drop VDD / VSS
     - 0.85 / 0.83 %
     - 0.92 / 0.89 %
     - 0.83 / 1.52 %
   * - scan shift, capture pulses, four-state reset
     - 8 of 8, 86 of 86, 420 samples known
     - 8 of 8, 86 of 86, 420 samples known
     - 8 of 8, 86 of 86, 420 samples known; four-state scan run and pulse bench pass
   * - hand-off views, models against flat
     - every mode and corner, 6 of 6; LEF equal to 1.0's
     - every mode and corner, 6 of 6; LEF equal to 1.0's
     - every mode and corner, 6 of 6; pins on 1.0's edges in 1.0's order

Not done
--------

* E2's case (trackers in snoop and replay loops) runs in the review's harness only; the bench's host does not loop
  snoops on chosen trackers, and the reference model does not model the turns, so random runs never check them.
* ``bogus_turns`` never has tracker 0 waiting and always has 43 to 47 above the tracker answered alone, so a fault of
  those turn-mask bits is not caught.
* A bogus answer, and its replay, still waits for as long as a line is released or a GO sampled in every cycle. The
  review reasoned a bound of about 254 clk_cxl cycles without other snoops; it was not run.
* The pipeline model takes bogus answers lowest index first and removes a hit entry at once (E1, E2).
* ``make check-cases`` was not run in this session.
* The derivative's own checks have no Gray pointer bound step, as release 1.3's did not.
* The own checks ran beside two sign-off runs and took 86 min. The derivative has 74 spare groups (1.64 % of its
  cells, every register within 12.8 um of one), none used.
