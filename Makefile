SHELL := /bin/bash
export TMPDIR ?= /tmp

THREADS ?= 8

.PHONY: all ci signoff-ci early-ci signoff clean

all: ci

-include mk/*.mk

# CONTINUOUS INTEGRATION
# The sign-off command judges the sources and the bench; the slice flow runs
# through global placement; the early sign-off holds each level's constraints.

ci: signoff-ci flow-ci early-ci

signoff-ci:
	signoff run signoff/tdu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_tdu

early-ci: build/tdu_slice/4_place.odb build/tdu/1_synth.v
	signoff run signoff/tdu_slice.toml --early build/tdu_slice/4_place.odb --out build/signoff/early_tdu_slice
	signoff run signoff/tdu.toml --early build/tdu/1_synth.v --out build/signoff/early_tdu

# SIGN-OFF
# Both levels from their sources to GDS, the sign-off of each with its
# figures written to runs/signoff.csv, the scan shift of the slice and of the
# whole block on the final netlists, flat timing over both levels and the own
# checks, then both levels again through the kit update by ECO, slice
# first, and the same scan shifts, flat timing and checks on the ECO levels,
# and last the hand-off views of all four levels.
#
# Each step is one make target, run with its output in build/signoff_steps/
# STEP.log. The steps run side by side where their inputs allow: a step
# waits only for the steps whose results it reads (below), so the block's
# scan shifts, the kit ECO and the slice's runs go on beside the top's
# detailed route and sign-off. The top's sign-off waits for the slice's,
# whose run its levels check reads, and the top ECO's for the frozen top's,
# so that no two top sign-off runs share the cores. Every step runs, as in
# a run of one step after another, except one whose database a failed build
# step (the four below) did not write, or whose input step was not run: it
# counts as failed and is not started, so that it neither builds that
# database again nor reads an older run. The target fails
# after the last step and names every failed one.
BUILD_STEPS := finish-tdu_slice finish-tdu eco-tdu_slice_eco eco-tdu_eco
SIGNOFF_STEPS := finish-tdu_slice signoff-tdu_slice scan-shift-tdu_slice \
	finish-tdu signoff-tdu scan-shift-tdu flat-timing checks \
	eco-tdu_slice_eco signoff-tdu_slice_eco scan-shift-tdu_slice_eco \
	eco-tdu_eco signoff-tdu_eco scan-shift-tdu_eco flat-timing-eco checks-eco handoff
STEP_DIR := build/signoff_steps

step-signoff-tdu_slice step-scan-shift-tdu_slice step-finish-tdu step-eco-tdu_slice_eco: step-finish-tdu_slice
step-signoff-tdu: step-finish-tdu step-signoff-tdu_slice
step-scan-shift-tdu: step-finish-tdu step-finish-tdu_slice
step-flat-timing step-checks: step-signoff-tdu
step-signoff-tdu_slice_eco: step-eco-tdu_slice_eco step-signoff-tdu_slice
step-scan-shift-tdu_slice_eco: step-eco-tdu_slice_eco
step-eco-tdu_eco: step-finish-tdu step-eco-tdu_slice_eco
step-signoff-tdu_eco: step-eco-tdu_eco step-signoff-tdu step-signoff-tdu_slice_eco
step-scan-shift-tdu_eco: step-eco-tdu_eco step-eco-tdu_slice_eco
step-flat-timing-eco step-checks-eco: step-signoff-tdu_eco
step-handoff: step-signoff-tdu step-signoff-tdu_eco

.PHONY: $(SIGNOFF_STEPS:%=step-%)
$(SIGNOFF_STEPS:%=step-%): step-%:
	@for need in $(^:step-%=%); do \
		if grep -qx "$$need" $(STEP_DIR)/not_run 2>/dev/null \
				|| { echo " $(BUILD_STEPS) " | grep -q " $$need " \
					&& grep -qx "$$need" $(STEP_DIR)/failed 2>/dev/null; }; then \
			echo "$*" >> $(STEP_DIR)/failed; echo "$*" >> $(STEP_DIR)/not_run; \
			echo "signoff: $* not run, since $$need was not built or not run"; exit 0; \
		fi; \
	done; \
	echo "signoff: $* started at $$(date -u +%H:%M:%S)"; \
	if $(MAKE) -j1 --no-print-directory $* SIGNOFF_ARGS=--record > $(STEP_DIR)/$*.log 2>&1; then \
		echo "signoff: $* passed at $$(date -u +%H:%M:%S)"; \
	else \
		echo "$*" >> $(STEP_DIR)/failed; \
		echo "signoff: $* failed at $$(date -u +%H:%M:%S), see $(STEP_DIR)/$*.log"; \
		tail -n 3 $(STEP_DIR)/$*.log | sed 's/^/    /'; \
	fi

signoff:
	@rm -rf $(STEP_DIR) && mkdir -p $(STEP_DIR)
	@$(MAKE) --no-print-directory -j $(words $(SIGNOFF_STEPS)) $(SIGNOFF_STEPS:%=step-%)
	@grep -H -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' $(STEP_DIR)/*.log /dev/null || true
	@if [ -s $(STEP_DIR)/failed ]; then \
		echo "signoff: failed: $$(tr '\n' ' ' < $(STEP_DIR)/failed)"; exit 1; \
	fi; \
	echo "signoff: every step passed"

clean:
	rm -rf build/*
