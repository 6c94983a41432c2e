# Beaver-DCOH

Beaver-DCOH is the CXL.cache write-request agent of one x16 port of a coherent accelerator. It takes full-line AXI4 writes
from the accelerator fabric (16 streams, 512-bit data) on clk_fab, holds them in ten two-clock SRAMs, and sends each line to
the host as ItoMWr or WrCur on clk_cxl (1.125 GHz, or 1.25 GHz in its faster grade), out of order, with per-stream commit order for D2H Data and the AXI
responses, snoop replay, and two GO_WritePull slots per cycle. It is one flat hard block, `dcoh`, in ASAP7: 48 trackers,
about 48,400 cells and ten `fakeregfile_128x64` macros, with functional, scan shift and at-speed capture modes and four
clocks.

## Release 1.4

Release 1.4 is commit 60feba0. It adds **ECO 2**, a metal-only change on release 1.3's compact derivative: each clock
controller's pulse counter is cleared on every PLL edge while `test_mode` is low, so the counter is known at test-mode
entry, no PLL pulse reaches a domain between entry and the first capture, and the bench's scan run passes in the
four-state simulator (specification, ECO 2; review rows T1 to T6). Four spare AND gates of the groups `spare_occ_cxl`
and `spare_occ_fab` beside the counters take the change; no cell is added, removed, moved or resized, and every other
net keeps its wires (`signoff/dcoh_compact_eco2.toml`, `make compact-eco2`, doc/eco2.png).

**Masks that change: V1, M2, V2 and M3.** Every other layer of release 1.3's GDS, M1 and the base layers included, is
unchanged (layer-by-layer comparison, run 17).

ECO 2 gave **SIGNOFF PASS** with its record, with cells_added, cells_removed, cells_moved and cells_resized at 0 and
nets_rerouted 11, the changed nets alone (run 17, runs/17-eco2.rst). Its release run (run 18,
runs/18-release-1.4.rst) built all five configurations from a clean checkout of 60feba0 with `make signoff` and gave
**SIGNOFF PASS** for dcoh, dcoh_eco1, dcoh_1250, dcoh_compact and dcoh_compact_eco2, each with the release bars, held
to its record and with the lock check, in 4 h 37 min; the project's own checks passed on all five layouts, and ECO 2's
four-state scan run passed on its RTL and routed netlist. The four earlier configurations' final DEF and GDS equal
run 16's. CI passed 9 of 9 on a clean clone with no home folder in 14 min 57 s. The whole second `make signoff` was
not run.

![ECO 2: the spare groups beside the two clock controllers (green), the pulse counters (yellow) and the rewired nets (cyan)](doc/eco2.png)

## Release 1.3

