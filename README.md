# Beaver-DCOH

Beaver-DCOH is the CXL.cache write-request agent of one x16 port of a coherent accelerator. It takes full-line AXI4 writes
from the accelerator fabric (16 streams, 512-bit data) on clk_fab, holds them in ten two-clock SRAMs, and sends each line to
the host as ItoMWr or WrCur on clk_cxl, out of order, with per-stream commit order for D2H Data and the AXI responses,
snoop replay, and two GO_WritePull slots per cycle. It is one flat hard block, `dcoh`, in ASAP7: 48 trackers, about
49,000 cells and ten `fakeregfile_128x64` macros, with functional, scan shift and at-speed capture modes and four
clocks. Release 1.5 ships it in three configurations: at 1.125 GHz, in a 1.25 GHz grade, and as a compact derivative.

![Release 1.5 at 1.125 GHz: the two SRAM columns, the fabric strip west of them, the link region east, the keep-out at the south-west corner](doc/layout.png)

| target | required | 1.125 GHz | 1.25 GHz grade | compact derivative | by |
|---|---|---|---|---|---|
| clk_cxl with 25 ps setup uncertainty | slack >= 0 | 888.9 ps: +44.3 ps | 800 ps: +4.9 ps | 888.9 ps: +41.8 ps | sign-off slack |
| clk_fab, clk_ring, clk_scan | slack >= 0 | met | met | met | sign-off |
| hold, 8 ps uncertainty, FF | slack >= 0 | +10.4 ps (ring input, shift) | +7.9 ps (ring input, shift) | +16.4 ps | sign-off |
| SRAM input hold, FF, every mode | >= 10 ps | +25.1 ps | +22.4 ps | +18.3 ps | own check |
| port delays 400 / 440 / 2000 ps | as locked | met | met | met | sign-off |
| link-side Gray pointer bits | < 630 ps | 204.2 ps worst arrival | 202.3 ps | not measured | `eco3-gray-bound` |
| skew in each domain, SS | <= 80 ps | clk_cxl 74.8, clk_fab 48.8, clk_ring 24.9 ps | 56.2, 47.9, 25.3 ps | 63.4, 47.8, 26.1 ps | own clock check |
| insertion from the pin, SS | <= 350 ps | 298, 239, 132 ps | 294, 243, 133 ps | 308, 254, 144 ps | own clock check |
| die, starting utilisation | 21,500 um2, 52% | 21,499 um2, 52.3% | 21,499 um2, 52.6% | 17,962.7 um2, 63.1%: misses 52% by design | sign-off goals, own check |
| SLVT cells | <= 32% | 4.37% of 58,213 | 4.24% of 57,544 | 2.32% of 58,729 | own check |
| static IR drop per rail | <= 3% | 1.07% / 0.96% at 85.5 mW | 0.96% / 0.98% at 90.9 mW | 0.94% / 1.96% at 85.2 mW | sign-off ir, power |
| throughput at GO latency = 48 | 64 GB/s | 64.0 GB/s | 64.0 GB/s | 64.0 GB/s | bench |
| snoop to D2H Rsp; GO_WritePull to D2H Data | <= 4; <= 5 cycles | 3; 3 or 4 | the same | the same | bench assertions |
| capture pulses, scan shift, four-state reset | all | 86 of 86, 8 of 8, 420 samples known | the same | the same, and ECO 2's four-state scan run | own checks |
| DRC, LVS, routing | clean | clean | clean | clean | sign-off |
| bench, coverage, mutants | pass | 18/18; 99.2% lines; 29/30, 19/20 | the same | the same | sign-off |
| hand-off views | written, read back | every mode and corner; LEF equal to 1.0's | the same | pins on 1.0's edges in 1.0's order | own checks |
| cells | about 48,000 | 49,042 after synthesis | 49,385 | 49,048 | synthesis |

Figures are release 1.5's, from runs 19 and 20. The SRAMs have a typical-only timing view and no layout in the kit, so
every figure that passes through them is an estimate.

## Release 1.5

Release 1.5 is commit 385d0e3 (tag v1.5). It carries **ECO 3**, a repair of three functional faults of the sources that every
configuration shares (specification, ECO 3; integration notes, first section):

- an error write that took the tracker of a line released as a snoop to that line was compared was dropped from the
  release order, and its stream stopped;
- a burst accepted within a cycle of a fabric reset's fall was left uncounted, so its response came after the reset
  with no write open and AWREADY then stayed low;
