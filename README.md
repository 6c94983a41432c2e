# Beaver-DCOH

Beaver-DCOH is the CXL.cache write-request agent of one x16 port of a coherent accelerator. It takes full-line AXI4 writes
from the accelerator fabric (16 streams, 512-bit data) on clk_fab, holds them in ten two-clock SRAMs, and sends each line to
the host as ItoMWr or WrCur on clk_cxl (1.125 GHz), out of order, with per-stream commit order for D2H Data and the AXI
responses, snoop replay, and two GO_WritePull slots per cycle. It is one flat hard block, `dcoh`, in ASAP7: 48 trackers,
about 48,400 cells and ten `fakeregfile_128x64` macros, with functional, scan shift and at-speed capture modes and four
clocks.

![Routed layout: the two SRAM columns, the keep-out at the south-west corner and the M8/M9 supply straps](doc/layout.png)

## Targets and results

Version 1.1 is commit 733ac36 (tag v1.1): release 1.0, commit 7061167 (tag v1.0), with one functional ECO, after
which STATUS bit 0 reads 0 through a link reset. Tags do not travel with a clone of the main branch, so the commits
name the releases.
Its release run (run 09, runs/09-release-1.1.rst) rebuilt release 1.0 from a clean checkout, applied the ECO to the
routed database and ran the project's own checks on both layouts and the sign-off command on both: **SIGNOFF PASS**
for dcoh with the release bars, held to its 1.0 record, and **SIGNOFF PASS** for dcoh_eco1, recorded and then run
again with the release bars. Nothing is open.
The design is signed off at its targets. The figures below are 1.1's, from that run and its own checks.

| target | required | measured | by |
|---|---|---|---|
| clk_cxl, 1.125 GHz, 25 ps setup uncertainty | slack >= 0 | met in func, shift and capture at SS, TT and FF: worst setup +38.6 ps (63 of 63 slack items) | sign-off |
| clk_fab 1.0 GHz, clk_ring 200 MHz, clk_scan 100 MHz | slack >= 0 | met | sign-off |
| hold, 8 ps uncertainty, FF | slack >= 0 | met, worst +16.0 ps (1.0: +16.3 ps); SRAM inputs +20.1 ps at FF in every mode | sign-off; `make cts` |
| port delays 400 / 440 / 2000 ps | as locked | met, counted from the mean clock arrival | sign-off sdc, clocks |
| skew within each domain, SRAM clock pins included | <= 80 ps | clk_cxl 75.3 ps, clk_fab 47.9 ps, clk_ring 25.4 ps at SS (46.7, 33.0, 15.3 at FF), func and capture | `make eco1-checks` |
| insertion from the pin, controller included | <= 350 ps | clk_cxl 297 ps, clk_fab 241 ps, clk_ring 135 ps at SS | `make eco1-checks` |
| starting utilisation | 52% | 51.9% at the floorplan, the die fixed at freeze (103.68 x 207.36 um, 21,499 um2 against the 21,500 goal) | `make checks`, sign-off goals |
| SLVT cells | <= 32% | 3.96% of 57,256 cells | `make eco1-checks` |
| static IR drop per rail | <= 3% | VDD 0.75%, VSS 0.88% at 85.3 mW (SRAMs at their view's 5.9 mW each, not 3 mW) | sign-off ir, power |
| throughput at GO latency = 48 | 64 GB/s | 64.0 GB/s | bench, test=workload |
| snoop to D2H Rsp | <= 4 cycles | 3 | bench |
| GO_WritePull to D2H Data | <= 5 cycles | 3 (direct) or 4 | bench |
| STATUS bit 0 through a link reset (ECO 1) | 0 from a stated edge until the first snapshot after the reset | 0 from the second clk_ring edge after the fall at ten phases; the first snapshot by edge 7 after the rise | bench, test=reset_link |
| ECO 1 frozen | goals of the plan | 8 cells added, 0 removed, 0 resized, 0 moved, 15 nets rerouted (at most 16); ports, pins, pin order, outline, placement and M8, M9 unchanged | sign-off frozen, goals |
| capture pulses on the routed netlist | 2 per capture at the PLL period, none in shift | 86 of 86 windows, both controllers, shortest and longer gaps | `make eco1-checks` |
| scan shift through every chain | all chains | 8 of 8 chains (1,528 x 5, 1,502 x 2, 334) | `make eco1-checks` |
| control outputs after reset, four states | none unknown | none unknown in 420 samples | `make eco1-checks` |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules) | sign-off |
| bench, coverage, mutants, gate simulation | pass | 18 of 18; coverage 3 of 3; 29 of 30 and 19 of 20 caught (survivors 6 and 93); 24 of 24 | sign-off |
| cells | about 48,000 | 48,384 after synthesis of 1.0; 57,256 placed with buffers, hold cells and taps, 8 of them from ECO 1 | sign-off size, placement |

