# Beaver-DCOH

Beaver-DCOH is the CXL.cache write-request agent of one x16 port of a coherent accelerator. It takes full-line AXI4 writes
from the accelerator fabric (16 streams, 512-bit data) on clk_fab, holds them in ten two-clock SRAMs, and sends each line to
the host as ItoMWr or WrCur on clk_cxl (1.125 GHz), out of order, with per-stream commit order for D2H Data and the AXI
responses, snoop replay, and two GO_WritePull slots per cycle. It is one flat hard block, `dcoh`, in ASAP7: 48 trackers,
about 48,400 cells and ten `fakeregfile_128x64` macros, with functional, scan shift and at-speed capture modes and four
clocks.

![Routed layout: the two SRAM columns, the keep-out at the south-west corner and the M8/M9 supply straps](doc/layout.png)

## Targets and results

Version 1.0 is commit 7061167. Its release run (run 08, runs/08-release.rst) rebuilt every stage from a clean
checkout, wrote and read back the hand-off views, and ended **SIGNOFF PASS** with the release bars and nothing open.
The design is signed off at its targets. The figures below are that run's and its own checks', and run 07's recorded
run gave the same.

| target | required | measured | by |
|---|---|---|---|
| clk_cxl, 1.125 GHz, 25 ps setup uncertainty | slack >= 0 | met in func, shift and capture at SS, TT and FF: worst setup +38.6 ps (63 of 63 slack items) | sign-off |
| clk_fab 1.0 GHz, clk_ring 200 MHz, clk_scan 100 MHz | slack >= 0 | met | sign-off |
| hold, 8 ps uncertainty, FF | slack >= 0 | met, worst +16.3 ps; SRAM inputs +20.1 ps at FF in every mode | sign-off; `make cts` |
| port delays 400 / 440 / 2000 ps | as locked | met, counted from the mean clock arrival; port registers within 5.2 ps of the mean in func and capture | sign-off sdc, clocks |
| skew within each domain, SRAM clock pins included | <= 80 ps | clk_cxl 75.3 ps, clk_fab 47.9 ps, clk_ring 24.9 ps at SS (46.7, 33.0, 15.1 at FF), func and capture | `make clock-check` |
| insertion from the pin, controller included | <= 350 ps | clk_cxl 297 ps, clk_fab 241 ps, clk_ring 134 ps at SS | `make clock-check` |
| starting utilisation | 52% | 51.9% at the floorplan, the die fixed at freeze (103.68 x 207.36 um, 21,499 um2 against the 21,500 goal) | `make checks`, sign-off goals |
| SLVT cells | <= 32% | 3.97% of 57,248 cells | `make checks` |
| static IR drop per rail | <= 3% | VDD 0.75%, VSS 0.88% at 85.3 mW (SRAMs at their view's 5.9 mW each, not 3 mW) | sign-off ir, power |
| throughput at GO latency = 48 | 64 GB/s | 64.0 GB/s | bench, test=workload |
| snoop to D2H Rsp | <= 4 cycles | 3 | bench |
| GO_WritePull to D2H Data | <= 5 cycles | 3 (direct) or 4 | bench |
| capture pulses on the routed netlist | 2 per capture at the PLL period, none in shift | 86 of 86 windows, both controllers, shortest and longer gaps | `make capture-pulses` |
| scan shift through every chain | all chains | 8 of 8 chains (1,528 x 5, 1,502 x 2, 332) | `make scan-shift` |
| control outputs after reset, four states | none unknown | none unknown in 420 samples | `make xcheck` |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules) | sign-off |
| bench, coverage, mutants, gate simulation | pass | 18 of 18; 99.2% of lines, 97.5% of branches; 29 of 30 and 18 of 20 caught; 24 of 24 | sign-off |
| cells | about 48,000 | 48,384 after synthesis, 57,248 placed with buffers, hold cells and taps | sign-off size, placement |

The SRAMs have a typical-only timing view and no layout in the kit, so every figure that passes through them (timing,
power, IR drop) is an estimate. The run records in `runs/` give the paths, causes and fixes behind these figures.

## Status

- RTL freeze is at commit 73d07cf; the one later RTL change is the guard on the D2H data path's tracker reads, which the
  equivalence review asked for (48,394 cells in the flow's synthesis).
- Closed in this round: the static IR drop (16.1% and 10.7% in run 04, now under 1%, from a grid sized in the
  specification), the SRAM clock spread (93 ps, now 75.3 ps), hold repair with the kit's delay cells (4,823 cells,
  402 um2 in run 04, now 3,890 cells, 266 um2), the fabric strip sized from its clock domain, a strict equivalence step,
  three host and integration rules with bench monitors, the tester's capture sequence, and the hand-off views.
- `signoff/pending` is gone: nothing is open. Weaknesses that no check covers are listed in the run records and the
  review table (`doc/design_review.rst`), among them the three surviving mutants, each equivalent at the ports as the
  interface defines them (runs/07-recorded-signoff.rst).

## Using it

- `make ci` is the test command; `.ci/run` calls it. It runs the sign-off command's lock, design, bench, coverage and
  mutant checks, the flow through placement, the floorplan and scan checks, equivalence of the placed netlist with the
  RTL, and the early sign-off on the placed DEF, and ends with a line of passed and failed steps. On a clean clone of
  the release it passed all five steps in 14 minutes.
- `make signoff` rebuilds everything from a clean checkout to GDS, runs the project's own checks (floorplan, density,
  SLVT, grid drop, clock check, capture pulses, scan shift, four-state reset) and then the sign-off command;
  `SIGNOFF_FLAGS=--release` applies the release bars. `make handoff` writes and reads back the hand-off views.
  `make check-cases` shows each own check failing on its bad input (`tests/cases/`). `make model` runs the protocol
  models (outside CI; needs Debian's `rumur`).
- Stages: `synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `gds`, `handoff`. Each saves a database under `build/`
  and runs again only when the content of its inputs changes. Pictures: `layout-picture`, `ir-maps`.

The project needs the sign-off command `signoff` (configuration `signoff/dcoh.toml`, the specification's limits in
`signoff/dcoh.limits.toml`), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, KLayout
and ImageMagick. The synthesis, place-and-route, simulation and equivalence tools, and everything that names them, are
in `tools/` (`tools/README.rst` lists their versions and the steps each runs).

## Where things are

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file; `sim/` the SRAM model and cell models for the project's own simulations |
| `tb/` | the self-checking testbench, its reference model and the host rule monitors |
| `model/` | Murphi models of the snoop, GO and replay rules |
| `constraints/` | SDC by clock and interface, and one file per mode (`func`, `shift`, `capture`) |
| `flow/` | one script per stage, in OpenROAD commands; `scripts/` the project's own checks, hand-off readings and pictures |
| `signoff/` | sign-off configuration, the locked limits and the bumps |
| `tests/cases/` | bad inputs that make each of the project's own checks fail |
| `doc/` | specification, interface, design review, integration notes; `grid.png`, `ir_vdd.png` and `ir_vss.png` |
| `runs/` | the run table, the records of runs that decided something, and `signoff.csv`, the recorded sign-off figures |