- bogus answers of snooped trackers went ahead of lines and pushed a line's data past its latency bound.

The patch (`eco/eco3.patch`) also adds a bench test for each fault; each fails on release 1.1's RTL (`make
eco3-bench-before`). Each configuration is laid out anew by the stages of the layout that it replaces and held by its
`[frozen]` table to that layout's ports, pins, pin order and outline, so it drops into the same slot:
`signoff/dcoh_eco3.toml` (1.125 GHz, ECO 1 and ECO 3), `signoff/dcoh_1250_eco3.toml` (the grade) and
`signoff/dcoh_compact_eco3.toml` (the derivative, ECO 1, ECO 2 and ECO 3). A hand edit of the routed layouts was not
chosen: the repair changes the GO unit's release and bogus-answer selection, the link side's most critical logic, and
the 1.125 GHz layout and the grade have no spare cells (runs/19-eco3.rst).

Its release run (run 20, runs/20-release-1.5.rst) built everything from a clean checkout of 385d0e3 with `make
signoff` and gave **SIGNOFF PASS** for `dcoh_eco3`, `dcoh_1250_eco3` and `dcoh_compact_eco3`, each with the release
bars and held to its record, in 2 h 18 min; the own checks of all three layouts passed, and the final DEF and GDS
equal run 19's. The sign-off command gave its lock check N/A there, since the clone stood outside the project's
folder; it passed in run 19 and in CI. The second `make signoff` and `make check-cases` were not run. Three
sign-off runs at once ran the 47 GB machine out of memory (run 19), so `make signoff` runs two lines at once.

## Earlier releases

| release | commit | content | record |
|---|---|---|---|
| 1.0 | 7061167 | the block at 1.125 GHz | runs/08-release.rst |
| 1.1 | 733ac36 | ECO 1 on 1.0's routed layout: STATUS bit 0 reads 0 through a link reset | runs/09-release-1.1.rst |
| 1.2 | e1541ff | 1.1 and the 1.25 GHz grade | runs/14-release-1.2.rst |
| 1.3 | 7d34698 | adds the compact derivative of 1.1 (17,962.7 um2) | runs/16-release-1.3.rst |
| 1.4 | 60feba0 | ECO 2, a metal-only change of the derivative: the controllers' pulse counters cleared outside test mode | runs/18-release-1.4.rst |

Each was signed off with `make signoff` from a clean checkout of its commit, which rebuilds it. Their configurations
(`signoff/dcoh.toml`, `dcoh_eco1.toml`, `dcoh_1250.toml`, `dcoh_compact.toml`, `dcoh_compact_eco2.toml`) and ECO 1's
and ECO 2's layout stages (`make eco1`, `make compact-eco2`) stay in the tree, outside `make signoff` and CI; release
1.5's frozen tables start from the layouts of 1.0, the grade and 1.3, which `make signoff` still builds. Tags do not
travel with a clone of the main branch, so the commits name the releases.

## Status

- Closed: every target of the three configurations, with the figures above. No item is pending (`tb/pending` and
  `signoff/pending` hold no row).
- Open: the derivative starts at 63.1%, not 52%, which its outline rules out (review row C5).
- Open weaknesses, each listed in the run records or the review table:
  - Mutant survivors 6 and 94 (the draw's numbers for 1.0's 6 and 93; 94 is equivalent at the ports).
  - The turns of bogus answers are checked by one directed test only (`bogus_turns`), which never has tracker 0
    waiting; trackers in snoop and replay loops (review row E2) run only in the review's harness; the protocol model
    takes bogus answers lowest index first.
  - A bogus answer, and its replay, waits while a line is released or a GO sampled in every cycle; the review reasoned
    a bound of about 254 cycles without other snoops, which was not run.
  - The bench's latency check does not count the edge s + 2 at which the hit of a snoop on an older eligible line is
    marked (specification, Latency bound): it is stricter than the bound there, and a run that reaches that case would
    fail although the block is right. Read from the reference model's code, not run; no bench run has failed there.
  - The grade's setup margin is 4.9 ps, on an input port's budget path, and its hold margin 7.9 ps at a ring input in
    shift; 1.125 GHz keeps 5.2 ps of clk_cxl skew margin.
  - In the four-state simulator, test=scan fails at 1.125 GHz and in the grade, whose controllers lack ECO 2's counter
    clear; the derivative has it and passes.
  - The testbench avoids a reset rise exactly on a clock edge; counters are not held through a link reset; test-mode
    power is an estimate; the hand-off models are up to 12 ps optimistic; no top level has been built with the views;
    the SRAM figures are estimates; the grade's synchroniser settling time has no failure rate (review row G3).

## Using it

- `make ci` is the test command; `.ci/run` calls it. It runs the sign-off command's lock, design, bench, coverage and
  mutant checks of release 1.5 at 1.125 GHz, the lock, design and bench checks of the grade and the derivative side by
  side, the 1.125 GHz flow through placement, the floorplan and scan checks, equivalence of the placed netlist with the
  RTL, and the early sign-off on the placed DEF, and ends with a line of passed and failed steps. On a clean clone of e0ef80c with no home folder it passed 7 of 7 in 7 min 37 s (run 20).
- `make signoff` builds release 1.0, the grade and the derivative to GDS as the frozen starts, then release 1.5's three
  layouts, then runs the project's own checks on each of the three one after another (`eco3-all-checks`), beside the
  sign-off command on each (`signoff/dcoh_eco3.toml`, `signoff/dcoh_1250_eco3.toml`, `signoff/dcoh_compact_eco3.toml`),
  `SIGNOFF_PARALLEL` lines at once (two by default) with `SIGNOFF_JOBS` jobs each; `SIGNOFF_FLAGS` takes `--record` or
  `--release`.
- Release 1.5's layouts: any target of the grade or the derivative, as `eco3-TARGET` (1.125 GHz, `build/eco3`),
  `eco3-1250-TARGET` (`build/eco3_1250`) or `eco3-compact-TARGET` (`build/eco3_compact`): `-gds`, `-bumps`, `-checks`,
  `-views`, `-clock-check`, `-gray-bound`, `-placed-checks`, `-equivalence`; `eco3-compact-test-mode` runs ECO 2's four-state scan run
  and pulse bench on the derivative; `eco3-layout-picture`, `eco3-1250-layout-picture` and `eco3-compact-layout-picture` draw the three pictures; `eco3-bench-before` runs ECO 3's tests on release 1.1's RTL.
- `make handoff-compare` compares the timing models with flat timing, and `make test-mode-power` estimates power and
  drop in shift and capture; both run inside each layout's checks. `make check-cases` shows each own check failing on
  its bad input (`tests/cases/`). `make model` runs the protocol models (outside CI; needs Debian's `rumur`).
- Stages of release 1.0: `synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `gds`, `handoff`; the grade's and the
  derivative's as `grade-TARGET` and `compact-TARGET`. Each stage saves a database under `build/` and runs again only
  when the content of its inputs changes.

