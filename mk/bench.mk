BENCH_DIR := build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS := 1.25
BENCH_SOURCES = rtl/tdu_pkg.sv $(filter-out rtl/tdu_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	$(sort $(wildcard tb/macros/*.sv)) tb/tdu_model.sv tb/tdu_tb.sv

# The clock gate instantiates the ASAP7 ICG, which is read from the kit as a library.
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# RUNS
# A run is a test name, with a seed after the slash where it takes one.
# Run shared is not in the sign-off bench (design.json), whose twelve runs
# pass. It holds the link-credit cases that the present design misses.
BENCH_RUNS := workload hot contention credits shared loads regs reset_core reset_reg reset_both random/1 random/2 random/3

.PHONY: bench bench-candidates

$(BENCH_DIR)/obj/Vtdu_tb: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal --timescale 1ns/1ps \
		--top-module tdu_tb -Mdir $(BENCH_DIR)/obj -o Vtdu_tb \
		$(BENCH_SOURCES) -v $(BENCH_CELLS) > $(BENCH_DIR)/build.log 2>&1 \
		|| { grep -E '%Error' $(BENCH_DIR)/build.log; exit 1; }

# Every run is made, and the target fails after the last one if any failed.
# A run passes when its last line before Verilator's own report is BENCH PASS.
bench: $(BENCH_DIR)/obj/Vtdu_tb
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
		test=$${run%/*}; \
		args="+test=$$test"; \
		if [ "$$test" != "$$run" ]; then args="$$args +seed=$${run#*/}"; fi; \
		log=$(BENCH_DIR)/logs/$${run/\//_}.log; \
		start=$$(date +%s%N); \
		$(BENCH_DIR)/obj/Vtdu_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		time_ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		total=$$(( total + time_ms )); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			verdict=pass; \
		else \
			verdict=FAIL; failed=$$((failed + 1)); \
		fi; \
		printf '%-14s %-5s %6d ms  %s\n' "$$run" "$$verdict" "$$time_ms" "$$(grep -h -E '^(FIGURE|BENCH FAIL)' $$log | tr '\n' ' ')"; \
	done; \
	echo "bench: $$failed of $(words $(BENCH_RUNS)) runs failed, $$total ms of run time"; \
	test $$failed -eq 0

# CANDIDATES AT THE LOW END
# The sign-off bench cannot override parameters, so the workload, hot and
# credits runs are built again from a copy of the sources whose package sets
# CANDIDATES to the low end of its range. The copied package keeps its
# original's time, so that an unchanged tree is not built again.
CANDIDATES_LOW := 4
CANDIDATES_DIR := build/bench_candidates

bench-candidates:
	@grep -q '^  localparam int CANDIDATES = 8;' rtl/tdu_pkg.sv \
		|| { echo "bench-candidates: rtl/tdu_pkg.sv has no CANDIDATES line to rewrite" >&2; exit 1; }
	@mkdir -p $(CANDIDATES_DIR)/src
	@cp -p -r rtl tb $(CANDIDATES_DIR)/src
	@sed -i 's/^  localparam int CANDIDATES = 8;/  localparam int CANDIDATES = $(CANDIDATES_LOW);/' $(CANDIDATES_DIR)/src/rtl/tdu_pkg.sv
	@grep -q '^  localparam int CANDIDATES = $(CANDIDATES_LOW);' $(CANDIDATES_DIR)/src/rtl/tdu_pkg.sv \
		|| { echo "bench-candidates: CANDIDATES not rewritten" >&2; exit 1; }
	@touch -r rtl/tdu_pkg.sv $(CANDIDATES_DIR)/src/rtl/tdu_pkg.sv
	@echo "bench-candidates: CANDIDATES = $(CANDIDATES_LOW)"
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(CANDIDATES_DIR) BENCH_RUNS="workload hot credits shared" \
		BENCH_SOURCES="$(addprefix $(CANDIDATES_DIR)/src/,$(BENCH_SOURCES))"
