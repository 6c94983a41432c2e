1.25 GHz grade: closure and first sign-off
==========================================

Run 13 takes the 1.25 GHz grade from run 10's trial to its first whole sign-off run. It ran in one build folder on
this session's machine, with the flow's stages pinned to eight threads and the sign-off command on eight jobs. The
grade is release 1.1's sources with clk_cxl at 800 ps (``make grade-source``), in release 1.0's outline, pins, macros,
grid and bumps, built by ``make grade-gds`` in ``build/g1250``.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - build
     - change
     - result
   * - 0
     - none: run 10's trial, rebuilt (commit e38d45a)
     - clk_cxl skew 74.4 ps at SS with the memory pins, clk_fab 48.7 ps, as in run 10; Gray pointer paths under the
       800 ps crossing bound only
   * - A
     - review row G1: each link-side Gray pointer bit bounded to 600 ps into clk_fab
     - the bound's paths as below; the ECO stage read +10.5 ps setup at SS and +16.9 ps hold at FF on the router's
       extraction; clk_cxl 74.9 ps, clk_fab 52.8 ps
   * - B
     - clock-tree stage: each memory pin's estimated arrival less 0.4 ps per um of its repeater's wire, and a memory
       clock lead of 0 ps in place of 5 ps
     - clk_cxl 65.4 ps, but clk_fab 82.1 ps, over its 80 ps: the first round of taps priced the wire at 1.1's
       0.7 ps per um against the corrected arrivals, moved 10 repeaters, and two write clocks ended on leaf nets
       31 to 34 ps late. Rejected
   * - C
     - as B, with the tap's wire priced at the 0.3 ps per um that is left after the correction
     - clk_cxl 64.6 ps, clk_fab 78.3 ps (1.7 ps inside): one write clock again on a leaf net, 32 ps late, and three
       read clocks 9 to 14 ps late that the sizing rounds could not bring in. Rejected, and the clock-tree stage kept
       as in 1.1
   * - D
     - as A, and the ECO stage trims memory clock pins on the routed, extracted layout (``memory_clock_trim``)
     - clk_cxl 56.6 ps, clk_fab 52.8 ps, clk_ring 25.8 ps at SS; memory input hold 24.5 ps at FF. Taken

Constraint of review row G1
---------------------------

``scripts/gray_bound.tcl`` (``make grade-gray-bound``) lists every setup path from each pointer's registers at the slow
corner in functional mode on the extracted final layout, and fails unless eight paths of each pointer reach the reading
clock with a required time within the pointer's bound. Arrivals count the data from the launching clock pin, since the
bound ignores clock latency.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - pointer
     - build 0, bound 800 ps
     - build D, bound 600 ps
     - release 1.0's layout, 888.9 ps
   * - ``u_go.cpl_wr_ptr_gray``
     - 8 paths, worst arrival 176.7 ps, required 768.4 ps
     - 8 paths, worst arrival 179.7 ps, required 568.7 ps
     - 8 paths, worst arrival 173.2 ps
   * - ``u_reader.q_free_ptr_gray``
     - 8 paths, 177.8 ps, required 768.8 ps
     - 8 paths, 183.1 ps, required 567.0 ps
     - 8 paths, 158.0 ps
   * - ``u_axi.q_wr_ptr_gray`` (fabric side, 800 ps)
     - 8 paths, 224.3 ps
     - 8 paths, 205.8 ps
     - 8 paths, 206.9 ps

The bound governs its paths (the required times fall by 200 ps) and costs nothing: the paths keep 384 ps of slack.
Sign-off's exceptions check counted 12 exceptions where run 10 had 10, none without a reason and none that matches no
path, and its timing sessions apply both bounds (``timing/func/SS/effective.sdc``: ``set_max_delay
-ignore_clock_latency -from`` the eight registers ``-to [get_clocks {clk_fab}] 0.600000``). The specification had
given 415 and 418 ps for these pointers; those were the registers' slowest paths of any kind, scan links into other
clk_cxl registers counted with their clock latency (417.7 ps on 1.0's layout). ``tests/cases/grade_gray_bound_missing.sh``
shows the report failing on the grade's constraints without the two bounds.

The first build with the bound stopped at the scan swap: the swap makes each register anew, and the timer dropped the
bound with its instances (STA-3294), which the flow's strict mode stops at. The swap now reads no constraints; it
times nothing.

Memory clock skew
-----------------

clk_cxl's window on build A ran from 221.3 ps (earliest arrival at SS, with the early derate) to 296.3 ps (latest,
with the late derate), and its early end was memory read clocks. The registers alone spread over about 57 ps. Five read clocks arrived before every register, each on a
repeater 44 to 64 um from its pin; the five on repeaters within 13 um did not. On build 0 the three long-wire pins had
come out 19 to 29 ps earlier than the clock-tree stage's estimate (lead 6.7 ps there, 29.4 ps routed for u_cmd_ram[1]
on 55 um of wire; 22.8 against -6.5 ps for u_cmd_ram[0] on 69 um; 21.8 against 2.8 ps for u_data_ram[1] on 51 um), and
the seven short ones 1 to 6 ps: the placement estimate prices a repeater wire about 0.4 ps per um above its routed delay.

