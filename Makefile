include tools/tools.mk

BUILD     := build
FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
SIGNOFF   ?= signoff
CONFIG    := signoff/dcoh.toml

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_BUILD   := $(BUILD)
export FLOW_THREADS := $(PNR_THREADS)
export FLOW_HOOKS   := $(PNR_HOOKS)
export EQUIV_THREADS EQUIV_WALL_S

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL)),)
RTL := $(sort $(wildcard rtl/*.sv))
endif
SDC    := $(sort $(wildcard constraints/*.sdc))
COMMON := flow/settings.tcl flow/load.tcl flow/procs.tcl $(SDC) tools/tools.mk $(wildcard $(PNR_HOOKS)/*.tcl)

.PHONY: all ci synth floorplan place cts-trial checks picture early eqcheck model bench signoff clean FORCE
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

$(BUILD)/place/place_detail.sum: $(BUILD)/place/stitched.odb flow/place_detail.tcl $(COMMON)
$(BUILD)/place/placed.odb $(BUILD)/place/placed.def $(BUILD)/place/placed.v &: $(BUILD)/place/place_detail.sum
	$(call layout_stage,place_detail)

# CLOCK TREE TRIAL
cts-trial: $(BUILD)/cts/clocks_func.rpt $(BUILD)/cts/clocks_capture.rpt

$(BUILD)/cts/cts_trial.sum: $(BUILD)/place/placed.odb flow/cts_trial.tcl $(COMMON)
$(BUILD)/cts/cts.odb: $(BUILD)/cts/cts_trial.sum
	$(call layout_stage,cts_trial)

$(BUILD)/cts/clock_report.sum: $(BUILD)/cts/cts.odb flow/clock_report.tcl $(COMMON)
$(BUILD)/cts/clocks_%.rpt: $(BUILD)/cts/clock_report.sum
	@echo "flow: clock report, $*"
	@CLOCK_MODE=$* $(PNR_RUN) flow/clock_report.tcl > $(@D)/clock_report_$*.log 2>&1 || \
	  { tail -n 40 $(@D)/clock_report_$*.log; exit 1; }

# PROJECT CHECKS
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

# SIGN-OFF
early: $(BUILD)/place/placed.def
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/place/placed.def

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

signoff: cts-trial checks
	$(SIGNOFF) run $(CONFIG)

# EQUIVALENCE
# The checker refuses paths through links, so it runs in the real build folder.
EQUIV_DIR = $(realpath $(BUILD))/equivalence

eqcheck: $(BUILD)/place/placed.v $(BUILD)/synth/dcoh.v
	@mkdir -p $(EQUIV_DIR)
	$(EQUIV_PREPARE) $(EQUIV_DIR) $(BUILD)/place/placed.v $(BUILD)/synth/stages $(RTL)
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# PROTOCOL MODELS
model:
	$(MAKE) -C model

clean:
	rm -rf $(addprefix $(BUILD)/,synth floorplan place cts checks equivalence signoff)