The SRAMs have a typical-only timing view and no layout in the kit, so every figure that passes through them (timing,
power, IR drop) is an estimate. The run records in `runs/` give the paths, causes and fixes behind these figures.

## Changes since 1.0

- ECO 1: a synchroniser of rst_cxl_n on clk_ring and a flag set at the ring node's first snapshot after the reset hold
  STATUS bit 0 at 0 through a link reset (interface, Register ring; review rows H3 and E1 to E6). The RTL and
  testbench change is a patch (`eco/eco1.patch`) that make applies to a copy of the sources; the layout change is one
  stage on the released routed database (`eco/eco1.tcl`): 8 cells added in free sites, none moved, 15 nets rerouted.
  `signoff/dcoh_eco1.toml` is its configuration, with a `[frozen]` table against the released layout and the plan's
  goals.
- An assertion in the patched RTL holds each crossing Gray pointer to one bit per edge while its reader is out of
  reset. The testbench checks STATUS in every run, and its credit model and the interface now agree with the block
  on the first cycle after a link reset (one cycle that the interface had wrong since 1.0).
- The hand-off timing models are compared with flat timing in every mode and corner (`make handoff-compare`), and
  power and static drop in shift and capture are estimated (`make test-mode-power`); both are in the integration
  notes.

## Speed grade 1.25 GHz

A faster grade runs clk_cxl at 800 ps with every other limit unchanged (`signoff/dcoh_1250.toml`, with the locked
`signoff/dcoh_1250.limits.toml`). It is built from 1.1's sources without change, in the same outline, pins and bumps,
by the same stages with its own constraints (`constraints/grade_1250/`) in `build/g1250`. Its testbench runs at 800 ps
in CI. The trial (run 10, runs/10-grade-1250-trial.rst) met 800 ps in every path class at placement with 1.1's
settings. The same flow, untuned, routed it, and the sign-off command's timing groups alone passed on that layout
(+20.9 ps setup, +11.7 ps hold). The plan, its budgets and the review rows G1 to G3 are in the specification (1.25 GHz
grade) and the design review. The grade is not closed or signed off.

## Changes since 1.1

- The testbench counts a reset pin that falls exactly on a clock edge after that edge, whatever the simulator's order
  of events, and a new directed case (test=reset_on_edge, in the link reset run) drops rst_cxl_n and rst_fab_n on
  clk_cxl and clk_fab edges in mid-traffic. The interface's reset table now gives the edges: D2H outputs are sampled
  low from the third clk_cxl edge after the fall (run 11). The RTL is unchanged, and ECO 1's patch was rebased with
  its RTL sections byte for byte.
- The ECO stage times on the router's own extraction, so no stage reads what sign-off writes, and the GDS merge
  writes no dates, so the same layout gives the same file (run 12).
- The 1.25 GHz grade's sources, constraints, configuration, trial and plan (above).

## Status

