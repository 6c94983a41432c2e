Repeated sign-off of 1.0 and 1.1 in one build folder
=====================================================

Run 12 shows that ``make signoff`` can be called again in the folder of an earlier call (release review finding of the
1.25 GHz grade's issue): the ECO stage now times on the router's own extraction, so no stage reads what sign-off writes.
It ran on a new machine, in clean checkouts, with the flow's stages pinned to eight threads and ``SIGNOFF_JOBS=12``.

Calls
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - call
     - commit
     - result
   * - 1. ``make signoff`` on a clean checkout
     - a3c7091
     - Release 1.0 from synthesis to GDS in 6 minutes, ECO 1 and its GDS 8 minutes later, the project's own checks on
       both layouts, then **SIGNOFF PASS dcoh** (29 passed, held to its record: record 23 of 23) and **SIGNOFF PASS
       dcoh_eco1** (30 passed, record 23 of 23, frozen 9 of 9). 1 h 48 min in all.
   * - ``make handoff`` in the same folder
     - a3c7091
     - every view written and read back: six timing models, constraints of the three modes, LEF, netlists, parasitics
       and GDS, 0 faults
   * - 2. ``make signoff`` again in the same folder
     - a3c7091
     - no stage ran: no synthesis, layout, ECO or GDS file is newer than the first call, and the first call's final
       files are unchanged (same SHA-256). The own checks ran again (they are not stages), then **SIGNOFF PASS dcoh** (29
       passed) and **SIGNOFF PASS dcoh_eco1** (30 passed), 1 h 50 min beside the two runs below
   * - ``make check-cases`` in the same folder, beside call 2
     - a80f4bd
     - 25 of 26 cases passed. ``ir_map_bad_csv`` could not read sign-off's VDD voltages, because call 2's sign-off had
       just emptied its folder. Run again after call 2, it passed: the map refused the voltage ``-nan`` at line 1000
   * - ``make eco1 gds`` on a second clean checkout
     - a80f4bd
     - release 1.0's and ECO 1's final DEFs equal call 1's byte for byte. The two GDS files differed only in the dates
       of their 272 library and cell records, so the merge now writes no dates (commit fa4218a). Merged again with it
       from this checkout's DEF, 1.0's GDS equals call 3's byte for byte
   * - 3. ``make signoff SIGNOFF_FLAGS_DCOH=--release SIGNOFF_FLAGS=--release`` in the first folder
     - fa4218a
     - only the two GDS merges ran, as their script had changed; then **SIGNOFF PASS dcoh** (29 passed) and
       **SIGNOFF PASS dcoh_eco1** (30 passed), both with the release bars and held to their records, 1 h 48 min beside
       a CI run, which passed 7 of 7 in 17 min 50 s with no home folder (commit 9a9a9a7)

Files
-----

SHA-256 of the final layouts, from sign-off's reports (the DEFs equal in calls 1 to 3), for later rebuilds to compare with:

=========================  ================================================================
file                       SHA-256
=========================  ================================================================
1.0 ``eco/final.def``      aa25f88a1ab0b727ff3bffa43eab40a8f11ac95c9cc4b2208837c13ae8552570
1.1 ``eco1/final.def``     475cd402235503f16d1ccd22f85f1c4aa18dcf0b04aaf1c0fc10fb98c2f65883
1.0 ``gds/dcoh.gds``       9bdec6c4c7cabf9ebca41f7a87cefff459e7d0200804eddea884dd07ae821d6b
1.1 ``eco1/dcoh.gds``      4da5d2b05343a9551d2f7bed47a445414c6ed016d29665991b1e0d344d6d6005
=========================  ================================================================

The GDS digests are those of call 3, with the undated merge. Run 09's and run 10's files were made on an earlier machine
and are not here to compare with; the sign-off figures of calls 1 and 2 equal the records of ``signoff.csv`` (setup
+38.6 ps, hold +16.3 ps for 1.0 and +16.0 ps for 1.1, 85.3 mW, drop 0.88%, bench 64.0 GB/s), as the record check
requires.

Not covered
-----------

* The grade's stages follow the same rule but were not run twice here; run 10 built them once.
* Calls 1 and 2 ran without ``--record`` or ``--release``; call 3 ran with ``--release`` on both. None adds a record.
