Release 1.4
===========

Run 18 is the release run of 1.4: ``make signoff`` on a clean checkout of commit 60feba0 builds the five
configurations (release 1.0, ECO 1 on its routed database, the 1.25 GHz grade, the compact derivative and ECO 2 on the
derivative's final DEF), runs the project's own checks on each layout and the sign-off command on each. It ran on a
machine of 15 cores and 47 GB with an empty build folder under /var/cache and the folder of locked limits beside the
checkout, the flow's stages pinned to eight threads, ``SIGNOFF_JOBS=6`` and three lines at once
(``SIGNOFF_PARALLEL``).

Calls
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - call
     - commit
     - result
   * - 1. ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release SIGNOFF_FLAGS_DCOH=--release`` on a clean checkout
     - 60feba0
     - All five layouts built by minute 29 (ECO 2's stage, GDS and feed points included). Then the own checks of all
       five layouts, beside **SIGNOFF PASS dcoh_compact** (30 passed), **SIGNOFF PASS dcoh_1250** (30 passed),
       **SIGNOFF PASS dcoh** (30 passed) and **SIGNOFF PASS dcoh_eco1** (31 passed), each with the release bars, held
       to its record and with the lock check. Then **SIGNOFF PASS
       dcoh_compact_eco2** (31 passed) with the release bars, held to its record of run 17, frozen 19 of 19 and the
       four cell figures at 0. Exit 0 after 4 h 36 min 39 s (16,599 s).
   * - 1b. ``signoff run signoff/dcoh_compact_eco2.toml -j 6 --release`` in the same folder, into a folder of its
       own, started by hand beside call 1 once ECO 2's layout stood, in case call 1 ended after the session
     - 60feba0
     - **SIGNOFF PASS dcoh_compact_eco2** (31 passed) with the release bars, held to its record of run 17 (23 of 23
       items), with the lock check, ``[frozen]`` 19 of 19 and the goals 6 of 6: cells_added, cells_removed,
       cells_moved and cells_resized 0, nets_rerouted 11; exit 0 in 85 min
   * - CI on a second clean checkout, beside call 1's flows
     - 60feba0
     - ``env -u HOME .ci/run``: 9 of 9 steps passed in 14 min 57 s (897 s)

The used memory of the machine peaked at 45.8 GB at 20:40 (sampled every 30 s), with three sign-off runs and the own
checks side by side; call 1b ran beside the last two of them and added no new peak. A second call of ``make
signoff-flows`` in the same folder (call 2, the stage part of a second ``make signoff``) ran no
stage: no flow, synthesis, ECO or GDS line, exit 0 in under two minutes, and every final file's SHA-256 unchanged.

Files
-----

SHA-256 of the final layouts after call 1. 1.0's, 1.1's, the grade's and the derivative's equal run 16's; ECO 2's
equal run 17's.

==================================  ================================================================
file                                SHA-256
==================================  ================================================================
1.0 ``eco/final.def``               aa25f88a1ab0b727ff3bffa43eab40a8f11ac95c9cc4b2208837c13ae8552570
1.0 ``gds/dcoh.gds``                9bdec6c4c7cabf9ebca41f7a87cefff459e7d0200804eddea884dd07ae821d6b
1.1 ``eco1/final.def``              475cd402235503f16d1ccd22f85f1c4aa18dcf0b04aaf1c0fc10fb98c2f65883
1.1 ``eco1/dcoh.gds``               4da5d2b05343a9551d2f7bed47a445414c6ed016d29665991b1e0d344d6d6005
grade ``g1250/eco/final.def``       c2064167b1bf9e9a669346a938e9e74b02ab7f1d8cf96024cafb71088b2daaa5
grade ``g1250/gds/dcoh.gds``        b619cca979772895b5113509dc36e7524347e008a617441f2ddaf90045305a65
1.3 ``compact/eco/final.def``       f4cc514844b1c682abaac50bb6ae208bee4aaf4387bcf96026ee110eb725df55
1.3 ``compact/gds/dcoh.gds``        5afc39bffdf11823ee225409bdb16fd68b3281bc40ef6685cd6eefdc388ba841
1.4 ``compact_eco2/eco/final.def``  258258df064c1b85c4d324883fb57f8a4e275a1964c19f81fb7fcb7bf501754d
1.4 ``compact_eco2/gds/dcoh.gds``   4e0d9d77b3a7fcaad25225b73fd43bd613b55351d30f6c1ed374046b4b449900
==================================  ================================================================

Own checks of ECO 2 in call 1
-----------------------------

::

   masks: 4 of 42 layers differ: M2 drawing, V1 drawing, V2 drawing, M3 drawing
   check_spares: pass, 73 groups, 1.66% of the cells, worst register 12.78 um from a group, 4 used
   PASS outline, all 1508 pins and 14 obstruction shapes equal, shapes, layers, directions and uses included
   PASS four-state scan run on rtl in 1 s
   PASS four-state scan run on build/compact_eco2/eco/final.v in 9 s
   eco2 bench entry_link on release13: BENCH FAIL, as expected
   XCHECK PASS: 420 samples of the control outputs, none unknown

Scan shift 8 of 8 and capture pulses 86 of 86 on ECO 2's routed netlist, and its test-mode power as in run 17.

Not run or open
---------------

* Call 1 ran each configuration's sign-off once; the whole second ``make signoff`` was not run. Call 2 is only its
  stage part.
* ``make check-cases`` ran on ECO 2's four cases in run 17's folder (4 passed), not on the whole set in the release
  folder.
* The four-state scan run covers the bench's own scan sequence only (run 17).