Resizing the repeaters was not the lever: on build 0, smaller repeaters delayed u_cmd_ram[0]'s read clock by 6 to
58 ps only with a pin slew at SS of 71 to 156 ps, against 60 ps with its BUFx16f. Builds B and C corrected the estimate in the clock-tree stage, and each moved other repeaters onto late
nets (above). Build D leaves the tree as in 1.1 and trims on the routed layout: in the ECO stage, before repair, each
memory clock pin whose late arrival at SS lies before every register of its domain gets a buffer 3 um west of it,
sized among BUFx6f, BUFx4f and BUFx4 (SLVT) towards the registers' mean, and kept only where that brings the pin nearer
the mean and no later than the latest register. ``build/g1250/eco/memory_trim.rpt``::

  pin                        clock     first_ps   mean_ps   last_ps before_ps  after_ps  cell
  u_cmd_ram\[0\].u_mem/rclk  clk_cxl      284.5     289.9     296.1     268.4     287.0  BUFx6f_ASAP7_75t_SL
  u_cmd_ram\[0\].u_mem/wclk  clk_fab      243.2     248.2     256.1     241.2     241.2  none, 262.1 ps with BUFx6f_ASAP7_75t_SL
  u_cmd_ram\[1\].u_mem/rclk  clk_cxl      284.5     289.9     296.1     258.4     287.1  BUFx4f_ASAP7_75t_SL
  u_cmd_ram\[1\].u_mem/wclk  clk_fab      243.2     248.2     256.1     240.9     250.0  BUFx6f_ASAP7_75t_SL
  u_data_ram\[1\].u_mem/rclk clk_cxl      284.5     289.9     296.1     268.9     285.8  BUFx6f_ASAP7_75t_SL
  u_data_ram\[1\].u_mem/wclk clk_fab      243.2     248.2     256.1     239.4     239.4  none, 260.3 ps with BUFx6f_ASAP7_75t_SL
  u_data_ram\[2\].u_mem/rclk clk_cxl      284.5     289.9     296.1     269.5     286.7  BUFx6f_ASAP7_75t_SL
  u_data_ram\[2\].u_mem/wclk clk_fab      243.2     248.2     256.1     241.9     241.9  none, 262.4 ps with BUFx6f_ASAP7_75t_SL
  u_data_ram\[3\].u_mem/rclk clk_cxl      284.5     289.9     296.1     268.9     285.8  BUFx6f_ASAP7_75t_SL
  u_data_ram\[3\].u_mem/wclk clk_fab      243.2     248.2     256.1     240.1     240.1  none, 262.4 ps with BUFx6f_ASAP7_75t_SL

A first version of the trim buffered every early pin, which took four write clocks 14 ps past the mean and past the
latest clk_fab register; the rule that keeps a buffer only where it helps came before build D's figures.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure, routed, extracted
     - build A
     - build D
     - limit
   * - clk_cxl skew SS / FF
     - 74.9 / 48.3 ps
     - 56.6 / 40.8 ps
     - 80 ps
   * - clk_fab skew SS / FF
     - 52.8 / 32.1 ps
     - 52.8 / 31.3 ps
     - 80 ps
   * - clk_cxl insertion SS
     - 296.3 ps
     - 296.5 ps
     - 350 ps
   * - memory input hold FF, worst (any mode)
     - 24.5 ps (u_cmd_ram[0] wdata_in[47])
     - 24.5 ps (u_data_ram[0] wdata_in[50])
     - 10 ps
   * - read address hold FF, trimmed memories
     - 59.5 to 79.2 ps
     - 56.0 to 75.0 ps
     -

Functional and capture mode give the same figures. Release 1.0 and 1.1 do not trim (``memory_clock_trim`` is 0 in
``flow/settings.tcl``) and rebuilt byte for byte with the new ECO stage (SHA-256 of run 12).

Sign-off of build D
-------------------

``signoff run signoff/dcoh_1250.toml --record`` on eight jobs, 53 minutes (commit e213237 with the record below not yet
committed)::

  PASS  slack        63 of 63 items passed, 983 s
  PASS  clocks       27 of 27 items passed, 3155 s
  PASS  sdc          35 of 35 items passed, 3160 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=91.06 period_ns=0.8 setup_slack_ns=0.012384 hold_slack_ns=0.008083 timed_endpoints=70288 exceptions=12 ...
  SIGNOFF PASS dcoh_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check that applies passed, 29 of them: lock, design, bench (18 of 18), coverage, mutants, gatesim (24 of 24),
size, equiv (11,000 registers, 663 outputs), rtl, structure, crossings, placement, macros, grid, routing, power, ir,
drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt and goals (21,499 um2,
64 GB/s). Frozen, antenna, levels and faults do not apply, and the record was written, not compared.

* Worst setup +12.4 ps at SS in func and capture, h2d_req_address[24] to u_snoop.snoop_address[116], a link input into
  one of the four snoop address copies (run 10's untuned layout: +20.9 ps on the same class). +123.1 ps at TT.
* Worst hold +8.1 ps at FF in shift, ring_in_hop[2] to u_ring.in_hop[2], a ring input against clk_scan (run 10:
  +11.7 ps on the ring inputs in shift); +15.0 ps at FF in func and capture, a scan link in u_d2h.
* Power 91.06 mW on the workload at TT, against 85.30 mW for 1.1; static drop 0.92% on VDD and 0.93% on VSS (limit 3%).
* Port skew of clk_cxl's port registers 4.6 ps at SS (limit 40 ps), clock pin slew 30.4 ps at TT (limit 60 ps).
* 48,841 cells without buffers and ties (49,029 after synthesis); 57,634 cells in the final layout, SLVT 2.04%.
