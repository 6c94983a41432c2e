include tools/tools.mk

BUILD     := build
FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
SIGNOFF   ?= signoff
SIGNOFF_JOBS ?= 8
KLAYOUT   ?= klayout
CONFIG    := signoff/dcoh.toml

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_BUILD   := $(BUILD)
export FLOW_THREADS := $(PNR_THREADS)
export FLOW_HOOKS   := $(PNR_HOOKS)
export FLOW_CONSTRAINTS ?= constraints
export EQUIV_THREADS EQUIV_WALL_S

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL)),)
RTL := $(sort $(wildcard rtl/*.sv))
endif
SDC    := $(sort $(wildcard constraints/*.sdc))
# A speed grade's or a derivative's own settings, which flow/settings.tcl reads after its own; make names the file
# only for that variant.
FLOW_VARIANT_SETTINGS ?=
export FLOW_VARIANT_SETTINGS

COMMON := flow/settings.tcl flow/load.tcl flow/procs.tcl $(SDC) tools/tools.mk $(wildcard $(PNR_HOOKS)/*.tcl) \
  $(FLOW_VARIANT_SETTINGS)

.PHONY: all ci xcheck layout-picture synth floorplan place cts route global-route eco gds bumps grid-drop clock-check checks handoff picture early equivalence model bench signoff clean FORCE
.DELETE_ON_ERROR:

all: place checks

# CONTENT STAMPS
# Each stage keeps a sum of its inputs' contents, rewritten only when it changes, so a stage runs again after a real
# change and never after a touch or a checkout.
$(BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "platform $(PLATFORM_DIR)" >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# $(1): flow script, run from the project's root, with its log beside its outputs.
define layout_stage
	@echo "flow: $(1)"
	@$(PNR_RUN) flow/$(1).tcl > $(@D)/$(1).log 2>&1 || { tail -n 40 $(@D)/$(1).log; exit 1; }
endef

# SYNTHESIS
synth: $(BUILD)/synth/dcoh.v

$(BUILD)/synth/synth.sum: $(RTL) tools/synth.tcl $(SDC) tools/tools.mk
$(BUILD)/synth/dcoh.v: $(BUILD)/synth/synth.sum
	@echo "flow: synthesis"
	@rm -rf $(@D)/stages
	@$(SYNTH_RUN) $(@D) $(RTL) > $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# FLOORPLAN, SCAN SWAP AND POWER GRID
floorplan: $(BUILD)/floorplan/pdn.odb

$(BUILD)/floorplan/floorplan.sum: $(BUILD)/synth/dcoh.v flow/floorplan.tcl $(COMMON)
$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/floorplan.sum
	$(call layout_stage,floorplan)

$(BUILD)/floorplan/scan_swap.sum: $(BUILD)/floorplan/floorplan.odb flow/scan_swap.tcl $(COMMON)
$(BUILD)/floorplan/scan_swap.odb: $(BUILD)/floorplan/scan_swap.sum
	$(call layout_stage,scan_swap)

$(BUILD)/floorplan/pdn.sum: $(BUILD)/floorplan/scan_swap.odb flow/pdn.tcl $(COMMON)
$(BUILD)/floorplan/pdn.odb $(BUILD)/floorplan/floorplan.def &: $(BUILD)/floorplan/pdn.sum
	$(call layout_stage,pdn)

# PLACEMENT AND SCAN STITCHING
place: $(BUILD)/place/placed.def

$(BUILD)/place/place_global.sum: $(BUILD)/floorplan/pdn.odb flow/place_global.tcl $(COMMON)
$(BUILD)/place/global.odb: $(BUILD)/place/place_global.sum
	$(call layout_stage,place_global)

$(BUILD)/place/scan_stitch.sum: $(BUILD)/place/global.odb flow/scan_stitch.tcl $(COMMON)
$(BUILD)/place/stitched.odb: $(BUILD)/place/scan_stitch.sum
	$(call layout_stage,scan_stitch)

$(BUILD)/place/place_detail.sum: $(BUILD)/place/stitched.odb flow/place_detail.tcl flow/spares.tcl $(COMMON)
$(BUILD)/place/placed.odb $(BUILD)/place/placed.def $(BUILD)/place/placed.v &: $(BUILD)/place/place_detail.sum
	$(call layout_stage,place_detail)

# CLOCK TREES
CLOCK_VIEWS := func_slow func_fast capture_slow capture_fast

cts: $(foreach view,$(CLOCK_VIEWS),$(BUILD)/cts/clocks_$(view).rpt) \
  $(BUILD)/cts/macro_hold_func.rpt $(BUILD)/cts/macro_hold_shift.rpt $(BUILD)/cts/macro_hold_capture.rpt

$(BUILD)/cts/cts.sum: $(BUILD)/place/placed.odb flow/cts.tcl $(COMMON)
$(BUILD)/cts/cts.odb $(BUILD)/cts/cts.def &: $(BUILD)/cts/cts.sum
	$(call layout_stage,cts)

$(BUILD)/cts/clock_report.sum: $(BUILD)/cts/cts.odb flow/clock_report.tcl $(COMMON)
$(BUILD)/cts/clocks_%.rpt: $(BUILD)/cts/clock_report.sum
	@echo "flow: clock report, $*"
	@view=$*; CLOCK_MODE=$${view%_*} CLOCK_CORNER=$${view##*_} $(PNR_RUN) flow/clock_report.tcl \
	  > $(@D)/clock_report_$*.log 2>&1 || { tail -n 40 $(@D)/clock_report_$*.log; exit 1; }

$(BUILD)/cts/macro_hold.sum: $(BUILD)/cts/cts.odb flow/macro_hold.tcl $(COMMON)
$(BUILD)/cts/macro_hold_%.rpt: $(BUILD)/cts/macro_hold.sum
	@echo "flow: memory input hold, $*"
	@CLOCK_MODE=$* $(PNR_RUN) flow/macro_hold.tcl > $(@D)/macro_hold_$*.log 2>&1 || \
	  { tail -n 40 $(@D)/macro_hold_$*.log; exit 1; }
	@head -n 1 $@

# ROUTING
# global-route stops before detailed routing, so that overflow and timing can be judged first.
route: $(BUILD)/route/routed.def

global-route: $(BUILD)/route/global.odb

$(BUILD)/route/route_global.sum: $(BUILD)/cts/cts.odb flow/route_global.tcl $(COMMON)
$(BUILD)/route/global.odb: $(BUILD)/route/route_global.sum
	$(call layout_stage,route_global)

$(BUILD)/route/route_detail.sum: $(BUILD)/route/global.odb flow/route_detail.tcl $(COMMON)
$(BUILD)/route/routed.odb $(BUILD)/route/routed.def $(BUILD)/route/routed.v &: $(BUILD)/route/route_detail.sum
	$(call layout_stage,route_detail)

# ECO
# A round on the routed database, timed on the router's own extraction, so that nothing that a sign-off run leaves
# in the build folder changes it.
eco: $(BUILD)/eco/final.def

$(BUILD)/eco/eco.sum: $(BUILD)/route/routed.odb flow/eco.tcl $(COMMON)
$(BUILD)/eco/final.odb $(BUILD)/eco/final.def $(BUILD)/eco/final.v &: $(BUILD)/eco/eco.sum
	$(call layout_stage,eco)

# GDS
gds: $(BUILD)/gds/dcoh.gds

$(BUILD)/gds/gds.sum: $(BUILD)/eco/final.def flow/gds.py
$(BUILD)/gds/dcoh.gds: $(BUILD)/gds/gds.sum
	@echo "flow: gds"
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(BUILD)/eco/final.def -rd gds_file=$@ \
	  > $(@D)/gds.log 2>&1 || { tail -n 40 $(@D)/gds.log; exit 1; }

# ECO 1
# Release 1.1 holds STATUS bit 0 at 0 through a link reset. The RTL and testbench change is a patch that is applied
# to a copy of the sources in the build folder, and that copy is synthesised only as the reference for equivalence.
# The layout change is one stage on the released final layout, which stays as the stages above build it. Its hooks
# stand apart from the stages' hooks, whose contents every released stage's sum holds.
ECO1        := $(BUILD)/eco1
ECO1_SRC    := $(ECO1)/src
ECO1_RTL    := $(addprefix $(ECO1_SRC)/,$(RTL))
ECO1_CONFIG := signoff/dcoh_eco1.toml
ECO1_HOOKS  := tools/eco1_hooks

.PHONY: eco1 eco1-checks

eco1: $(ECO1)/dcoh.gds $(ECO1)/bumps.toml

$(ECO1)/source.sum: eco/eco1.patch eco/prepare_source.py $(RTL) $(sort $(wildcard tb/*.sv sim/*.v)) design.json \
  scripts/xcheck.sh
$(ECO1_SRC)/design.json $(ECO1_RTL) &: $(ECO1)/source.sum
	@echo "eco1: patched sources"
	@python3 eco/prepare_source.py eco/eco1.patch $(ECO1_SRC) > $(ECO1)/source.log 2>&1 || \
	  { cat $(ECO1)/source.log; exit 1; }

$(ECO1)/synth/synth.sum: $(ECO1_RTL) tools/synth.tcl $(SDC) tools/tools.mk
$(ECO1)/synth/dcoh.v: $(ECO1)/synth/synth.sum
	@echo "eco1: synthesis of the patched sources"
	@rm -rf $(@D)/stages
	@$(SYNTH_RUN) $(@D) $(ECO1_RTL) > $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }

$(ECO1)/eco1.sum: $(BUILD)/eco/final.odb $(BUILD)/place/placed.def $(ECO1)/synth/dcoh.v eco/eco1.tcl $(COMMON) \
  $(wildcard $(ECO1_HOOKS)/*.tcl)
$(ECO1)/final.odb $(ECO1)/final.def $(ECO1)/final.v $(ECO1)/chains.txt &: $(ECO1)/eco1.sum
	@echo "flow: eco1"
	@FLOW_HOOKS=$(ECO1_HOOKS) $(PNR_RUN) eco/eco1.tcl > $(ECO1)/eco1.log 2>&1 || { tail -n 40 $(ECO1)/eco1.log; exit 1; }
	@cat $(ECO1)/eco1.rpt

$(ECO1)/gds.sum: $(ECO1)/final.def flow/gds.py
$(ECO1)/dcoh.gds: $(ECO1)/gds.sum
	@echo "flow: eco1 gds"
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO1)/final.def -rd gds_file=$@ \
	  > $(ECO1)/gds.log 2>&1 || { tail -n 40 $(ECO1)/gds.log; exit 1; }

$(ECO1)/bumps.toml: $(ECO1)/final.def scripts/bumps.tcl
	@BUMPS_DEF=$< BUMPS_OUT=$@ $(OPENROAD) -no_splash -exit scripts/bumps.tcl > $(ECO1)/bumps.log 2>&1 || \
	  { tail -n 40 $(ECO1)/bumps.log; exit 1; }

# The project's own checks on the ECO's layout: floorplan, density and SLVT share, skew and insertion in every mode
# and corner, the static drop, scan shift through the new chain record, capture pulses, and the four-state reset check
# on the patched sources.
eco1-checks: eco1
	@mkdir -p $(ECO1)/checks
	@for check in check_floorplan report_density check_slvt; do \
	  echo "check: $$check, eco1"; \
	  CHECK_DEF=$(ECO1)/final.def $(OPENROAD) -no_splash -exit scripts/$$check.tcl > $(ECO1)/checks/$$check.log 2>&1 || \
	    { tail -n 40 $(ECO1)/checks/$$check.log; exit 1; }; \
	  tail -n 1 $(ECO1)/checks/$$check.log; \
	done
	@for view in $(CLOCK_VIEWS); do \
	  echo "check: clocks, eco1, $$view"; \
	  CLOCK_DB=$(ECO1)/final.odb CLOCK_CHECK=1 CLOCK_MODE=$${view%_*} CLOCK_CORNER=$${view##*_} \
	    $(PNR_RUN) flow/clock_report.tcl > $(ECO1)/clock_report_$$view.log 2>&1 || \
	    { tail -n 20 $(ECO1)/clock_report_$$view.log; exit 1; }; \
	  head -n 4 $(ECO1)/clocks_$$view.rpt; \
	done
	@echo "check: grid drop, eco1"
	@GRID_DEF=$(ECO1)/final.def GRID_BUMPS=$(ECO1)/bumps.toml $(OPENROAD) -no_splash -exit flow/grid_drop.tcl \
	  > $(ECO1)/grid_drop.log 2>&1 || { tail -n 40 $(ECO1)/grid_drop.log; exit 1; }
	@cat $(ECO1)/grid_drop.rpt
	$(MAKE) NETLIST=$(ECO1)/final.v CHAIN_RECORD=$(ECO1)/chains.txt DFT_SIM_DIR=$(ECO1)/dftsim dft-sims
	XCHECK_SIM="$(XCHECK_SIM)" XCHECK_DIR=$(realpath $(BUILD))/eco1/xcheck sh $(ECO1_SRC)/scripts/xcheck.sh

# SPEED GRADE 1.25 GHZ
# The grade runs clk_cxl at 800 ps with every other limit of release 1.1. It is built from release 1.1's patched
# sources in a build folder of its own, by the same stages and settings as release 1.0, with the grade's constraints.
# The floorplan script fixes the outline, macros, pins, grid and bumps, so the grade drops into the same slot.
GRADE         := $(BUILD)/g1250
GRADE_SRC     := $(GRADE)/src
GRADE_RTL     := $(addprefix $(GRADE_SRC)/,$(RTL))
GRADE_SDC_DIR := constraints/grade_1250
GRADE_SDC     := $(sort $(SDC) $(wildcard $(GRADE_SDC_DIR)/*.sdc))
GRADE_SETTINGS := flow/grade_1250.tcl
GRADE_PATCHES  := eco/eco1.patch
GRADE_CLOCK    := --clock clk_cxl=0.8
GRADE_BOUND_POINTERS :=
GRADE_MAKE     = $(MAKE) BUILD=$(GRADE) RTL="$(GRADE_RTL)" SDC="$(GRADE_SDC)" FLOW_CONSTRAINTS=$(GRADE_SDC_DIR) \
  FLOW_VARIANT_SETTINGS=$(GRADE_SETTINGS) CAPTURE_DESIGN=$(GRADE_SRC)/design.json

.PHONY: grade-source grade-trial

grade-source: $(GRADE_SRC)/design.json

$(GRADE)/source.sum: $(GRADE_PATCHES) eco/prepare_source.py $(RTL) $(sort $(wildcard tb/*.sv sim/*.v)) design.json \
  scripts/xcheck.sh $(GRADE_SDC_DIR)/dcoh.sdc
$(GRADE_SRC)/design.json $(GRADE_RTL) &: $(GRADE)/source.sum
	@echo "$(GRADE): patched sources $(GRADE_CLOCK)"
	@python3 eco/prepare_source.py $(GRADE_CLOCK) --constraints $(GRADE_SDC_DIR) $(GRADE_PATCHES) $(GRADE_SRC) \
	  > $(GRADE)/source.log 2>&1 || \
	  { cat $(GRADE)/source.log; exit 1; }

# Any stage of the grade, by its target's name: grade-synth, grade-place, grade-cts and so on.
grade-%: grade-source
	$(GRADE_MAKE) $*

# The trial's slack by path class at the slow corner, in functional and capture mode: on the placed grade with ideal
# clocks, and on the clock-tree stage's layout with its trees, both with placement parasitics. TRIAL_STAGES can add
# eco/final, the routed layout after make grade-eco, which is extracted.
TRIAL_STAGES ?= place/placed cts/cts

grade-trial: grade-place grade-cts scripts/path_classes.tcl
	@mkdir -p $(GRADE)/trial
	@for stage in $(TRIAL_STAGES); do \
	  for mode in func capture; do \
	    name=$$(basename $$stage)_$$mode; \
	    echo "trial: path classes, $$stage, $$mode"; \
	    CLOCK_MODE=$$mode TRIAL_DB=$(GRADE)/$$stage.odb TRIAL_OUT=$(GRADE)/trial/classes_$$name.rpt \
	      FLOW_BUILD=$(GRADE) FLOW_CONSTRAINTS=$(GRADE_SDC_DIR) $(PNR_RUN) scripts/path_classes.tcl \
	      > $(GRADE)/trial/classes_$$name.log 2>&1 || { tail -n 40 $(GRADE)/trial/classes_$$name.log; exit 1; }; \
	    cat $(GRADE)/trial/classes_$$name.rpt; \
	  done; \
	done

# The project's own checks on the grade's routed layout, each at 800 ps where the period enters: floorplan and pin
# sides, density and SLVT share, skew and insertion in every domain in both modes and corners, the bound of the
# link-side Gray pointers, the grid-drop estimate, scan shift through every chain and capture pulses on the routed
# netlist, the four-state reset check on the grade's sources, and power and drop in shift and capture. The hand-off
# views come first, since the test-mode power reads their parasitics.
.PHONY: grade-checks grade-views grade-gray-bound grade-bumps

# The grade's feed points, found on its final layout; sign-off holds them equal to the committed ones.
grade-bumps: grade-gds
	$(GRADE_MAKE) $(GRADE)/signoff/bumps.toml

grade-gray-bound: grade-gds
	@echo "check: gray pointer bound, $(GRADE)"
	@$(if $(GRADE_BOUND_POINTERS),BOUND_POINTERS="$(GRADE_BOUND_POINTERS)") CLOCK_MODE=func BOUND_DB=$(GRADE)/eco/final.odb BOUND_OUT=$(GRADE)/eco/gray_bound.rpt FLOW_BUILD=$(GRADE) \
	  FLOW_CONSTRAINTS=$(GRADE_SDC_DIR) $(PNR_RUN) scripts/gray_bound.tcl > $(GRADE)/eco/gray_bound.log 2>&1 || \
	  { tail -n 20 $(GRADE)/eco/gray_bound.log; cat $(GRADE)/eco/gray_bound.rpt; exit 1; }
	@tail -n 4 $(GRADE)/eco/gray_bound.rpt

grade-checks: grade-gds grade-bumps grade-views grade-gray-bound
	@mkdir -p $(GRADE)/checks
	@for check in check_floorplan report_density check_slvt; do \
	  echo "check: $$check, $(GRADE)"; \
	  CHECK_DEF=$(GRADE)/eco/final.def FLOW_BUILD=$(GRADE) $(OPENROAD) -no_splash -exit scripts/$$check.tcl \
	    > $(GRADE)/checks/$$check.log 2>&1 || { tail -n 40 $(GRADE)/checks/$$check.log; exit 1; }; \
	  tail -n 1 $(GRADE)/checks/$$check.log; \
	done
	$(GRADE_MAKE) clock-check grid-drop
	@for mode in func shift capture; do \
	  echo "check: memory input hold, $(GRADE), $$mode, at least 10 ps at the fast corner"; \
	  CLOCK_MODE=$$mode MACRO_HOLD_DB=$(GRADE)/eco/final.odb MACRO_HOLD_MIN=10 FLOW_BUILD=$(GRADE) \
	    FLOW_CONSTRAINTS=$(GRADE_SDC_DIR) $(PNR_RUN) flow/macro_hold.tcl > $(GRADE)/eco/macro_hold_$$mode.log 2>&1 || \
	    { tail -n 20 $(GRADE)/eco/macro_hold_$$mode.log; exit 1; }; \
	  head -n 1 $(GRADE)/eco/macro_hold_$$mode.rpt; \
	done
	$(GRADE_MAKE) NETLIST=$(GRADE)/eco/final.v CHAIN_RECORD=$(GRADE)/place/chains.txt dft-sims
	XCHECK_SIM="$(XCHECK_SIM)" XCHECK_DIR=$(realpath $(BUILD))/$(notdir $(GRADE))/xcheck sh $(GRADE_SRC)/scripts/xcheck.sh
	$(GRADE_MAKE) CHAIN_RECORD=$(GRADE)/place/chains.txt test-mode-power
	@cat $(GRADE)/test_power/test_mode_power.rpt

# The grade's hand-off views, written and read back as release 1.0's are, its timing models compared with flat
# timing, and its LEF's outline, pins and obstructions held to release 1.0's, so that the grade drops into the
# same slot.
grade-views: grade-gds $(BUILD)/handoff/readback.rpt scripts/compare_lef.py
	$(GRADE_MAKE) handoff
	$(GRADE_MAKE) handoff-compare
	@python3 scripts/compare_lef.py $(HANDOFF)/dcoh.lef $(GRADE)/handoff/dcoh.lef > $(GRADE)/handoff/lef_compare.rpt || \
	  { cat $(GRADE)/handoff/lef_compare.rpt; exit 1; }
	@cat $(GRADE)/handoff/lef_compare.rpt

# PROJECT CHECKS
# placed-checks names the same checks for the variants' targets, where grade-checks and compact-checks are the
# routed layout's.
.PHONY: placed-checks

placed-checks: checks

checks: $(BUILD)/place/placed.def $(BUILD)/floorplan/floorplan.def
	@mkdir -p $(BUILD)/checks
	@for check in check_floorplan report_density check_slvt; do \
	  echo "check: $$check"; \
	  $(OPENROAD) -no_splash -exit scripts/$$check.tcl > $(BUILD)/checks/$$check.log 2>&1 || \
	    { tail -n 40 $(BUILD)/checks/$$check.log; exit 1; }; \
	  tail -n 1 $(BUILD)/checks/$$check.log; \
	done

# Pictures need a display, which offscreen rendering stands in for.
picture: $(BUILD)/place/placed.def
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/picture.tcl > $(BUILD)/place/picture.log 2>&1

# LAYOUT PICTURE
# The README's pictures of the final layout, scaled down with ImageMagick: doc/layout.png has the placed cells under
# faint M8 and M9 straps, and doc/grid.png the supply grid from M5 to M9 alone. Both show the macros and the keep-out.
layout-picture: $(BUILD)/eco/final.def
	@echo "picture: layout and supply grid"
	@PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/eco/final.png PICTURE_GRID_PNG=$(BUILD)/eco/grid.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/picture.tcl > $(BUILD)/eco/picture.log 2>&1 || \
	  { tail -n 40 $(BUILD)/eco/picture.log; exit 1; }
	convert $(BUILD)/eco/final.png -resize 300x600 -colors 64 doc/layout.png
	convert $(BUILD)/eco/grid.png -resize 300x600 -colors 64 doc/grid.png

# GRADE PICTURE
# GRADE_PICTURE (doc/layout_1250.png) shows the 1.25 GHz grade's final layout as doc/layout.png shows release 1.0's, with the four
# copies of the snoop address register in the link region and the memory clock trim buffers highlighted.
.PHONY: grade-layout-picture

GRADE_PICTURE      := doc/layout_1250.png
GRADE_PICTURE_SIZE := 525x1045
GRADE_PICTURE_HIGHLIGHT := u_snoop.snoop_address* 2 *clk_trim* 3

grade-layout-picture: grade-gds scripts/picture.tcl
	@echo "picture: grade layout"
	@PICTURE_DEF=$(GRADE)/eco/final.def PICTURE_PNG=$(GRADE)/eco/final.png PICTURE_GRID_PNG=$(GRADE)/eco/grid.png \
	  PICTURE_HIGHLIGHT="$(GRADE_PICTURE_HIGHLIGHT)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/picture.tcl > $(GRADE)/eco/picture.log 2>&1 || \
	  { tail -n 40 $(GRADE)/eco/picture.log; exit 1; }
	@grep "^picture:" $(GRADE)/eco/picture.log
	convert $(GRADE)/eco/final.png -resize $(GRADE_PICTURE_SIZE) -colors 128 $(GRADE_PICTURE)

# COMPACT DERIVATIVE
# Release 1.1 in an outline of 18,000 um2 at most, with spare cells, built from release 1.1's patched sources in a
# build folder of its own by the same stages as release 1.0, with 1.0's constraints and the derivative's settings.
COMPACT          := $(BUILD)/compact
COMPACT_SRC      := $(COMPACT)/src
COMPACT_RTL      := $(addprefix $(COMPACT_SRC)/,$(RTL))
COMPACT_SETTINGS := flow/compact.tcl
COMPACT_SDC_DIR  := constraints/compact
COMPACT_SDC      := $(sort $(SDC) $(wildcard $(COMPACT_SDC_DIR)/*.sdc))
COMPACT_PATCHES  := eco/eco1.patch
COMPACT_MAKE      = $(MAKE) BUILD=$(COMPACT) RTL="$(COMPACT_RTL)" SDC="$(COMPACT_SDC)" FLOW_CONSTRAINTS=$(COMPACT_SDC_DIR) \
  FLOW_VARIANT_SETTINGS=$(COMPACT_SETTINGS) CAPTURE_DESIGN=$(COMPACT_SRC)/design.json

.PHONY: compact-source

compact-source: $(COMPACT_SRC)/design.json

$(COMPACT)/source.sum: $(COMPACT_PATCHES) eco/prepare_source.py $(RTL) $(sort $(wildcard tb/*.sv sim/*.v)) design.json \
  scripts/xcheck.sh
$(COMPACT_SRC)/design.json $(COMPACT_RTL) &: $(COMPACT)/source.sum
	@echo "$(COMPACT): patched sources"
	@python3 eco/prepare_source.py $(COMPACT_PATCHES) $(COMPACT_SRC) > $(COMPACT)/source.log 2>&1 || \
	  { cat $(COMPACT)/source.log; exit 1; }

# Any stage or target of the derivative, by its name: compact-synth, compact-place, compact-gds and so on.
compact-%: compact-source
	$(COMPACT_MAKE) $*

# The project's own checks on the derivative's routed layout: floorplan and pin sides with its outline goal, density
# and SLVT share, the spare cells, skew and insertion in every domain in both modes and corners, the grid-drop
# estimate, memory input hold, scan shift through every chain and capture pulses on the routed netlist, the
# four-state reset check on its sources, and power and drop in shift and capture. The hand-off views come first,
# since the test-mode power reads their parasitics.
.PHONY: compact-checks compact-views compact-bumps compact-bumps-file compact-layout-picture

# The derivative's feed points, found on its final layout; sign-off holds them equal to the committed ones, which
# compact-bumps-file renews.
compact-bumps: compact-gds
	$(COMPACT_MAKE) $(COMPACT)/signoff/bumps.toml

compact-bumps-file: compact-bumps
	cp $(COMPACT)/signoff/bumps.toml signoff/dcoh_compact.bumps.toml

compact-checks: compact-gds compact-bumps compact-views
	@mkdir -p $(COMPACT)/checks
	@for check in check_floorplan report_density check_slvt check_spares; do \
	  echo "check: $$check, $(COMPACT)"; \
	  CHECK_DEF=$(COMPACT)/eco/final.def FLOW_BUILD=$(COMPACT) FLOW_VARIANT_SETTINGS=$(COMPACT_SETTINGS) \
	    $(OPENROAD) -no_splash -exit scripts/$$check.tcl > $(COMPACT)/checks/$$check.log 2>&1 || \
	    { tail -n 40 $(COMPACT)/checks/$$check.log; exit 1; }; \
	  tail -n 1 $(COMPACT)/checks/$$check.log; \
	done
	$(COMPACT_MAKE) clock-check grid-drop
	@for mode in func shift capture; do \
	  echo "check: memory input hold, $(COMPACT), $$mode, at least 10 ps at the fast corner"; \
	  CLOCK_MODE=$$mode MACRO_HOLD_DB=$(COMPACT)/eco/final.odb MACRO_HOLD_MIN=10 FLOW_BUILD=$(COMPACT) \
	    FLOW_CONSTRAINTS=$(COMPACT_SDC_DIR) FLOW_VARIANT_SETTINGS=$(COMPACT_SETTINGS) $(PNR_RUN) flow/macro_hold.tcl \
	    > $(COMPACT)/eco/macro_hold_$$mode.log 2>&1 || { tail -n 20 $(COMPACT)/eco/macro_hold_$$mode.log; exit 1; }; \
	  head -n 1 $(COMPACT)/eco/macro_hold_$$mode.rpt; \
	done
	$(COMPACT_MAKE) NETLIST=$(COMPACT)/eco/final.v CHAIN_RECORD=$(COMPACT)/place/chains.txt dft-sims
	XCHECK_SIM="$(XCHECK_SIM)" XCHECK_DIR=$(realpath $(BUILD))/$(notdir $(COMPACT))/xcheck sh $(COMPACT_SRC)/scripts/xcheck.sh
	$(COMPACT_MAKE) CHAIN_RECORD=$(COMPACT)/place/chains.txt test-mode-power
	@cat $(COMPACT)/test_power/test_mode_power.rpt

# The derivative's hand-off views, written and read back as release 1.0's are, its timing models compared with flat
# timing, and its LEF's pins held to release 1.0's edges and order along each edge.
compact-views: compact-gds $(BUILD)/handoff/readback.rpt scripts/compare_lef.py
	$(COMPACT_MAKE) handoff
	$(COMPACT_MAKE) handoff-compare
	@python3 scripts/compare_lef.py --order $(HANDOFF)/dcoh.lef $(COMPACT)/handoff/dcoh.lef \
	  > $(COMPACT)/handoff/lef_compare.rpt || { cat $(COMPACT)/handoff/lef_compare.rpt; exit 1; }
	@cat $(COMPACT)/handoff/lef_compare.rpt

# doc/layout_compact.png shows the derivative's final layout as doc/layout.png shows release 1.0's, with the four
# copies of the snoop address register and the spare groups highlighted.
compact-layout-picture: compact-gds scripts/picture.tcl
	@echo "picture: compact layout"
	@PICTURE_DEF=$(COMPACT)/eco/final.def PICTURE_PNG=$(COMPACT)/eco/final.png PICTURE_GRID_PNG=$(COMPACT)/eco/grid.png \
	  PICTURE_HIGHLIGHT="u_snoop.snoop_address* 2 spare_* 3" QT_QPA_PLATFORM=offscreen FLOW_VARIANT_SETTINGS=$(COMPACT_SETTINGS) \
	  $(OPENROAD) -no_splash -exit scripts/picture.tcl > $(COMPACT)/eco/picture.log 2>&1 || \
	  { tail -n 40 $(COMPACT)/eco/picture.log; exit 1; }
	@grep "^picture:" $(COMPACT)/eco/picture.log
	convert $(COMPACT)/eco/final.png -resize 480x960 -colors 128 doc/layout_compact.png

# ECO 2
# Release 1.4 is the compact derivative with a metal-only change: each clock controller's pulse counter is cleared
# outside test mode by two spare AND gates. The patch goes onto a copy of the sources after ECO 1's, and that copy is
# synthesised only as the reference for equivalence. The layout change is made on release 1.3's final DEF in three
# sessions: the edits, the router's session with every other net held, and the checks on the spliced result. The
# folder takes the shape of a build folder, so that the derivative's checks and hand-off rules run on it.
COMPACT_ECO2          := $(BUILD)/compact_eco2
COMPACT_ECO2_SRC      := $(COMPACT_ECO2)/src
COMPACT_ECO2_RTL      := $(addprefix $(COMPACT_ECO2_SRC)/,$(RTL))
COMPACT_ECO2_CONFIG   := signoff/dcoh_compact_eco2.toml
COMPACT_ECO2_SETTINGS := flow/compact_eco2.tcl
COMPACT_ECO2_WORK     := $(COMPACT_ECO2)/eco2
COMPACT_ECO2_FINAL    := $(COMPACT_ECO2)/eco/final.def $(COMPACT_ECO2)/eco/final.odb $(COMPACT_ECO2)/eco/final.v
ECO2_HOOKS            := tools/eco2_hooks
ECO2_RUN               = FLOW_BUILD=$(COMPACT) ECO2_DIR=$(COMPACT_ECO2_WORK) FLOW_HOOKS=$(ECO2_HOOKS) \
  FLOW_CONSTRAINTS=$(COMPACT_SDC_DIR) FLOW_VARIANT_SETTINGS=$(COMPACT_ECO2_SETTINGS) $(PNR_RUN)
COMPACT_ECO2_MAKE      = $(MAKE) BUILD=$(COMPACT_ECO2) RTL="$(COMPACT_ECO2_RTL)" SDC="$(COMPACT_SDC)" \
  FLOW_CONSTRAINTS=$(COMPACT_SDC_DIR) FLOW_VARIANT_SETTINGS=$(COMPACT_ECO2_SETTINGS) \
  CAPTURE_DESIGN=$(COMPACT_ECO2_SRC)/design.json $(addprefix -o ,$(COMPACT_ECO2_FINAL) $(COMPACT_ECO2)/gds/dcoh.gds)

.PHONY: compact-eco2 compact-eco2-source compact-eco2-checks compact-eco2-views compact-eco2-picture \
  compact-eco2-scan-xstate signoff-compact-eco2

compact-eco2-source: $(COMPACT_ECO2_SRC)/design.json

$(COMPACT_ECO2)/source.sum: eco/eco1.patch eco/eco2.patch eco/prepare_source.py $(RTL) \
  $(sort $(wildcard tb/*.sv sim/*.v)) design.json scripts/xcheck.sh
$(COMPACT_ECO2_SRC)/design.json $(COMPACT_ECO2_RTL) &: $(COMPACT_ECO2)/source.sum
	@echo "compact eco2: patched sources"
	@python3 eco/prepare_source.py eco/eco1.patch eco/eco2.patch $(COMPACT_ECO2_SRC) > $(COMPACT_ECO2)/source.log 2>&1 || \
	  { cat $(COMPACT_ECO2)/source.log; exit 1; }

# The release's layout comes first, from its own stages, and the change's stage reads its final DEF.
compact-eco2: compact-gds compact-eco2-source
	$(MAKE) BUILD=$(COMPACT_ECO2) RTL="$(COMPACT_ECO2_RTL)" SDC="$(COMPACT_SDC)" FLOW_CONSTRAINTS=$(COMPACT_SDC_DIR) \
	  FLOW_VARIANT_SETTINGS=$(COMPACT_SETTINGS) synth
	$(MAKE) $(COMPACT_ECO2)/gds/dcoh.gds $(COMPACT_ECO2)/signoff/bumps.toml

$(COMPACT_ECO2_WORK)/eco2.sum: $(COMPACT)/eco/final.def $(COMPACT)/place/chains.txt eco/eco2.tcl eco/eco2_route.tcl \
  eco/eco2_check.tcl eco/eco2_def.py eco/def_wires.py flow/settings.tcl flow/procs.tcl flow/compact.tcl $(COMPACT_ECO2_SETTINGS) \
  $(COMPACT_SDC) tools/tools.mk $(wildcard $(ECO2_HOOKS)/*.tcl)
$(COMPACT_ECO2_FINAL) $(COMPACT_ECO2)/place/chains.txt &: $(COMPACT_ECO2_WORK)/eco2.sum
	@echo "flow: compact eco2"
	@$(ECO2_RUN) eco/eco2.tcl > $(COMPACT_ECO2_WORK)/edit.log 2>&1 || { tail -n 40 $(COMPACT_ECO2_WORK)/edit.log; exit 1; }
	@python3 eco/eco2_def.py prune $(COMPACT_ECO2_WORK)/edited.def $(COMPACT_ECO2_WORK)/pins.txt \
	  $(COMPACT_ECO2_WORK)/pruned.def > $(COMPACT_ECO2_WORK)/prune.log || { cat $(COMPACT_ECO2_WORK)/prune.log; exit 1; }
	@$(ECO2_RUN) eco/eco2_route.tcl > $(COMPACT_ECO2_WORK)/route.log 2>&1 || \
	  { tail -n 40 $(COMPACT_ECO2_WORK)/route.log; exit 1; }
	@python3 eco/eco2_def.py splice $(COMPACT)/eco/final.def $(COMPACT_ECO2_WORK)/pruned.def \
	  $(COMPACT_ECO2_WORK)/routed_changes.def $(COMPACT_ECO2_WORK)/changed_nets.txt $(COMPACT_ECO2_WORK)/final.def \
	  --report $(COMPACT_ECO2_WORK)/splice.rpt
	@for corner in slow fast; do \
	  ECO2_CORNER=$$corner $(ECO2_RUN) eco/eco2_check.tcl > $(COMPACT_ECO2_WORK)/check_$$corner.log 2>&1 || \
	    { tail -n 40 $(COMPACT_ECO2_WORK)/check_$$corner.log; exit 1; }; \
	done
	@mkdir -p $(COMPACT_ECO2)/eco $(COMPACT_ECO2)/place
	@cp $(COMPACT_ECO2_WORK)/final.def $(COMPACT_ECO2_WORK)/final.odb $(COMPACT_ECO2_WORK)/final.v $(COMPACT_ECO2)/eco/
	@cp $(COMPACT)/place/chains.txt $(COMPACT_ECO2)/place/chains.txt
	@cat $(COMPACT_ECO2_WORK)/edits.txt $(COMPACT_ECO2_WORK)/splice.rpt $(COMPACT_ECO2_WORK)/eco2_slow.rpt \
	  $(COMPACT_ECO2_WORK)/eco2_fast.rpt

$(COMPACT_ECO2)/gds/gds.sum: $(COMPACT_ECO2)/eco/final.def flow/gds.py
$(COMPACT_ECO2)/gds/dcoh.gds: $(COMPACT_ECO2)/gds/gds.sum
	@echo "flow: compact eco2 gds"
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(COMPACT_ECO2)/eco/final.def -rd gds_file=$@ \
	  > $(@D)/gds.log 2>&1 || { tail -n 40 $(@D)/gds.log; exit 1; }

$(COMPACT_ECO2)/signoff/bumps.toml: $(COMPACT_ECO2)/eco/final.def scripts/bumps.tcl
	@mkdir -p $(@D)
	@BUMPS_DEF=$< BUMPS_OUT=$@ FLOW_VARIANT_SETTINGS=$(COMPACT_ECO2_SETTINGS) $(OPENROAD) -no_splash -exit scripts/bumps.tcl \
	  > $(@D)/bumps.log 2>&1 || { tail -n 40 $(@D)/bumps.log; exit 1; }

# The masks that the change re-cuts: every layer of release 1.3's GDS against ECO 2's.
$(COMPACT_ECO2)/masks.rpt: $(COMPACT)/gds/dcoh.gds $(COMPACT_ECO2)/gds/dcoh.gds scripts/compare_masks.py
	@echo "check: masks, compact eco2 against release 1.3"
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r scripts/compare_masks.py -rd start=$(COMPACT)/gds/dcoh.gds \
	  -rd final=$(COMPACT_ECO2)/gds/dcoh.gds > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# TEST MODE IN FOUR STATES
# The bench's scan run in the four-state simulator, on the patched sources and on ECO 2's routed netlist. Each must
# end with BENCH PASS; release 1.3's sources are its bad input (tests/cases/eco2_scan_xstate_release13.sh).
XSTATE_DIR ?= $(COMPACT_ECO2)/xstate

compact-eco2-scan-xstate: compact-eco2-source
	@mkdir -p $(XSTATE_DIR)
	XSTATE_SIM="$(XSTATE_SIM)" NETLIST_SIM="$(NETLIST_SIM)" tclsh scripts/scan_xstate.tcl \
	  $(COMPACT_ECO2_SRC)/design.json rtl $(XSTATE_DIR)/rtl
	XSTATE_SIM="$(XSTATE_SIM)" NETLIST_SIM="$(NETLIST_SIM)" tclsh scripts/scan_xstate.tcl \
	  $(COMPACT_ECO2_SRC)/design.json $(COMPACT_ECO2)/eco/final.v $(XSTATE_DIR)/netlist

# The derivative's own checks on ECO 2's layout, as compact-checks runs them, with the release's floorplan as the
# start of the floorplan check, the spares that the change used allowed by its settings, the masks that changed, the four-state scan run, and the change's own bench on both
# sources.
compact-eco2-checks: compact-eco2 compact-eco2-views $(COMPACT_ECO2)/masks.rpt
	@mkdir -p $(COMPACT_ECO2)/checks
	@for check in check_floorplan report_density check_slvt check_spares; do \
	  echo "check: $$check, compact eco2"; \
	  CHECK_DEF=$(COMPACT_ECO2)/eco/final.def CHECK_START_DEF=$(COMPACT)/floorplan/floorplan.def \
	    FLOW_BUILD=$(COMPACT_ECO2) FLOW_VARIANT_SETTINGS=$(COMPACT_ECO2_SETTINGS) \
	    $(OPENROAD) -no_splash -exit scripts/$$check.tcl > $(COMPACT_ECO2)/checks/$$check.log 2>&1 || \
	    { tail -n 40 $(COMPACT_ECO2)/checks/$$check.log; exit 1; }; \
	  tail -n 1 $(COMPACT_ECO2)/checks/$$check.log; \
	done
	$(COMPACT_ECO2_MAKE) clock-check
	@echo "check: grid drop, compact eco2"
	@GRID_DEF=$(COMPACT_ECO2)/eco/final.def GRID_BUMPS=$(COMPACT_ECO2)/signoff/bumps.toml FLOW_BUILD=$(COMPACT_ECO2) \
	  FLOW_VARIANT_SETTINGS=$(COMPACT_ECO2_SETTINGS) $(OPENROAD) -no_splash -exit flow/grid_drop.tcl \
	  > $(COMPACT_ECO2)/checks/grid_drop.log 2>&1 || { tail -n 40 $(COMPACT_ECO2)/checks/grid_drop.log; exit 1; }
	@cat $(COMPACT_ECO2)/eco/grid_drop.rpt
	@for mode in func shift capture; do \
	  echo "check: memory input hold, compact eco2, $$mode, at least 10 ps at the fast corner"; \
	  CLOCK_MODE=$$mode MACRO_HOLD_DB=$(COMPACT_ECO2)/eco/final.odb MACRO_HOLD_MIN=10 FLOW_BUILD=$(COMPACT_ECO2) \
	    FLOW_CONSTRAINTS=$(COMPACT_SDC_DIR) FLOW_VARIANT_SETTINGS=$(COMPACT_ECO2_SETTINGS) $(PNR_RUN) flow/macro_hold.tcl \
	    > $(COMPACT_ECO2)/eco/macro_hold_$$mode.log 2>&1 || { tail -n 20 $(COMPACT_ECO2)/eco/macro_hold_$$mode.log; exit 1; }; \
	  head -n 1 $(COMPACT_ECO2)/eco/macro_hold_$$mode.rpt; \
	done
	$(COMPACT_ECO2_MAKE) NETLIST=$(COMPACT_ECO2)/eco/final.v CHAIN_RECORD=$(COMPACT_ECO2)/place/chains.txt dft-sims
	XCHECK_SIM="$(XCHECK_SIM)" XCHECK_DIR=$(realpath $(BUILD))/compact_eco2/xcheck sh $(COMPACT_ECO2_SRC)/scripts/xcheck.sh
	$(MAKE) compact-eco2-scan-xstate
	$(MAKE) eco2-bench
	$(COMPACT_ECO2_MAKE) CHAIN_RECORD=$(COMPACT_ECO2)/place/chains.txt test-mode-power
	@cat $(COMPACT_ECO2)/test_power/test_mode_power.rpt

# ECO 2's hand-off views, written and read back as release 1.3's are, its models compared with flat timing, and its
# LEF held equal to release 1.3's, pin for pin.
compact-eco2-views: compact-eco2 compact-views scripts/compare_lef.py
	$(COMPACT_ECO2_MAKE) handoff
	$(COMPACT_ECO2_MAKE) handoff-compare
	@python3 scripts/compare_lef.py $(COMPACT)/handoff/dcoh.lef $(COMPACT_ECO2)/handoff/dcoh.lef \
	  > $(COMPACT_ECO2)/handoff/lef_compare.rpt || { cat $(COMPACT_ECO2)/handoff/lef_compare.rpt; exit 1; }
	@cat $(COMPACT_ECO2)/handoff/lef_compare.rpt

# THE CHANGE'S BENCH
# tb/dcoh_occ_tb.sv counts the clock pulses at test-mode entry, capture and exit at the ports. It must pass on the
# patched sources and fail on release 1.3's.
ECO2_BENCH_RUNS := entry_link entry_fab
ECO2_BENCH_DIR  ?= $(COMPACT_ECO2)/bench

.PHONY: eco2-bench

eco2-bench: compact-eco2-source compact-source
	@mkdir -p $(ECO2_BENCH_DIR)
	@for source in $(COMPACT_ECO2_SRC) $(COMPACT_SRC); do \
	  case $$source in $(COMPACT_ECO2_SRC)) want=PASS; name=release14 ;; *) want=FAIL; name=release13 ;; esac; \
	  for run in $(ECO2_BENCH_RUNS); do \
	    log=$(ECO2_BENCH_DIR)/$${name}_$$run.log; \
	    $(ECO2_BENCH_SIM) tb/dcoh_occ_tb.sv \
	      $$(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $$source/design.json) \
	      sim/asap7_cells.v sim/fakeregfile_128x64.v +test=$$run +period_ns=0.8889 > $$log 2>&1; \
	    last=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	    if [ "$$last" != "BENCH $$want" ]; then echo "FAIL eco2 bench $$run on $$name: '$$last', expected BENCH $$want, see $$log"; exit 1; fi; \
	    echo "eco2 bench $$run on $$name: $$last, as expected"; \
	  done; \
	done

# doc/eco2.png shows the two spare groups, the counters and the new wires on ECO 2's final layout.
compact-eco2-picture: compact-eco2 scripts/eco2_picture.tcl
	@echo "picture: compact eco2"
	@PICTURE_DEF=$(COMPACT_ECO2)/eco/final.def PICTURE_NETS=$(COMPACT_ECO2_WORK)/changed_nets.txt \
	  PICTURE_PNG=$(COMPACT_ECO2)/eco2.png QT_QPA_PLATFORM=offscreen FLOW_VARIANT_SETTINGS=$(COMPACT_ECO2_SETTINGS) \
	  $(OPENROAD) -no_splash -exit scripts/eco2_picture.tcl > $(COMPACT_ECO2)/picture.log 2>&1 || \
	  { tail -n 40 $(COMPACT_ECO2)/picture.log; exit 1; }
	convert $(COMPACT_ECO2)/eco2.png -resize 700x -colors 128 doc/eco2.png

# ECO 3: RELEASE 1.5
# Three repairs of the link and fabric sides (specification, ECO 3), laid out anew in each shipped configuration. Each
# layout is built by the stages, settings and constraints of the layout that it replaces, in a folder of its own, from
# sources patched with ECO 3 after the patches of that layout. The grade's and the derivative's targets serve all three
# with their variables set here; the 1.125 GHz layout takes release 1.0's constraints and settings and its Gray
# pointer bounds of one link period.
ECO3_PATCHES   := eco/eco1.patch eco/eco3.patch
ECO3           := $(BUILD)/eco3
ECO3_1250      := $(BUILD)/eco3_1250
ECO3_COMPACT   := $(BUILD)/eco3_compact
ECO3_MAKE       = $(MAKE) GRADE=$(ECO3) GRADE_PATCHES="$(ECO3_PATCHES)" GRADE_CLOCK= GRADE_SDC_DIR=constraints \
  GRADE_SETTINGS= GRADE_BOUND_POINTERS="$(ECO3_BOUNDS)" GRADE_PICTURE=doc/layout.png GRADE_PICTURE_SIZE=240x480 \
  GRADE_PICTURE_HIGHLIGHT="u_snoop.snoop_address* 2"
ECO3_1250_MAKE  = $(MAKE) GRADE=$(ECO3_1250) GRADE_PATCHES="$(ECO3_PATCHES)"
ECO3_COMPACT_MAKE = $(MAKE) COMPACT=$(ECO3_COMPACT) COMPACT_PATCHES="eco/eco1.patch eco/eco2.patch eco/eco3.patch"
ECO3_BOUNDS    := cpl_wr_ptr_gray {u_go.cpl_wr_ptr_gray[*} 8 clk_fab 888.9 \
  q_free_ptr_gray {u_reader.q_free_ptr_gray[*} 8 clk_fab 888.9 q_wr_ptr_gray {u_axi.q_wr_ptr_gray[*} 8 clk_cxl 888.9

.PHONY: eco3-layouts eco3-all-checks

# Any target of the grade or the derivative for each layout: eco3-gds, eco3-1250-checks, eco3-compact-views and so on.
eco3-1250-%:
	$(ECO3_1250_MAKE) grade-$*

eco3-compact-%:
	$(ECO3_COMPACT_MAKE) compact-$*

eco3-%:
	$(ECO3_MAKE) grade-$*

eco3-layouts: eco3-gds eco3-bumps eco3-1250-gds eco3-1250-bumps eco3-compact-gds eco3-compact-bumps

eco3-all-checks: eco3-checks eco3-1250-checks eco3-compact-checks eco3-compact-test-mode

# The derivative carries ECO 2, so its layout also gets ECO 2's own checks: the bench's scan run in four states on its
# sources and routed netlist, and the pulse counts of tb/dcoh_occ_tb.sv on its sources.
.PHONY: eco3-compact-test-mode

eco3-compact-test-mode: eco3-compact-gds
	@mkdir -p $(ECO3_COMPACT)/xstate $(ECO3_COMPACT)/occ
	XSTATE_SIM="$(XSTATE_SIM)" NETLIST_SIM="$(NETLIST_SIM)" tclsh scripts/scan_xstate.tcl \
	  $(ECO3_COMPACT)/src/design.json rtl $(ECO3_COMPACT)/xstate/rtl
	XSTATE_SIM="$(XSTATE_SIM)" NETLIST_SIM="$(NETLIST_SIM)" tclsh scripts/scan_xstate.tcl \
	  $(ECO3_COMPACT)/src/design.json $(ECO3_COMPACT)/eco/final.v $(ECO3_COMPACT)/xstate/netlist
	@for run in $(ECO2_BENCH_RUNS); do \
	  log=$(ECO3_COMPACT)/occ/$$run.log; \
	  $(ECO2_BENCH_SIM) tb/dcoh_occ_tb.sv \
	    $$(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(ECO3_COMPACT)/src/design.json) \
	    sim/asap7_cells.v sim/fakeregfile_128x64.v +test=$$run +period_ns=0.8889 > $$log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	  if [ "$$last" != "BENCH PASS" ]; then echo "FAIL occ bench $$run on the derivative's ECO 3 sources: '$$last', see $$log"; exit 1; fi; \
	  echo "occ bench $$run on the derivative's ECO 3 sources: $$last"; \
	done

# ECO 3'S TESTS BEFORE THE REPAIR
# The patched bench on release 1.1's RTL: the three bench runs that carry ECO 3's tests must fail there, each with
# the errors of its new test, while the repaired RTL passes them in every configuration's bench.
ECO3_BEFORE := $(BUILD)/eco3_before
# Each bench run, and the words that only its new test's errors carry.
ECO3_TESTS  := go,error_at_snoop_release:error_write_E snoop,bogus_after_go:held_GOs_snooped \
  reset_fab,reset_fab_burst:after_the_AW_of_a

.PHONY: eco3-bench-before

eco3-bench-before:
	@python3 eco/prepare_source.py eco/eco1.patch $(ECO3_BEFORE)/release11 > $(ECO3_BEFORE).log 2>&1 || \
	  { cat $(ECO3_BEFORE).log; exit 1; }
	@python3 eco/prepare_source.py eco/eco1.patch eco/eco3.patch $(ECO3_BEFORE)/eco3/src >> $(ECO3_BEFORE).log 2>&1 || \
	  { cat $(ECO3_BEFORE).log; exit 1; }
	@cp $(ECO3_BEFORE)/release11/rtl/*.sv $(ECO3_BEFORE)/eco3/src/rtl/
	-$(SIGNOFF) run $(ECO3_CONFIG) --only design,bench -D build=$(ECO3_BEFORE) --out $(ECO3_BEFORE)/signoff -j 4 \
	  > $(ECO3_BEFORE)/signoff.log 2>&1
	@for entry in $(ECO3_TESTS); do \
	  test=$${entry%%:*}; words=$$(echo $${entry#*:} | tr _ ' '); \
	  log=$(ECO3_BEFORE)/signoff/bench/run.test=$$test.log; \
	  if ! grep -q "^BENCH FAIL$$" $$log 2>/dev/null || ! grep -q "BENCH ERROR.*$$words" $$log; then \
	    echo "FAIL eco3 tests before the repair: $$test did not fail with its new test's errors, see $$log"; exit 1; \
	  fi; \
	  echo "$$test on release 1.1's RTL: BENCH FAIL, as expected, $$(grep -c "BENCH ERROR.*$$words" $$log) errors of the new test; first:"; \
	  grep -m 1 "BENCH ERROR.*$$words" $$log; \
	done

# ECO PICTURE
# doc/eco1.png shows ECO 1's cells on its final layout, highlighted with the signal nets that they touch, among the
# outlines of the cells around them.
.PHONY: eco1-picture

eco1-picture: $(ECO1)/final.def scripts/eco_picture.tcl
	@echo "picture: eco1"
	@PICTURE_DEF=$< PICTURE_REPORT=$(ECO1)/eco1.rpt PICTURE_PNG=$(ECO1)/eco1.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/eco_picture.tcl > $(ECO1)/picture.log 2>&1 || \
	  { tail -n 40 $(ECO1)/picture.log; exit 1; }
	convert $(ECO1)/eco1.png -resize 700x -colors 128 doc/eco1.png

# IR MAPS
# The static drop of each rail in the whole sign-off run, as the worst pin in each 1 um bin. The colour runs from blue
# at no drop to red at the worst drop or at the 3% limit, whichever is larger, and the limit is marked on the scale.
# IR_VDD_CSV and IR_VSS_CSV can name the grid-drop estimate's files instead.
IR_VDD_CSV ?= $(BUILD)/signoff/full/ir/VDD.voltage.csv
IR_VSS_CSV ?= $(BUILD)/signoff/full/ir/VSS.voltage.csv
IR_MAP_DIR ?= doc

.PHONY: ir-maps

ir-maps:
	python3 scripts/ir_map.py --rail VDD --def $(BUILD)/eco/final.def $(IR_VDD_CSV) $(IR_MAP_DIR)/ir_vdd.png
	python3 scripts/ir_map.py --rail VSS --def $(BUILD)/eco/final.def $(IR_VSS_CSV) $(IR_MAP_DIR)/ir_vss.png

# HAND-OFF VIEWS
# The constraints of each mode are recorded from constraints/ into a file that stands alone. Each mode's timing
# model is written at each corner in a session of its own. The functional sessions also write that corner's
# parasitics, and the slow one the LEF and both netlists. Every view is then read by the tool that takes it, the
# constraints with the netlist and parasitics in OpenSTA, the LEF, the models and the netlist with fill in OpenROAD,
# and the GDS in KLayout.
HANDOFF       := $(BUILD)/handoff
STA           ?= sta
HANDOFF_MODES := func shift capture
HANDOFF_SDC   := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/dcoh_$(mode).sdc)
HANDOFF_LIBS  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(HANDOFF)/dcoh_$(mode)_$(corner).lib))
HANDOFF_SLOW  := $(HANDOFF)/dcoh.lef $(HANDOFF)/dcoh.v $(HANDOFF)/dcoh_physical.v $(HANDOFF)/dcoh_slow.spef
HANDOFF_READS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(HANDOFF)/work/readback_$(mode)_$(corner).log))

handoff: $(HANDOFF)/readback.rpt

$(HANDOFF)/handoff.sum: $(BUILD)/eco/final.odb flow/handoff.tcl scripts/handoff_sdc.tcl scripts/handoff_lef.tcl $(COMMON)

$(HANDOFF)/dcoh_%.sdc: $(HANDOFF)/handoff.sum
	@echo "flow: hand-off constraints, $*"
	@mkdir -p $(HANDOFF)/work
	@CLOCK_MODE=$* $(PNR_RUN) scripts/handoff_sdc.tcl > $(HANDOFF)/work/sdc_$*.log 2>&1 || \
	  { tail -n 40 $(HANDOFF)/work/sdc_$*.log; exit 1; }

# $(1): mode, $(2): corner.
define handoff_view
	@echo "flow: hand-off views, $(1) $(2)"
	@CLOCK_MODE=$(1) HANDOFF_CORNER=$(2) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/work/views_$(1)_$(2).log 2>&1 || \
	  { tail -n 40 $(HANDOFF)/work/views_$(1)_$(2).log; exit 1; }
endef

$(HANDOFF)/dcoh_%_slow.lib: $(HANDOFF)/dcoh_%.sdc
	$(call handoff_view,$*,slow)

$(HANDOFF)/dcoh_%_fast.lib: $(HANDOFF)/dcoh_%.sdc
	$(call handoff_view,$*,fast)

$(HANDOFF_SLOW): $(HANDOFF)/dcoh_func_slow.lib
	@test -s $@

$(HANDOFF)/dcoh_fast.spef: $(HANDOFF)/dcoh_func_fast.lib
	@test -s $@

# The kit's Liberty warns of its own arcs (1212) on every reading, so those lines are left out of the tail.
$(HANDOFF)/work/readback_%.log: $(HANDOFF_SDC) $(HANDOFF)/dcoh.v $(HANDOFF)/dcoh_slow.spef $(HANDOFF)/dcoh_fast.spef \
  scripts/handoff_readback.tcl
	@echo "read back: constraints, $*"
	@view=$*; CLOCK_MODE=$${view%_*} HANDOFF_CORNER=$${view##*_} $(STA) -no_splash -exit scripts/handoff_readback.tcl \
	  > $@.new 2>&1 || { grep -v "^Warning 1212" $@.new | tail -n 40; exit 1; }
	@mv $@.new $@

$(HANDOFF)/readback.rpt: $(HANDOFF_SDC) $(HANDOFF_READS) $(HANDOFF_LIBS) $(HANDOFF_SLOW) $(BUILD)/gds/dcoh.gds \
  scripts/handoff_views.tcl scripts/handoff_gds.py
	@echo "read back: LEF, timing models, netlist with fill"
	@$(OPENROAD) -no_splash -exit scripts/handoff_views.tcl > $(HANDOFF)/work/views.log 2>&1 || \
	  { grep -v "^\[INFO" $(HANDOFF)/work/views.log | tail -n 40; exit 1; }
	@echo "read back: GDS"
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r scripts/handoff_gds.py -rd gds_file=$(BUILD)/gds/dcoh.gds \
	  -rd handoff_dir=$(HANDOFF) > $(HANDOFF)/work/gds.log 2>&1 || { tail -n 40 $(HANDOFF)/work/gds.log; exit 1; }
	@tail -q -n 1 $(HANDOFF_READS) $(HANDOFF)/work/views.log $(HANDOFF)/work/gds.log > $@
	@cat $@

# ECO 1 HAND-OFF VIEWS
# The hand-off rules above run again on a build folder of their own that holds the ECO's layout in place of the
# released one, so every view is written and read back the same way. The LEF's pins and outline must equal
# release 1.0's.
ECO1_VIEWS := $(ECO1)/views

.PHONY: eco1-handoff

eco1-handoff: $(ECO1)/dcoh.gds $(ECO1)/final.odb $(HANDOFF)/readback.rpt scripts/compare_lef.py
	@mkdir -p $(ECO1_VIEWS)/eco $(ECO1_VIEWS)/gds
	@ln -sfn $(abspath $(ECO1)/final.odb) $(ECO1_VIEWS)/eco/final.odb
	@ln -sfn $(abspath $(ECO1)/dcoh.gds) $(ECO1_VIEWS)/gds/dcoh.gds
	$(MAKE) BUILD=$(ECO1_VIEWS) -o $(ECO1_VIEWS)/eco/final.odb -o $(ECO1_VIEWS)/gds/dcoh.gds handoff
	@python3 scripts/compare_lef.py $(HANDOFF)/dcoh.lef $(ECO1_VIEWS)/handoff/dcoh.lef > $(ECO1_VIEWS)/handoff/lef_compare.rpt || \
	  { cat $(ECO1_VIEWS)/handoff/lef_compare.rpt; exit 1; }
	@cat $(ECO1_VIEWS)/handoff/lef_compare.rpt

# FEED POINTS
# Sign-off feeds the grid at bumps on the M9 straps of the final layout. The configuration includes a committed copy,
# which sign-off holds equal to this one. 'make bumps' renews it.
$(BUILD)/signoff/bumps.toml: $(BUILD)/eco/final.def scripts/bumps.tcl
	@mkdir -p $(@D)
	@BUMPS_DEF=$< BUMPS_OUT=$@ $(OPENROAD) -no_splash -exit scripts/bumps.tcl > $(@D)/bumps.log 2>&1 || \
	  { tail -n 40 $(@D)/bumps.log; exit 1; }

bumps: $(BUILD)/signoff/bumps.toml
	cp $< signoff/dcoh.bumps.toml

# CLOCK CHECK
# Skew and insertion of every domain, memories included, on the extracted final layout in both modes and corners.
clock-check: $(BUILD)/eco/final.odb flow/clock_report.tcl
	@for view in $(CLOCK_VIEWS); do \
	  echo "check: clocks, $$view"; \
	  CLOCK_DB=$(BUILD)/eco/final.odb CLOCK_CHECK=1 CLOCK_MODE=$${view%_*} CLOCK_CORNER=$${view##*_} \
	    $(PNR_RUN) flow/clock_report.tcl > $(BUILD)/eco/clock_report_$$view.log 2>&1 || \
	    { tail -n 20 $(BUILD)/eco/clock_report_$$view.log; exit 1; }; \
	  head -n 4 $(BUILD)/eco/clocks_$$view.rpt; \
	done

# GRID DROP
# The static drop once the trees stand, at typical power, with sign-off's resistances and bumps, before routing.
grid-drop: $(BUILD)/cts/grid_drop.rpt

$(BUILD)/cts/bumps.toml: $(BUILD)/cts/cts.def scripts/bumps.tcl flow/settings.tcl
	@BUMPS_DEF=$< BUMPS_OUT=$@ $(OPENROAD) -no_splash -exit scripts/bumps.tcl > $(@D)/bumps.log 2>&1 || \
	  { tail -n 40 $(@D)/bumps.log; exit 1; }

$(BUILD)/cts/grid_drop.rpt: $(BUILD)/cts/cts.def $(BUILD)/cts/bumps.toml flow/grid_drop.tcl flow/settings.tcl
	@echo "check: grid drop"
	@GRID_DEF=$< GRID_BUMPS=$(BUILD)/cts/bumps.toml $(OPENROAD) -no_splash -exit flow/grid_drop.tcl \
	  > $(@D)/grid_drop.log 2>&1 || { tail -n 40 $(@D)/grid_drop.log; exit 1; }
	@cat $@

# SIGN-OFF
early: $(BUILD)/place/placed.def
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/place/placed.def

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

# The whole run of each configuration of release 1.5, and the project's own checks on each final layout: ECO 3 laid
# out at 1.125 GHz, in the 1.25 GHz grade and in the compact derivative. The flows run first, one stage at a time,
# with the released layouts of release 1.0, the grade and the derivative, which the [frozen] tables and the views'
# comparisons start from. Then the own checks run one after another, beside the three sign-off runs, which read only
# the flows' files; SIGNOFF_PARALLEL of these four lines run at once, each sign-off run with SIGNOFF_JOBS jobs. Each
# sign-off run holds about 10 GB in one of its steps, and three at once ran out of the machine's 47 GB (run 19).
# SIGNOFF_FLAGS can add --record or --release to the runs. The command takes one of the two at a time, so a first
# record and the release bars are two runs. A second call in the same build folder rebuilds no stage, since no stage
# reads what sign-off writes. The targets signoff-dcoh, signoff-eco1, signoff-grade, signoff-compact and
# signoff-compact-eco2 run the earlier releases' configurations on their own layouts, outside make signoff.
GRADE_CONFIG        := signoff/dcoh_1250.toml
COMPACT_CONFIG      := signoff/dcoh_compact.toml
ECO3_CONFIG         := signoff/dcoh_eco3.toml
ECO3_1250_CONFIG    := signoff/dcoh_1250_eco3.toml
ECO3_COMPACT_CONFIG := signoff/dcoh_compact_eco3.toml
SIGNOFF_PARALLEL    ?= 2

.PHONY: signoff-flows signoff-checks signoff-eco3 signoff-eco3-1250 signoff-eco3-compact signoff-dcoh signoff-eco1 \
  signoff-grade signoff-compact

signoff: signoff-flows
	$(MAKE) --output-sync=target -j $(SIGNOFF_PARALLEL) signoff-checks signoff-eco3 signoff-eco3-1250 \
	  signoff-eco3-compact

signoff-flows: gds grade-gds compact-gds eco3-layouts

signoff-checks:
	$(MAKE) eco3-all-checks

signoff-eco3:
	$(SIGNOFF) run $(ECO3_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/eco3 $(SIGNOFF_FLAGS)

signoff-eco3-1250:
	$(SIGNOFF) run $(ECO3_1250_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/eco3_1250 \
	  $(SIGNOFF_FLAGS)

signoff-eco3-compact:
	$(SIGNOFF) run $(ECO3_COMPACT_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/eco3_compact \
	  $(SIGNOFF_FLAGS)

signoff-dcoh:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/full $(SIGNOFF_FLAGS_DCOH)

signoff-eco1:
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/eco1 $(SIGNOFF_FLAGS)

signoff-grade:
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/g1250 $(SIGNOFF_FLAGS)

signoff-compact:
	$(SIGNOFF) run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/compact $(SIGNOFF_FLAGS)

signoff-compact-eco2:
	$(SIGNOFF) run $(COMPACT_ECO2_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/compact_eco2 \
	  $(SIGNOFF_FLAGS)

# EQUIVALENCE
# The checker refuses paths through links, so it runs in the real build folder. EQUIV_NETLIST selects the netlist,
# the placed one unless another is named.
EQUIV_NETLIST ?= $(BUILD)/place/placed.v
EQUIV_DIR     ?= $(realpath $(BUILD))/equivalence

equivalence: $(EQUIV_NETLIST) $(BUILD)/synth/dcoh.v
	@mkdir -p $(EQUIV_DIR)
	$(EQUIV_PREPARE) $(EQUIV_DIR) $(EQUIV_NETLIST) $(BUILD)/synth/stages $(RTL)
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml

# FOUR-STATE RESET CHECK
xcheck:
	XCHECK_SIM="$(XCHECK_SIM)" sh scripts/xcheck.sh

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# PROTOCOL MODELS
model:
	$(MAKE) -C model

clean:
	rm -rf $(addprefix $(BUILD)/,synth floorplan place cts route eco gds handoff checks equivalence signoff)

# SCAN SHIFT AND CAPTURE SIMULATIONS
# NETLIST selects the netlist, the placed one until the routed one exists. NETLIST_SIM is the simulator's command
# line from the tools' include, and the scripts fail without it. Both run the link PLL at clk_cxl's period in
# CAPTURE_DESIGN, the design description of the configuration that is checked.
NETLIST      ?= $(BUILD)/place/placed.v
CHAIN_RECORD ?= $(BUILD)/place/chains.txt
CAPTURE_DESIGN ?= design.json
DFT_SIM_DIR   = $(BUILD)/dftsim/$(basename $(notdir $(NETLIST)))

.PHONY: dft-sims capture-pulses scan-shift

dft-sims: capture-pulses scan-shift

capture-pulses: $(NETLIST)
	NETLIST_SIM="$(NETLIST_SIM)" CAPTURE_DESIGN=$(CAPTURE_DESIGN) tclsh scripts/capture_pulses.tcl $(NETLIST) \
	  $(DFT_SIM_DIR)/capture

scan-shift: $(NETLIST)
	NETLIST_SIM="$(NETLIST_SIM)" CAPTURE_DESIGN=$(CAPTURE_DESIGN) tclsh scripts/scan_shift.tcl $(NETLIST) $(CHAIN_RECORD) \
	  $(DFT_SIM_DIR)/shift

# CHECKS ON BAD INPUTS
# Each case feeds one of the project's checks a bad input made from the layout in CASE_LAYOUT, and exits 0 only when
# that check fails as it should. A case gets an empty folder of its own in CASE_DIR.
CASES       ?= $(sort $(wildcard tests/cases/*.sh tests/cases/*.tcl))
CASE_LAYOUT ?= $(BUILD)
CASES_DIR   ?= $(BUILD)/cases
CASE_TIME_S ?= 1800

.PHONY: check-cases

check-cases:
	@mkdir -p $(CASES_DIR)
	@passed=0; failed=0; \
	for file in $(CASES); do \
	  name=$$(basename $${file%.*}); \
	  case $$file in *.tcl) shell=tclsh ;; *) shell=bash ;; esac; \
	  rm -rf $(CASES_DIR)/$$name; mkdir -p $(CASES_DIR)/$$name; \
	  CASE_DIR=$(CASES_DIR)/$$name CASE_LAYOUT=$(CASE_LAYOUT) OPENROAD="$(OPENROAD)" NETLIST_SIM="$(NETLIST_SIM)" PNR_RUN="$(PNR_RUN)" \
	    timeout $(CASE_TIME_S) $$shell $$file > $(CASES_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    passed=$$((passed + 1)); echo "PASS $$name: $$(tail -n 1 $(CASES_DIR)/$$name.log)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name: exit $$status, see $(CASES_DIR)/$$name.log"; \
	    tail -n 5 $(CASES_DIR)/$$name.log; \
	  fi; \
	done; \
	echo "check-cases: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# TIMING MODELS AGAINST FLAT TIMING
# Each mode's model at each corner is timed against the netlist with that corner's parasitics, under the hand-off
# constraints, in a session of its own. All six run, and the target fails after the summary if any of them failed or
# left no summary. HANDOFF on the command line selects another folder of views.
COMPARE_THREADS ?= 4

.PHONY: handoff-compare

handoff-compare:
	@mkdir -p $(HANDOFF)/work
	@rm -f $(HANDOFF)/compare.rpt.new
	@failed=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in slow fast; do \
	    echo "compare: timing model, $$mode $$corner"; \
	    report=$(HANDOFF)/work/compare_$${mode}_$$corner.rpt; \
	    CLOCK_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) FLOW_THREADS=$(COMPARE_THREADS) \
	      $(STA) -no_splash -exit scripts/handoff_compare.tcl > $(HANDOFF)/work/compare_$${mode}_$$corner.log 2>&1 || failed=1; \
	    line=$$(tail -n 1 $$report 2>/dev/null); \
	    case "$$line" in \
	      "compare $$mode $$corner: pass,"*) ;; \
	      "compare $$mode $$corner: "*) failed=1 ;; \
	      *) failed=1; line="compare $$mode $$corner: FAIL, no summary, see $(HANDOFF)/work/compare_$${mode}_$$corner.log" ;; \
	    esac; \
	    echo "$$line" >> $(HANDOFF)/compare.rpt.new; \
	  done; \
	done; \
	mv -f $(HANDOFF)/compare.rpt.new $(HANDOFF)/compare.rpt; \
	cat $(HANDOFF)/compare.rpt; \
	[ $$failed -eq 0 ]

# TEST-MODE POWER
# Power and static drop in scan shift and in capture at the typical corner, from the activity of the scan-shift and
# capture-pulse simulations of the routed netlist, with the registers started from random values so that no net
# stays unknown. Shift is measured over its whole run after start-up. Capture is measured over its time in test mode
# and over each capture's pulse pair, and its drop is solved for the test-mode average and for the pair of highest
# power. The drop is flow/grid_drop.tcl's, on the final DEF and its own feed points. The power sessions run one
# thread each, TEST_POWER_JOBS at a time.
include tools/test_power.mk

TEST_POWER_DIR      ?= $(BUILD)/test_power
TEST_POWER_NETLIST  := $(BUILD)/eco/final.v
TEST_POWER_SPEF     := $(BUILD)/handoff/dcoh_slow.spef
TEST_POWER_DEF      := $(BUILD)/eco/final.def
TEST_POWER_START_NS := 20
TEST_POWER_PULSES   := u_occ_cxl.u_mux.clk_out u_occ_fab.u_mux.clk_out
TEST_POWER_JOBS     ?= 4
TEST_SHIFT          := $(TEST_POWER_DIR)/shift
TEST_CAPTURE        := $(TEST_POWER_DIR)/capture
TEST_DROPS          := $(TEST_SHIFT)/drop/grid_drop.rpt $(TEST_CAPTURE)/drop_test_mode/grid_drop.rpt \
  $(TEST_CAPTURE)/drop_peak/grid_drop.rpt

.PHONY: test-mode-power

test-mode-power: $(TEST_POWER_DIR)/test_mode_power.rpt

$(TEST_SHIFT)/activity.saif: $(TEST_POWER_NETLIST) $(CHAIN_RECORD) scripts/scan_shift.tcl scripts/scan_shift.sv \
  scripts/netlist_sim.tcl $(CAPTURE_DESIGN)
	@echo "test-mode power: scan-shift simulation"
	@mkdir -p $(@D)
	@NETLIST_SIM="$(NETLIST_SIM) $(SIM_KNOWN_START) \
	  $(call SIM_ACTIVITY,$@,scan_shift.pins.dut,$(TEST_POWER_START_NS))" CAPTURE_DESIGN=$(CAPTURE_DESIGN) \
	  tclsh scripts/scan_shift.tcl $(TEST_POWER_NETLIST) $(CHAIN_RECORD) $(@D) > $(@D)/simulation.log 2>&1 || \
	  { tail -n 20 $(@D)/simulation.log; exit 1; }
	@tail -n 1 $(@D)/simulation.log
	@test -s $@ || { echo "test-mode power: the shift simulation wrote no activity"; exit 1; }

$(TEST_SHIFT)/pins/shift.saif: $(TEST_SHIFT)/activity.saif scripts/pin_activity.py
	@mkdir -p $(@D)
	@python3 scripts/pin_activity.py --scope scan_shift/pins/dut $(TEST_POWER_NETLIST) $< $@ \
	  > $(TEST_SHIFT)/activity.log 2>&1 || { cat $(TEST_SHIFT)/activity.log; exit 1; }
	@cat $(TEST_SHIFT)/activity.log

$(TEST_CAPTURE)/dump.vcd: $(TEST_POWER_NETLIST) scripts/capture_pulses.tcl scripts/capture_pulses.sv \
  scripts/netlist_sim.tcl $(CAPTURE_DESIGN)
	@echo "test-mode power: capture-pulse simulation"
	@mkdir -p $(@D)
	@NETLIST_SIM="$(NETLIST_SIM) $(SIM_KNOWN_START) $(call SIM_DUMP,$@)" CAPTURE_DESIGN=$(CAPTURE_DESIGN) \
	  tclsh scripts/capture_pulses.tcl $(TEST_POWER_NETLIST) $(@D) > $(@D)/simulation.log 2>&1 || \
	  { tail -n 20 $(@D)/simulation.log; exit 1; }
	@tail -n 1 $(@D)/simulation.log
	@test -s $@ || { echo "test-mode power: the capture simulation wrote no dump"; exit 1; }

# The windows' activity of the nets goes to windows/, and the same for every pin to pins/.
$(TEST_CAPTURE)/windows.tsv: $(TEST_CAPTURE)/dump.vcd scripts/capture_windows.py scripts/pin_activity.py
	@echo "test-mode power: capture windows"
	@rm -rf $(@D)/windows $(@D)/pins
	@mkdir -p $(@D)/pins
	@python3 scripts/capture_windows.py --scope capture_pulses.pins.dut --start $(TEST_POWER_START_NS) \
	  --test-mode test_mode --scan-enable scan_en $(addprefix --pulse ,$(TEST_POWER_PULSES)) $< $(@D)/windows
	@: > $(@D)/activity.log
	@for saif in $(@D)/windows/*.saif; do \
	  python3 scripts/pin_activity.py --scope capture_pulses/pins/dut $(TEST_POWER_NETLIST) $$saif \
	    $(@D)/pins/$$(basename $$saif) >> $(@D)/activity.log 2>&1 || { tail -n 1 $(@D)/activity.log; exit 1; }; \
	done
	@grep "^pin_activity: test_mode " $(@D)/activity.log
	@mv $(@D)/windows/windows.tsv $@

# One line of work a session: the shift window, then the capture windows dealt out to TEST_POWER_JOBS sessions.
$(TEST_SHIFT)/power.tsv $(TEST_CAPTURE)/power.tsv &: $(TEST_SHIFT)/pins/shift.saif $(TEST_CAPTURE)/windows.tsv \
  $(TEST_POWER_NETLIST) $(TEST_POWER_SPEF) scripts/test_mode_power.tcl scripts/mode_activity.tcl $(SDC) \
  flow/settings.tcl
	@echo "test-mode power: power of each window, $(TEST_POWER_JOBS) sessions at a time"
	@rm -rf $(TEST_SHIFT)/power $(TEST_CAPTURE)/power
	@{ echo "shift $(TEST_SHIFT)/pins/shift.saif"; \
	  ls $(TEST_CAPTURE)/pins/*.saif | awk -v jobs=$(TEST_POWER_JOBS) \
	    '{ group[NR % jobs] = group[NR % jobs] " " $$0 } END { for (slot in group) print "capture" group[slot] }'; \
	} | xargs -L 1 -P $(TEST_POWER_JOBS) sh -c 'log=$(TEST_POWER_DIR)/$$0/power_$$(basename $$1 .saif).log; \
	  POWER_MODE=$$0 POWER_ACTIVITY="$$*" POWER_OUT=$(TEST_POWER_DIR)/$$0/power POWER_NETLIST=$(TEST_POWER_NETLIST) \
	  POWER_SPEF=$(TEST_POWER_SPEF) $(STA) -no_splash -threads 1 -exit scripts/test_mode_power.tcl > $$log 2>&1 || \
	  { tail -n 5 $$log; exit 1; }; grep "^power" $$log' || exit 1
	@for mode in $(TEST_SHIFT) $(TEST_CAPTURE); do \
	  first=$$(ls $$mode/power/*.tsv | head -n 1); \
	  { head -n 1 $$first; for table in $$mode/power/*.tsv; do tail -n +2 $$table; done; } > $$mode/power.tsv; \
	done

# The drop of each rail in shift, in the capture average and in the capture pair of highest power, three sessions of
# one thread at a time.
$(TEST_DROPS) &: $(TEST_SHIFT)/power.tsv $(TEST_CAPTURE)/power.tsv $(TEST_POWER_DEF) $(TEST_POWER_SPEF) \
  scripts/test_mode_drop.tcl scripts/mode_activity.tcl flow/grid_drop.tcl flow/settings.tcl scripts/bumps.tcl $(SDC)
	@echo "test-mode power: static drop"
	@BUMPS_DEF=$(TEST_POWER_DEF) BUMPS_OUT=$(TEST_POWER_DIR)/bumps.toml $(OPENROAD) -no_splash -exit scripts/bumps.tcl \
	  > $(TEST_POWER_DIR)/bumps.log 2>&1 || { tail -n 20 $(TEST_POWER_DIR)/bumps.log; exit 1; }
	@awk -F'\t' 'NR == 1 { for (i = 1; i <= NF; i++) column[$$i] = i; next } \
	  $$1 ~ /^pair_/ && (peak == "" || $$column["total_mw"] > best) { peak = $$1; best = $$column["total_mw"] } \
	  END { if (peak == "") exit 1; print peak }' $(TEST_CAPTURE)/power.tsv > $(TEST_CAPTURE)/peak
	@printf "%s %s %s\n" shift/drop shift shift/pins/shift.saif \
	  capture/drop_test_mode capture capture/pins/test_mode.saif \
	  capture/drop_peak capture capture/pins/$$(cat $(TEST_CAPTURE)/peak).saif | \
	xargs -L 1 -P 3 sh -c 'rm -rf $(TEST_POWER_DIR)/$$0; mkdir -p $(TEST_POWER_DIR)/$$0; \
	  ln -s $(abspath $(TEST_POWER_DEF)) $(TEST_POWER_DIR)/$$0/final.def; \
	  DROP_MODE=$$1 DROP_ACTIVITY=$(TEST_POWER_DIR)/$$2 DROP_SPEF=$(TEST_POWER_SPEF) \
	  GRID_DEF=$(TEST_POWER_DIR)/$$0/final.def GRID_BUMPS=$(TEST_POWER_DIR)/bumps.toml \
	  $(OPENROAD) -no_splash -threads 1 -exit scripts/test_mode_drop.tcl > $(TEST_POWER_DIR)/$$0/drop.log 2>&1 || \
	  { tail -n 5 $(TEST_POWER_DIR)/$$0/drop.log; exit 1; }; \
	  grep -h "drop .* limit" $(TEST_POWER_DIR)/$$0/grid_drop.rpt' || exit 1

$(TEST_POWER_DIR)/test_mode_power.rpt: $(TEST_DROPS) scripts/test_mode_report.py scripts/pin_activity.py
	@python3 scripts/test_mode_report.py $(addprefix --clock ,clk_scan clk_cxl clk_fab clk_ring $(TEST_POWER_PULSES)) \
	  $(TEST_POWER_DIR) $@
