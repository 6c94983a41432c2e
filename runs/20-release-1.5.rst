Release 1.5
===========

Run 20 is the release run of commit 385d0e3: ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` on a clean clone
in an empty build folder, on the machine of run 19, beside nothing else but the writing of run 19's record.

It built release 1.0, the grade and the derivative to GDS as the frozen starts, then release 1.5's three layouts,
and ran the own checks of all three (``eco3-all-checks``) beside the three sign-off runs, two lines at once:

::

   SIGNOFF PASS dcoh_eco3: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS dcoh_1250_eco3: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS dcoh_compact_eco3: 30 passed; not applicable: lock, antenna, levels, faults
   Elapsed (wall clock) time (h:mm:ss or m:ss): 2:17:58
   Maximum resident set size (kbytes): 10426904
   Exit status: 0

Each run held its figures to run 19's record (record 23 of 23 items); setup, hold and power came out as in run 19
(+44.3, +4.9 and +41.8 ps; +10.4, +7.9 and +16.4 ps; 85.46, 90.91 and 85.18 mW). The final DEF and GDS of each layout
are byte for byte those of run 19 (SHA-256 ``08321321...`` and ``c9471a02...`` at 1.125 GHz, ``6f8125e4...`` and
``0439eadf...`` in the grade, ``c22dbc83...`` and ``b06b1ff9...`` in the derivative).

The clone stood outside the project's usual folder, so the sign-off command found no locked limits beside it and
gave the lock check N/A. The lock check passed in run 19's runs and in CI (below), on the same commit's files.

CI (``env -u HOME .ci/run``) on a clean clone of e0ef80c, the commit before 385d0e3, which differs from it only in
the record: 7 of 7 in 7 min 37 s. The release's mutant draws caught 29 of 30 and 19 of 20 in each configuration.

Not run: the second ``make signoff`` in the same folder, and ``make check-cases``.
