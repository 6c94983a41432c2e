Reset falls on clock edges
==========================

Run 11 made the testbench right for the 1.25 GHz grade. The patched copy with clk_cxl at 0.8 ns passed 17 of 18 bench
runs. The link reset run failed with "a D2H channel is valid during the link reset" at 8955.6 ns. Release 1.0's
testbench fails the same way at 0.8 ns, and the patched copy's also fails at 0.7 ns with seeds 3, 4 and 6.

Cause
-----

In the mid-traffic pulses and the back-to-back pairs, rst_cxl_n can fall in the same time step as a rising clk_cxl edge.
At 0.8 ns this happens at 8954.0 ns. The reference model counted the edges of the link reset window in one process and
took the fall in another, so the edge of the fall counted as the first edge after it or not at all, depending on
which process the simulator ran first. The block does not count that edge. The host with its rules, the ring monitor,
the STATUS monitor of 1.1 and the AXI master had the same kind of race, where a reset pin and a clock edge share a time
step. The master also dropped its valids exactly on a clk_fab edge when rst_fab_n fell there, so the block and the
model could disagree on the transfers of that edge. The fabric reset test measured its first access at the exit of a
loop that reads the model, so the 9 ns bound depended on the order as well.

Fix
---

* The testbench drives the reset pins through functions that keep the time of each change. Every monitor reads a pin
  at a clock edge as it was before that time step, so a fall exactly on an edge counts after the edge.
* The effects of a fall (dropped B responses, the host's cleared requests, the master's emptied channels) take place at
  the clock edges, after the transfers of an edge that the fall meets.
* The master's valids and BREADY follow rst_fab_n 0.1 ps late. The master's file has a 1 fs precision for that delay.
* Each rise is moved 10 ps off the rising edges of clk_cxl, clk_fab and clk_ring, since the interface gives no side for
  a rise on an edge.
* The first write after a fabric reset is timed at its acceptance.
* The new test reset_on_edge runs with reset_link. It drops rst_cxl_n and rst_fab_n exactly on clk_cxl and clk_fab
  edges in mid-traffic, once from a delay and once from the edge's own event. The first write after each reset must
  reach the host and be answered OKAY.

In every reset_on_edge run, at each of the four periods, a D2H output was sampled valid at the second clk_cxl edge after
a fall on an edge and low from the third. AWREADY, WREADY or BVALID were seen high at the second clk_fab edge after a
fabric reset fall on an edge. The interface's reset table states both counts. ``tests/cases/reset_edge_count_moved.sh``
shows the D2H check failing when the model expects the outputs low one edge early, and
``tests/cases/reset_edge_block_late.sh`` (added after this run) when the block clears them one edge late: with the
bench unchanged and one more register on the link-side reset of a copy of the RTL, test=reset_on_edge failed at the
third clk_cxl edge after each of its four link reset falls (BENCH FAIL, 4 errors, at 0.8889 ns).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - configuration and checks
     - before
     - after
   * - dcoh_1250, design and bench (0.8 ns)
     - 17 of 18
     - 18 of 18
   * - patched copy at 0.75 and 0.7 ns, design and bench
     - not run by sign-off
     - 18 of 18 each
   * - dcoh, lock to mutants
     - as recorded
     - bench 18 of 18, coverage 99.2% lines and 97.5% branches, 29 of 30 and 18 of 20 caught (survivors 6, 93, 99)
   * - dcoh_eco1, lock to mutants
     - as recorded
     - bench 18 of 18, coverage 99.2% lines and 97.6% branches, 29 of 30 and 19 of 20 caught (survivors 6, 93)
   * - the twelve runs repeated at 0.8889, 0.8, 0.75 and 0.7 ns, seeds 1 to 8
     - 375 of 384 (1.1), 237 of 240 with seeds 1 to 5 (1.0)
     - 384 of 384 (1.1), 384 of 384 (1.0)

The bench figures of dcoh and dcoh_eco1 equal their records in ``signoff.csv``. The gate simulation of both, on the
synthesised and the final netlists of the layouts rebuilt in run 10, passed 24 of 24 each with the new testbench
(``--only gatesim``), so the master's finer time precision changes nothing there.

Not covered
-----------

* The simulator used by sign-off could not be made to change its order of events by a bound probe, so the two orders
  were reached by the delay and the event form of the falls in reset_on_edge. The four-state simulator of
  ``tools/tools.mk`` ran the link and fabric reset runs at the four periods as a second order of events.
* Test code that reads the model right after a clock edge still sees its state one edge late in some orders. Its
  limits are 1 us or more, so only an event at the limit itself could change a verdict.
* The host reads test_mode at its clock edges. test_mode changes only while the checks are off.