Release 1.3 is commit 7d34698 (tag v1.3). It adds the **compact derivative** to release 1.2's two grades: release 1.1
in an outline of 94.77 x 189.54 um (17,962.7 um2, 16% below 1.0's 21,499 um2) with the same keep-out, pin edges and
pin order, modes, clocks and limits, and 73 groups of spare cells for later metal-only changes
(`signoff/dcoh_compact.toml`, `make compact-gds`). Its macro rows are split: the four data rows hang from the core's top
edge, the command row stands on its bottom edge east of the keep-out, and the rows between carry the wires that cross
the columns (specification, Compact derivative; doc/layout_compact.png).

Its release run (run 16, runs/16-release-1.3.rst) built all four configurations from a clean checkout with `make
signoff` and gave **SIGNOFF PASS** for dcoh, dcoh_eco1, dcoh_1250 and dcoh_compact, each with the release bars, held to
its record and with the lock check, in 3 h 16 min; the project's own checks passed on all four layouts. `make
signoff-flows` again in the same folder ran no stage; the whole second `make signoff` was not run. CI passed 8 of 8 on
a clean clone with no home folder in 17 min 35 s. The derivative does not keep the requirements' starting utilisation
of 52%, which its outline leaves no room for: it starts at 62.7%.

## Release 1.2

Release 1.2 is commit e1541ff (tag v1.2). It holds two grades of the same block, both signed off:

- **1.125 GHz**, release 1.1 unchanged: commit 733ac36 (tag v1.1), which is release 1.0 (commit 7061167, tag v1.0)
  with one functional ECO, after which STATUS bit 0 reads 0 through a link reset.
- **1.25 GHz**, new: release 1.1's RTL with clk_cxl at 800 ps and every other limit unchanged, in the same outline,
  pins, macros, grid and bumps, so that it drops into the same slot (`signoff/dcoh_1250.toml`).

Its release run (run 14, runs/14-release-1.2.rst) built all three configurations from a clean checkout with `make
signoff`: release 1.0 to GDS, ECO 1 on its routed database, and the grade to GDS, then ran the project's own checks on
each layout and the sign-off command on each. It gave **SIGNOFF PASS** for dcoh, held to its 1.0 record, and for
dcoh_eco1 and dcoh_1250, each held to its record, all three with the release bars: first at commit ac72957, then at
e1541ff in the same folder, where no stage ran (e1541ff changes only the scan-shift simulation, which now runs the
link clock at the configuration's period, 800 ps in the grade). Tags do not travel with a clone of the main branch, so the commits name the releases.

![The 1.25 GHz grade's routed layout: two SRAM columns, the fabric strip west of them, the link region east with the four snoop address copies (cyan) in its south, the keep-out at the south-west corner](doc/layout_1250.png)

| target | required | 1.125 GHz (release 1.1) | 1.25 GHz grade | compact derivative | ECO 2 on the derivative | by |
|---|---|---|---|---|---|---|
| clk_cxl with 25 ps setup uncertainty | slack >= 0 | 888.9 ps: +38.6 ps (run 09) | 800 ps: +12.4 ps, h2d_req_address into a snoop address copy (run 14) | 888.9 ps: +50.8 ps, u_go.rsp_cqid into u_go.staged (run 15) | +50.8 ps, as 1.3 (run 17) | sign-off slack |
| clk_fab 1.0 GHz, clk_ring 200 MHz, clk_scan 100 MHz | slack >= 0 | met (run 09) | met (run 14) | met (run 15) | met (run 17) | sign-off |
| hold, 8 ps uncertainty, FF | slack >= 0 | +16.0 ps (run 09) | +8.1 ps, a ring input in shift; +15.0 ps in func (run 14) | +5.6 ps, scan_in[0] in shift; +6.4 ps in func (run 15) | +5.6 ps, as 1.3 (run 17) | sign-off |
| SRAM input hold, FF | >= 10 ps (grade) | +20.1 ps at the clock-tree stage (run 09) | +24.5 ps on the routed layout, every mode (run 14) | +21.1 ps on the routed layout, every mode (run 15) | +21.1 ps, every mode (run 17) | `make cts`; `make grade-checks` |
| port delays 400 / 440 / 2000 ps | as locked | met (run 09) | met (run 14) | met (run 15) | met (run 17) | sign-off sdc, clocks |
| link-side Gray pointer bits | < 630 ps (specification) | 173.2 / 158.0 ps, bound 888.9 ps (run 13) | 179.7 / 183.1 ps, bound 600 ps (run 14) | 180.4 / 161.2 ps, bound 888.9 ps (run 15) | 1.3's wires, unchanged (run 17) | `make grade-gray-bound` |
| skew in each domain, SRAM clock pins included, SS | <= 80 ps | clk_cxl 75.3, clk_fab 47.9, clk_ring 25.4 ps (run 09) | 56.6, 52.8, 25.8 ps (run 14) | 61.4, 47.5, 25.2 ps (run 15) | 1.3's trees, unchanged: frozen clock_tree (run 17) | own clock check |
| insertion from the pin, SS | <= 350 ps | 297, 241, 135 ps (run 09) | 297, 256, 130 ps (run 14) | 292, 230, 140 ps (run 15) | 1.3's trees, unchanged (run 17) | own clock check |
| die, starting utilisation | 21,500 um2, 52% | 21,499 um2, 51.9% (run 09) | 21,499 um2, 52.3% (run 14) | 17,962.7 um2 of at most 18,000, 62.7%: misses 52% by design (run 15) | 17,962.7 um2, as 1.3 (run 17) | sign-off goals, `make checks` |
| SLVT cells | <= 32% | 3.96% of 57,256 (run 09) | 2.04% of 57,634 (run 14) | 4.07% of 57,305 (run 15) | 4.07% of 57,305 (run 17) | own SLVT check |
| static IR drop per rail | <= 3% | 0.75% / 0.88% at 85.3 mW (run 09) | 0.92% / 0.93% at 91.1 mW (run 14) | 0.93% / 1.54% at 85.1 mW (run 15) | 0.93% / 1.54% at 85.1 mW (run 17) | sign-off ir, power |
| throughput at GO latency = 48 | 64 GB/s | 64.0 GB/s (run 09) | 64.0 GB/s (run 14) | 64.0 GB/s (run 15) | 64.0 GB/s (run 17) | bench |
| snoop to D2H Rsp; GO_WritePull to D2H Data | <= 4; <= 5 cycles | 3; 3 or 4 (run 09) | the same RTL and bench (run 14) | 1.1's RTL and bench (run 15) | 1.1's RTL with the counter change (run 17) | bench |
| capture pulses, scan shift, four-state reset | all | 86 of 86 windows, 8 of 8 chains, 420 samples known (run 09) | the same (run 14) | 86 of 86, 8 of 8, 420 samples known (run 15) | own checks on its layout (run 17); four-state scan run passes on its RTL and routed netlist | own checks |
| DRC, LVS, routing | clean | clean (run 09) | clean (run 14) | clean (run 15) | clean (run 17) | sign-off |
| bench, coverage, mutants, gate simulation | pass | 18/18; 99.2% lines; 29/30, 19/20; 24/24 (run 09) | the same figures (run 14) | pass (run 15) | pass; mutants 29/30, 19/20 (run 17) | sign-off |
| hand-off views | written, read back | every mode and corner (run 12) | every mode and corner; LEF equal to 1.0's (run 14) | every mode and corner; LEF pins on 1.0's edges in 1.0's order (run 15) | every mode and corner; LEF equal to 1.3's (run 17) | `make handoff`, `make grade-views` |
| cells | about 48,000 | 48,384 after synthesis of 1.0 (run 09) | 49,029 (run 14) | 48,481 after synthesis, 57,305 in layout with 949 spare cells (run 15) | 57,305, none added, removed, moved or resized (run 17) | sign-off size |

The SRAMs have a typical-only timing view and no layout in the kit, so every figure that passes through them is an
estimate. The run records in `runs/` give the paths, causes and fixes.

## What changed for 1.2

- The grade's constraints bound each link-side Gray pointer bit to 600 ps (review row G1), and its ECO stage buffers
  memory clock pins that the routed layout clocks before every register, which took clk_cxl's skew from 74.9 to
  56.6 ps (review row G4, `flow/grade_1250.tcl`). Both are the grade's own; 1.0 and 1.1 rebuild byte for byte
  (run 13, runs/13-grade-1250-closure.rst).
- `make signoff` builds and signs off all three configurations, and `make grade-checks`, `grade-views` and
  `grade-layout-picture` give the grade the project's own checks, hand-off views and picture. The differences between
  the grades for a chip are in the integration notes (1.25 GHz grade).

## What changed for the compact derivative

- A floorplan of its own (`flow/compact.tcl`, read after the release's settings for the derivative's stages only): the
  split macro rows, 4 um pin channels, a placement density of 0.66, the memory clock trim of the grade, and release
  1.0's pin order kept along each edge. Three floorplans were built to GDS or global route (run 15); 1.0's, 1.1's
  and the grade's final DEF and GDS still rebuild with run 14's SHA-256.
- Spare cells (`flow/spares.tcl`) and their check (`scripts/check_spares.tcl`), the derivative's constraints holding the
  spare flip-flops' clock pins (`constraints/compact/`), its sign-off configuration and bumps, `make compact-checks`,
  `compact-views` and `compact-layout-picture`, and `make signoff` with the derivative as a fourth configuration.
- The design review's rows C1 to C10 (doc/design_review.rst) and the integration notes' section on the derivative.

## Status

- Closed: every target of both grades, of the derivative and of ECO 2, with the figures above, and releases 1.3 (run
  16) and 1.4 (run 18). ECO 2 holds its four cell figures at 0 against release 1.3. No item is pending: the project keeps no
  `signoff/pending` list.
- Open: the derivative's starting utilisation is 62.7%, not the requirements' 52%, which its outline goal rules out
  (review row C5). Runs 16 and 18 ran the stage part of a second `make signoff` at most, not its sign-off runs
  again.
- Open weaknesses, each listed in the run records or the review table:
  - Survivors 6 and 93 of the mutant draw live in both grades (6: the design that the draw simulates carries no
    assertion; 93 is equivalent at the ports).
  - The testbench avoids a reset rise exactly on a clock edge, which the interface does not define, and does not look
    for a block that clears the D2H outputs early.
  - The counters are not held through a link reset; after a ring reset alone, reads in the first eight clk_ring
    cycles can return the snapshot from the start of that reset.
  - Test-mode power is an estimate from simulation activity. The hand-off models are up to 10 ps optimistic for hold
    at inputs behind long wires and cannot hold the reset pins' bound; no top level has been built with the views.
  - The SRAM figures are estimates. 1.1 keeps 4.7 ps of clk_cxl skew margin (the grade 23.4 ps), and the grade's
    hold margin is 8.1 ps at the ring inputs in shift.
  - The settling time of a synchroniser falls from 734 to 645 ps in the grade; the kit gives no settling constant,
    so no failure rate is derived (review row G3).
  - In the four-state simulator, test=scan fails on releases 1.0 to 1.3: each clock controller's pulse counter has no
    reset and starts unknown. In Verilator, where sign-off runs the testbench, it passes. ECO 2 (release 1.4) clears
    the counter outside test mode, and there it passes on the RTL and the routed netlist; entry still needs
    `test_mode` and `scan_en` low for three PLL edges first (review row T1), and entry less than two PLL edges after a
    fall of `scan_en` in functional mode still gives two pulses (T2).
  - Both clock controllers stand in the fabric strip near (18, 121) um, about 76 um from clk_cxl's pin, where the
    placer put them in the derivative; a metal-only change cannot move them (review row C3).
  - The derivative's hold margin is 5.6 ps, at scan_in[0] into the first register of chain 0 in shift (6.4 ps in
    func), and its VSS drop is 1.54%, with eight VSS bumps where the releases have ten.

## Using it

- `make ci` is the test command; `.ci/run` calls it. It runs the sign-off command's lock, design, bench, coverage and
  mutant checks of release 1.0, the lock, design and bench checks of ECO 1, of the 1.25 GHz grade at 800 ps, of the
  compact derivative and of ECO 2, side by side, the
  flow through placement, the floorplan and scan checks, equivalence of the placed netlist with the RTL, and the early
  sign-off on the placed DEF, and ends with a line of passed and failed steps. On a clean clone of 273c1a2 with no home
  folder it passed 8 of 8 in 20 min 37 s, beside a sign-off run and the derivative's own checks (run 15).
- `make signoff` builds release 1.0 to GDS, ECO 1 on its routed database, the grade and the compact derivative to GDS,
  and ECO 2 on the derivative's final layout, then runs the project's own checks on each layout one after another,
  beside the sign-off command on each (`signoff/dcoh.toml`, held to its 1.0 record, `signoff/dcoh_eco1.toml`,
  `signoff/dcoh_1250.toml`, `signoff/dcoh_compact.toml` and `signoff/dcoh_compact_eco2.toml`), three lines at once
  (`SIGNOFF_PARALLEL`, `SIGNOFF_JOBS` jobs each). `SIGNOFF_FLAGS` goes to the runs of ECO 1, the grade, the derivative
  and ECO 2 (`--record`, `--release`), `SIGNOFF_FLAGS_DCOH` to 1.0's.
  A second call in the same folder runs no stage.
- ECO 2: `make compact-eco2` builds release 1.3's derivative and then the change in `build/compact_eco2`;
  `compact-eco2-checks` runs the derivative's own checks on it with the mask comparison (`masks.rpt`), the four-state
  scan run (`compact-eco2-scan-xstate`) and the change's bench on both releases (`eco2-bench`); `compact-eco2-views`
  writes and reads back its views and holds its LEF equal to 1.3's; `compact-eco2-picture` draws doc/eco2.png.
- `make handoff`, `make eco1-handoff`, `make grade-views` and `make compact-views` write and read back the hand-off
  views of 1.0, 1.1, the grade and the derivative; the middle two hold the abstract to 1.0's outline, pins and
  obstructions, and the last holds every signal pin to 1.0's edge and order. `make handoff-compare` compares the
  timing models with flat timing, and `make test-mode-power` estimates power and drop in shift and capture. `make
  check-cases` shows each own check failing on its bad input (`tests/cases/`). `make model` runs the protocol models
  (outside CI; needs Debian's `rumur`).
- Stages: `synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `gds`, `handoff`, then `eco1`. The grade: any stage
  or target as `grade-TARGET` in `build/g1250` (`grade-gds`, `grade-checks`, `grade-views`, `grade-gray-bound`,
  `grade-layout-picture`, `grade-trial`). The derivative: `compact-TARGET` in `build/compact` (`compact-gds`,
  `compact-global-route`, `compact-checks`, `compact-views`, `compact-bumps-file`, `compact-layout-picture`). Each stage saves a database under `build/` and runs again only when the
  content of its inputs changes. Pictures: `layout-picture`, `eco1-picture`, `grade-layout-picture`,
  `compact-layout-picture`, `ir-maps`.

The project needs the sign-off command `signoff` (configurations `signoff/dcoh.toml`, `signoff/dcoh_eco1.toml`,
`signoff/dcoh_1250.toml`, `signoff/dcoh_compact.toml` and `signoff/dcoh_compact_eco2.toml`, each with the specification's limits in the `.limits.toml` of its name), the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, ImageMagick and `patch`. The synthesis,
place-and-route, simulation and equivalence tools, and everything that names them, are in `tools/`
(`tools/README.rst` lists their versions and the steps each runs).

## Where things are

| folder | content |
|---|---|
| `rtl/` | release 1.0's RTL, one module per file; `sim/` the SRAM model and cell models for the project's own simulations |
| `eco/` | ECO 1 and ECO 2: the patches to the RTL and testbench, the script that applies them to a copy, and the layout stages (ECO 2's edit, cut, route, splice and check steps) |
| `tb/` | release 1.0's self-checking testbench, its reference model and the host rule monitors; `dcoh_occ_tb.sv` the bench of ECO 2's pulse counters |
| `model/` | Murphi models of the snoop, GO and replay rules |
| `constraints/` | SDC by clock and interface, and one file per mode (`func`, `shift`, `capture`); `grade_1250/` the grade's clocks, crossing bounds and modes; `compact/` the derivative's modes with its spare clock pins |
| `flow/` | one script per stage, in OpenROAD commands; `scripts/` the project's own checks, hand-off readings and pictures |
| `signoff/` | sign-off configurations of 1.0, ECO 1, the 1.25 GHz grade, the compact derivative and ECO 2, the locked limits and the bumps |
| `tests/cases/` | bad inputs that make each of the project's own checks fail |
| `doc/` | specification, interface, design review, integration notes; `grid.png`, `ir_vdd.png`, `ir_vss.png`, `eco1.png`, `layout_1250.png`, `layout_compact.png` and `eco2.png` |
| `runs/` | the run table, the records of runs that decided something, and `signoff.csv`, the recorded sign-off figures |