The project needs the sign-off command `signoff` (configurations in `signoff/`, each with the specification's limits in
the `.limits.toml` that it includes), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Verilator, KLayout, ImageMagick and `patch`. The synthesis, place-and-route, simulation and equivalence tools, and
everything that names them, are in `tools/` (`tools/README.rst` lists their versions and the steps each runs).

## Where things are

| folder | content |
|---|---|
| `rtl/` | release 1.0's RTL, one module per file; `sim/` the SRAM model and cell models for the project's own simulations |
| `eco/` | ECO 1, ECO 2 and ECO 3: the patches to the RTL and testbench, the script that applies them to a copy, and ECO 1's and ECO 2's layout stages |
| `tb/` | release 1.0's self-checking testbench, its reference model and the host rule monitors; `dcoh_occ_tb.sv` the bench of ECO 2's pulse counters |
| `model/` | Murphi models of the snoop, GO and replay rules |
| `constraints/` | SDC by clock and interface, and one file per mode (`func`, `shift`, `capture`); `grade_1250/` the grade's clocks, crossing bounds and modes; `compact/` the derivative's modes with its spare clock pins |
| `flow/` | one script per stage, in OpenROAD commands; `scripts/` the project's own checks, hand-off readings and pictures |
| `signoff/` | sign-off configurations of every release, the locked limits and the bumps |
| `tests/cases/` | bad inputs that make each of the project's own checks fail |
| `doc/` | specification, interface, design review, integration notes; `layout.png` (1.5 at 1.125 GHz), `layout_1250.png` and `layout_compact.png` (1.5's grade and derivative), `grid.png`, `ir_vdd.png` and `ir_vss.png` (release 1.0), `eco1.png`, `eco2.png` |
| `runs/` | the run table, the records of runs that decided something, and `signoff.csv`, the recorded sign-off figures |
