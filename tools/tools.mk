# SYNTHESIS
SYNTH         := gatesyn
SYNTH_THREADS := 8
SYNTH_RUN      = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl

# PLACE AND ROUTE
# --no-guess stops a run at any constraint that matches nothing and at anything else that the tool would drop or
# guess, so the flow fails there.
PNR           := laypnr
PNR_THREADS   := 8
PNR_RUN        = $(PNR) -threads $(PNR_THREADS) --no-guess -exit
PNR_HOOKS     := tools/hooks

# SIMULATION
SIM           := poppy
NETLIST_SIM    = $(SIM) sim -nospecify --threads 4
XCHECK_SIM     = $(SIM) sim --top dcoh_xcheck_tb
XSTATE_SIM     = $(SIM) sim --top dcoh_tb --top xstate_monitor --timescale 1ns/1ps -nospecify --threads 4
ECO2_BENCH_SIM = $(SIM) sim --top dcoh_occ_tb --timescale 1ns/1ps

# EQUIVALENCE
EQUIV         := eqcheck
EQUIV_THREADS := 8
EQUIV_WALL_S  := 3600
EQUIV_PREPARE  = tclsh tools/equivalence.tcl
