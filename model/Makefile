BUILD ?= ../build/qm
THREADS ?= 2
TIMEOUT ?= 300
MODELS := qm_messages qm_pipeline

.PHONY: all clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%.verifier

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

# Unpacked states take more memory (under 0.5 GB here) and save about a
# third of the run time, most of it in the single-threaded liveness proof.
$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --pack-state off --deadlock-detection stuck --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A verifier that times out, crashes or reports an error fails the target.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@rm -f $@
	@timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -A2 "^State Space Explored" $(BUILD)/$*.log | tail -1; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
		grep -m1 -A2 "error trace for" $(BUILD)/$*.log; \
		echo "$*: FAIL (exit $$status, log $(BUILD)/$*.log)"; exit 1; \
	fi
	@echo "$*: PASS"
	@touch $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) $(MODELS:%=$(BUILD)/%.log) $(MODELS:%=$(BUILD)/%.pass)