- `signoff/pending` is empty: nothing is open. Release 1.0 stays buildable from commit 7061167, and `make` still
  rebuilds its database exactly (the 1.0 final DEF of run 09 equals run 08's; run 12 gives the SHA-256 of 1.0's and
  1.1's final DEFs and GDS for later rebuilds to compare with).
- `make signoff` repeats in one build folder (run 12): called a second time it ran no stage, and both configurations
  passed again; a third call, after the GDS merge changed, remade only the two GDS files and passed both with the
  release bars.
- Open weaknesses, each listed in the run records or the review table:
  - Survivor 6 of the mutant draw still lives. The Gray pointer assertion catches its mutation on the RTL, but the
    design that the draw simulates carries no assertion. Survivor 93 is equivalent at the ports as in 1.0, and 1.0's
    survivor 99 is caught in 1.1 only by a testbench self-check.
  - The testbench avoids a reset rise exactly on a clock edge, which the interface does not define. Its edge check
    of the D2H outputs is shown failing for a model that expects them low one edge early and for a block that clears
    them one edge late (`tests/cases/`). A block that clears them earlier is not looked for.
  - The counters are not held through a link reset, and after a ring reset alone reads in the first eight clk_ring
    cycles can return the snapshot from the start of that reset.
  - The test-mode power is an estimate from simulation activity, not from a pattern set.
  - The hand-off models are up to 10 ps optimistic for hold at inputs behind long wires and cannot hold the reset
    pins' bound. No top level has been built with the views.
  - The SRAM figures are estimates, and clk_cxl's skew of 75.3 ps leaves 4.7 ps to the 80 ps target.
  - In the four-state simulator of `tools/tools.mk`, test=scan fails on 1.0 and 1.1 alike: each clock controller's
    pulse counter has no reset and starts unknown, and a four-state count-down never leaves the unknown value. In
    silicon, and in Verilator where sign-off runs the testbench, the counter reaches zero within three PLL edges of
    functional mode. The testbench has no run that shows this in four states.

## Using it

- `make ci` is the test command; `.ci/run` calls it. It runs the sign-off command's lock, design, bench, coverage and
  mutant checks of release 1.0, the lock, design and bench checks of ECO 1 on the patched copy and of the 1.25 GHz
  grade on the same copy at 800 ps, the flow through placement, the floorplan and scan checks, equivalence of the
  placed netlist with the RTL, and the early sign-off on the placed DEF, and ends with a line of passed and failed
  steps. ECO 1's coverage and mutants are left to
  `make signoff`, to keep CI near 20 minutes. On a clean clone with no home folder, CI passed its 7 steps in 16 min
  50 s at commit 957b46f, the grade's step in 107 s, and in 17 min 50 s at commit 9a9a9a7 beside a sign-off run.
- `make signoff` rebuilds release 1.0 from a clean checkout to GDS, applies ECO 1 to its routed database, runs the
  project's own checks on both layouts (floorplan, density, SLVT, grid drop, clock check, capture pulses, scan shift,
  four-state reset) and then the sign-off command on each: `signoff/dcoh.toml`, held to its 1.0 record, and
  `signoff/dcoh_eco1.toml`. `SIGNOFF_FLAGS` goes to the second (`--record`, `--release`) and `SIGNOFF_FLAGS_DCOH`
  to the first.
- `make handoff` and `make eco1-handoff` write and read back the hand-off views of 1.0 and 1.1; the second also holds
  1.1's abstract to 1.0's pins and outline. `make handoff-compare` (with `HANDOFF=build/eco1/views/handoff` for 1.1)
  compares the timing models with flat timing, and `make test-mode-power` estimates power and drop in shift and
  capture. `make check-cases` shows each own check failing on its bad input (`tests/cases/`). `make model` runs the
  protocol models (outside CI; needs Debian's `rumur`).
- Stages: `synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `gds`, `handoff`, then `eco1` (the patched copy, its
  synthesis as the equivalence reference, the ECO stage, GDS and bumps). Each saves a database under `build/` and runs
  again only when the content of its inputs changes, and no stage reads what sign-off writes, so `make signoff` can be
  called again in the same folder. Pictures: `layout-picture`, `eco1-picture`, `ir-maps`.
- The grade: `grade-source` (the patched copy with clk_cxl at 0.8 ns), then any target as `grade-TARGET`
  (`grade-synth`, `grade-place`, `grade-cts`, `grade-handoff`, `grade-capture-pulses NETLIST=build/g1250/eco/final.v`,
  ...), and `grade-trial` for the slack by path class.

The project needs the sign-off command `signoff` (configurations `signoff/dcoh.toml`, `signoff/dcoh_eco1.toml` and
`signoff/dcoh_1250.toml`, each with the specification's limits in the `.limits.toml` of its name), the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, ImageMagick and `patch`. The synthesis,
place-and-route, simulation and equivalence tools, and everything that names them, are in `tools/`
(`tools/README.rst` lists their versions and the steps each runs).

## Where things are

| folder | content |
|---|---|
| `rtl/` | release 1.0's RTL, one module per file; `sim/` the SRAM model and cell models for the project's own simulations |
| `eco/` | ECO 1: the patch to the RTL and testbench, the script that applies it to a copy, and the layout stage |
| `tb/` | release 1.0's self-checking testbench, its reference model and the host rule monitors |
| `model/` | Murphi models of the snoop, GO and replay rules |
| `constraints/` | SDC by clock and interface, and one file per mode (`func`, `shift`, `capture`); `grade_1250/` the grade's clocks, crossing bounds and modes |
| `flow/` | one script per stage, in OpenROAD commands; `scripts/` the project's own checks, hand-off readings and pictures |
| `signoff/` | sign-off configurations of 1.0, ECO 1 and the 1.25 GHz grade, the locked limits and the bumps |
| `tests/cases/` | bad inputs that make each of the project's own checks fail |
| `doc/` | specification, interface, design review, integration notes; `grid.png`, `ir_vdd.png`, `ir_vss.png` and `eco1.png` |
| `runs/` | the run table, the records of runs that decided something, and `signoff.csv`, the recorded sign-off figures |
