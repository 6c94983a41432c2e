Trial synthesis and the tracker count
=====================================

The plan sets ``TRACKERS`` once, after the first synthesis, to the value whose cell count comes nearest 48,000, within
the accepted range of 48 to 80. The requirement it serves is one line per fabric cycle (64 GB/s) while GO_WritePull
returns within as many cycles as there are trackers. We synthesized the full RTL (commit 058bf9f) at three counts and
measured the sustained rate at each with a GO latency equal to the count.

Cell counts
-----------

Synthesis at SS with registers kept by name, before scan (the project's synthesis script, one parameter changed):

========  ======  =========  ===============================
trackers  cells   registers  area with the SRAMs (um2)
========  ======  =========  ===============================
48        48,802  10,989     9,697
56        53,578
64        58,372  12,477     10,952
========  ======  =========  ===============================

The request tracker alone is about 28,000 cells at 64 (5,800 flops, the enable muxes and two 64 x 46-bit compare arrays).

Sustained rate at L = TRACKERS
------------------------------

A smoke bench of the RTL author (not the project's bench) sent 8,000 single-line writes, one per clk_fab cycle over 1 and
16 streams, with the GO returned exactly L clk_cxl cycles after each D2H Req and credits always present. Keeping up with
the fabric takes about 9,000 clk_cxl cycles plus the drain of about L + 30.

========  ====  ===============  ======================================
trackers  L     clk_cxl cycles   rate
========  ====  ===============  ======================================
48        48    9,235            0.874 lines per clk_cxl cycle, 62.9 GB/s
56        56    9,086            keeps up, with about 0.1% in hand
64        64    9,095            keeps up, with about 1.4% in hand
========  ====  ===============  ======================================

A tracker was busy for L plus about 6 cycles: the registered GO, a staged release, the registered free, reallocation,
a separate issue cycle and the output register. The plan's figure of about 5 cycles did not hold once the pipeline was
registered for 0.889 ns.

Cutting the occupancy
---------------------

Rather than buy the rate with trackers, we took two cycles out of the turnaround. A stream head whose GO arrives on slot 0
with nothing else eligible, no snoop hit marked, no bogus answer waiting and a D2H Data credit in hand is released in the
cycle its GO is taken, and a legal command that matches no flagged tracker is issued in the cycle it is allocated when no
older tracker is ready and two D2H Req credits are held. Every other case keeps the staged path. Counted with the interface's L, the
turnaround went from L + 6 to L + 4 (L + 5 where the staged path is taken).

========  ====  =====================  =====================
trackers  L     before, clk_cxl cycles after, clk_cxl cycles
========  ====  =====================  =====================
48        48    9,235                  9,076 (keeps up)
56        56    9,086                  9,084
64        64    9,095                  9,092
========  ====  =====================  =====================

Synthesis at 48 gave 48,374 cells (area 9,700 um2), and its timing estimate went from 3 ps short of 0.889 ns to 2 ps in
hand. The smoke runs with snoops, illegal writes, GO_ERR and unexpected GOs passed at 48, 56 and 64 as before.

Decision
--------

``TRACKERS`` is 48, the count nearest 48,000 cells, which now meets the rate: 48 / (L + 4) is 0.906 lines per clk_cxl
cycle at L = 48, against the 0.889 that one line per fabric cycle needs. The project's bench gives ``FIGURE write_gbps
64.0`` at L = 48 (test=workload) and the law at L = 72, 96 and 128 (0.634, 0.480 and 0.361 lines per clk_cxl cycle against
0.632, 0.480 and 0.364 from 48 / (L + 4)), all twelve runs passing.
