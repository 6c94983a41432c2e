BUILD ?= /var/cache/dcoh-build/model
THREADS ?= 2
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=gnu11 -O2 -mcx16

MODELS := message pipeline

# The message model has no clock, so a state with no move left is a deadlock.
# The pipeline model always has a next cycle and relies on its liveness check.
message_DEADLOCK := stuck
pipeline_DEADLOCK := off

.PHONY: all clean model-faults $(MODELS)
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

# VERIFIERS
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RUNS
# A run passes only when the verifier exits cleanly within the time limit and
# reports no error. Every cover in the models must be hit, or the run fails.
$(MODELS): %: $(BUILD)/%.verifier
	@echo "running $* model"
	@status=0; timeout $(TIME_LIMIT) stdbuf -oL $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: not finished within $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -A2 "error trace for\|not hit\|violated" $(BUILD)/$*.log | head -20; \
	  echo "$*: failed, see $(BUILD)/$*.log"; exit 1; fi
	@grep "rules fired in" $(BUILD)/$*.log

# FAULT RUNS
# Each run sets FAULT in a copy of a model and must fail with the given
# message. A fault that passes, or fails in another way, fails the target.
FAULT_RUNS := message-1 message-2 pipeline-1 pipeline-2 pipeline-3 pipeline-4 pipeline-5 \
  pipeline-6 pipeline-7 pipeline-8

fault-message-1: EXPECT := deadlock
fault-message-2: EXPECT := error entries neither wait nor hold back
fault-pipeline-1: EXPECT := stream lists hold every live tracker in order
fault-pipeline-2: EXPECT := waiting tracker waits on an older one of its line
fault-pipeline-3: EXPECT := request for a line less than two edges after its previous data
fault-pipeline-4: EXPECT := D2H Data later than the release bound
fault-pipeline-5: EXPECT := liveness property
fault-pipeline-6: EXPECT := stream lists hold every live tracker in order
fault-pipeline-7: EXPECT := eligible order lists exactly the eligible trackers
fault-pipeline-8: EXPECT := D2H Data later than the release bound

.PHONY: $(addprefix fault-,$(FAULT_RUNS))

model-faults: $(addprefix fault-,$(FAULT_RUNS))

$(addprefix fault-,$(FAULT_RUNS)): fault-%: | $(BUILD)
	$(eval model := $(word 1,$(subst -, ,$*)))
	$(eval number := $(word 2,$(subst -, ,$*)))
	sed 's/^  FAULT: 0;/  FAULT: $(number);/' $(model).m > $(BUILD)/fault-$*.m
	grep -q '^  FAULT: $(number);' $(BUILD)/fault-$*.m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $($(model)_DEADLOCK) \
	  --output $(BUILD)/fault-$*.c $(BUILD)/fault-$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/fault-$*.verifier $(BUILD)/fault-$*.c -lpthread
	@status=0; timeout $(TIME_LIMIT) stdbuf -oL $(BUILD)/fault-$*.verifier > $(BUILD)/fault-$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "fault $*: not finished within $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "fault $*: not detected"; exit 1; fi; \
	if ! grep -q "$(EXPECT)" $(BUILD)/fault-$*.log; then \
	  echo "fault $*: failed without the expected message ($(EXPECT))"; exit 1; fi
	@echo "fault $*: found ($(EXPECT))"

clean:
	rm -rf $(BUILD)
