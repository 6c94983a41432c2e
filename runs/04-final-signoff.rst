Final layout at 48 trackers and its sign-off run
================================================

The 48-tracker RTL (commit 73d07cf, with the die step nearest 52%) went from synthesis to GDS in one make call in 8.5
minutes on eight threads, then through one whole run of the sign-off command (``make BUILD=build/final signoff``, six
jobs, 85 minutes beside other runs). The run ended SIGNOFF FAIL on two items, the static IR drop and the missing run record. Every other
check passed or had nothing to judge.

Flow figures
------------

==============  ============================================================================
synthesis       48,676 cells, 10,994 registers, 9,703 um2 with the SRAMs
floorplan       die 103.68 x 207.36 um, starting utilisation 52.0%
placement       clk_cxl +38.2 ps, clk_fab +99.6 ps (ideal clocks), TNS 0
clock trees     insertion 230 to 285 ps at the registers of both fast clocks, skew 55 ps;
                SRAM read clocks 245 to 303 ps; capture mode gives the same figures
global route    clk_cxl +10.9 ps, clk_fab +23.5 ps, 17 tracks of overflow on 17 gcell edges
                against the capacity less its 25% adjustment, all with free tracks
detailed route  0 markers
ECO             849 cells added, setup +21.0 ps at SS, hold +41.7 ps at SS and +15.3 ps at FF
SRAM inputs     worst hold +15.7 ps at FF in func, shift and capture
SLVT            2.9% of 58,284 cells
==============  ============================================================================

Sign-off
--------

::

  PASS  equiv        6 of 6 items passed
  PASS  crossings    11 of 11 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        63 of 63 items passed
  PASS  routing      6 of 6 items passed
  PASS  bench        18 of 18 items passed
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 16.095 % (at most 3), 113 mV at u_data_ram[2].u_mem (23.35, 108.336)
          fail drop/VSS: 10.693 % (at most 3), 74.8 mV at clkbuf_leaf_3_u_occ_fab_u_mux_clk_out (4.266, 27)
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       27 of 27 items passed
  PASS  constrained  26 of 26 items passed
  PASS  sdc          35 of 35 items passed
  PASS  goals        1 of 1 items passed
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for dcoh: run once with --record, and commit it
  figures: ... synth_cells=48666 die_area_um2=21499 cell_area_um2=8530 power_mw=115.56 setup_slack_ns=0.033507
           hold_slack_ns=0.007184 timed_endpoints=70267 exceptions=18 ...
  SIGNOFF FAIL dcoh (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna, levels, faults

The mutant draw left three survivors, each of which changes nothing that the interface fixes: an inverted copy of the
fabric reset in the link domain, the UQID of D2H Data while valid is low, and a flush wait of 5 cycles in place of 7.

The IR drop is the open item. Of the 115.6 mW that the workload gives, 88.8 mW is in the ten SRAMs: their typical view
charges about 5.9 mW each, and the 3 mW per SRAM of the specification's limits is added on top, where the grid was planned
for 3 mW each. The drop runs from 30 to 100 mV across the whole die, so the grid itself is too thin for this power: the
M8 and M9 straps are 1.6 um wide on a 40 um pitch for each rail, and the cells beside the keep-out are far from any
strap. The next step is a grid sized from this power (wider and denser M8 and M9 straps, more M5 and M7 over the SRAM
columns, straps reaching the strip beside the keep-out) before the feed points are changed.

Other figures that miss a target of the project's own: clk_cxl spreads over 93 ps with the SRAM read clocks (210 to 303 ps
at the slow corner), against 80 ps, because eight read clocks of the western column and ``u_cmd_ram[0]`` arrive up to
24 ps after the registers' mean, where the plan gives them a lead. Their hold is met by buffers. About 4,900 hold buffers
stand in the layout, 8.5% of the cells, most on input ports whose minimum input delay of 0 ps from the mean clock arrival
leaves about 46 ps to repair at FF.

The project's own checks on this layout: the capture-pulse simulation of the final netlist passed 48 of 48 (two PLL
pulses per capture in each domain, none in shift), the scan-shift simulation passed 8 of 8 chains, and the floorplan,
density and SLVT checks passed.

RTL freeze
----------

The RTL is frozen at commit 73d07cf. Synthesis gives 48,676 cells, of which 7,751 um2 after scan insertion, and the ten
SRAMs take 2,809 um2. Over the core less the keep-out at 52% this gives a die of 103.68 x 207.36 um, which
``flow/settings.tcl`` now fixes.
