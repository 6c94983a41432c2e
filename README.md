# Beaver-DCOH

Beaver-DCOH is the CXL.cache write-request agent of one x16 port of a coherent accelerator. It takes full-line AXI4 writes
from the accelerator fabric (16 streams, 512-bit data) on clk_fab, holds them in ten two-clock SRAMs, and sends each line to
the host as ItoMWr or WrCur on clk_cxl (1.125 GHz), out of order, with per-stream commit order for D2H Data and the AXI
responses, snoop replay, and two GO_WritePull slots per cycle. It is one flat hard block, `dcoh`, in ASAP7: 48 trackers,
about 48,700 cells and ten `fakeregfile_128x64` macros, with functional, scan shift and at-speed capture modes and four
clocks.

![Routed layout](doc/layout.png)

## Targets and results

The figures come from run 04 (runs/04-final-signoff.rst): the 48-tracker design at commit 73d07cf, through the flow to
GDS and one whole run of the sign-off command. **The design is not signed off**: that run ended SIGNOFF FAIL on the static
IR drop and on the missing run record, both listed in `signoff/pending`.

| target | required | measured | by |
|---|---|---|---|
| clk_cxl, 1.125 GHz, 25 ps setup uncertainty | slack >= 0 | met in func, shift and capture at SS, TT and FF: worst setup +33.5 ps (63 of 63 slack items) | sign-off |
| clk_fab 1.0 GHz, clk_ring 200 MHz, clk_scan 100 MHz | slack >= 0 | met | sign-off |
| hold, 8 ps uncertainty, FF | slack >= 0 | met, worst +7.2 ps; SRAM inputs +15.7 ps at FF in every mode | sign-off; `make cts` report |
| port delays 400 / 440 / 2000 ps | as locked | met, counted from the mean clock arrival | sign-off sdc, clocks |
| skew within each domain | <= 80 ps | registers 55 ps on clk_cxl and clk_fab; 93 ps on clk_cxl with the SRAM clock pins | `make cts` clock report |
| insertion from the pin, controller included | <= 350 ps | clk_cxl 210 to 303 ps (SRAMs included), clk_fab 235 to 285 ps, the same in capture | `make cts` clock report |
| starting utilisation | 52% | 52.0% (die 103.68 x 207.36 um) | `make checks` |
| SLVT cells | <= 32% | 2.9% of 58,284 cells | `make checks` |
| static IR drop per rail, 3 mW per SRAM | <= 3% | VDD 16.1%, VSS 10.7% at 115.6 mW (open) | sign-off ir, power |
| throughput at GO latency = 48 | 64 GB/s | 64.0 GB/s | bench, test=workload |
| snoop to D2H Rsp | <= 4 cycles | 3 | bench |
| GO_WritePull to D2H Data | <= 5 cycles | 3 (direct) or 4 | bench |
| capture pulses on the routed netlist | 2 per capture at the PLL period, none in shift | 48 of 48 checks pass | `make capture-pulses` |
| scan shift through every chain | all chains | 8 of 8 chains (1,528 x 5, 1,502 x 2, 332) | `make scan-shift` |
| control outputs after reset, four states | none unknown | none unknown | `make xcheck` |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules) | sign-off |
| bench, coverage, mutants, gate simulation | pass | 18 of 18; 90% bars met; 29 of 30 and 18 of 20 caught; 24 of 24 | sign-off |
| cells | about 48,000 | 48,676 after synthesis, 58,284 placed with buffers and taps | synthesis, `make checks` |

## Status

- RTL freeze is declared at commit 73d07cf: 48 trackers, 48,676 cells after synthesis, 7,751 um2 of cells after scan
  insertion and 2,809 um2 of SRAMs (ten of 8.36 x 33.6 um). The outline that 52% starting utilisation gives is 103.68 x
  207.36 um, now fixed in `flow/settings.tcl`. Later RTL changes need a reason from a report, a review or a failing test.
- Open: the static IR drop (16.1% on VDD, 10.7% on VSS against 3%), the sign-off run record, and the spread of clk_cxl
  with the SRAM read clocks (93 ps against 80). `signoff/pending` holds each with its figure and cause.
- Known weakness: the D2H data path reads its 48-entry tracker arrays through a 6-bit index, so the reference for the
  equivalence step holds x for the reads past the end, and that step takes the reference's x as don't-care
  (`tools/README.rst`).

## Using it

- `make ci` is the test command; `.ci/run` calls it. It runs the sign-off command's lock, design, bench, coverage and mutant checks,
  the flow through placement, the floorplan and scan checks, equivalence of the placed netlist with the RTL, and the early
  sign-off on the placed DEF, and ends with a line of passed and failed steps.
- `make signoff` rebuilds everything from a clean checkout to GDS and runs the sign-off command and the project's own
  checks. `make model` runs the protocol models (outside CI; needs Debian's `rumur`).
- Stages: `synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `gds`, `handoff`; own checks: `checks`, `xcheck`,
  `capture-pulses`, `scan-shift`. Each stage saves a database under `build/` and runs again only when the content of its
  inputs changes.

The project needs the sign-off command `signoff` (configuration `signoff/dcoh.toml`, the specification's limits in
`signoff/dcoh.limits.toml`), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and KLayout.
The synthesis, place-and-route, simulation and equivalence tools, and everything that names them, are in `tools/`
(`tools/README.rst` lists their versions and the steps each runs).

## Where things are

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file; `sim/` the SRAM model and cell models for the project's own simulations |
| `tb/` | the self-checking testbench and its reference model (twelve runs) |
| `model/` | Murphi models of the snoop, GO and replay rules |
| `constraints/` | SDC by clock and interface, and one file per mode (`func`, `shift`, `capture`) |
| `flow/` | one script per stage, in OpenROAD commands; `scripts/` the project's own checks and pictures |
| `signoff/` | sign-off configuration, the locked limits and `pending` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and the records of runs that decided something |
