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
# first, and the same scan shifts, flat timing and checks on the ECO levels.
# Every step runs, and the target fails after the last one if any failed.
# The top's sign-off reads the slice's run, so the slice goes first.
SIGNOFF_STEPS := signoff-tdu_slice scan-shift-tdu_slice signoff-tdu scan-shift-tdu flat-timing checks \
	signoff-tdu_slice_eco signoff-tdu_eco scan-shift-tdu_slice_eco scan-shift-tdu_eco flat-timing-eco checks-eco

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory $$step SIGNOFF_ARGS=--record || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

clean:
	rm -rf build/*
