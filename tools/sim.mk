# =============================================================================
# sim.mk   Simulator commands
# =============================================================================

SIM       ?= poppy
SIM_SEED  ?= 1

# four-state run of one bench test: make sim TEST=workload
sim: $(BUILD)/sim/files.f
	cd $(BUILD)/sim && $(SIM) sim -f files.f --top achillea_fme_tb --seed $(SIM_SEED) +test=$(TEST)

$(BUILD)/sim/files.f: design.json scripts/file_list.tcl
	mkdir -p $(BUILD)/sim
	tclsh scripts/file_list.tcl design.json $(CURDIR) > $@

.PHONY: sim

# -----------------------------------------------------------------------------
# Bench runs with checkers bound inside the design
# -----------------------------------------------------------------------------

# Sign-off's bench may not reach inside the design, so the stage turnaround
# and clock gate checkers, bound into the sequencer, the running minimum and
# the gate cells, run on the simulator alone. Each run of the bench is named
# test:seed.
BENCH_RUNS   := workload:1 sizes:2 large:12 edges:3 stream:4 stream:5 registers:6 race:7 \
                clk_reset:8 bus_reset:9 both_resets:10 scan_mode:11
BENCH_STARTS := 1 random:1 random:2 random:3 random:4 random:5 random:6 random:7 random:8
BENCH_SIM     = $(SIM) sim -f $(BUILD)/sim/files.f --timescale 1ns/1ps --threads 1 \
                --top achillea_fme_tb +period_ns=0.714
CHECKS_DIR   := $(BUILD)/sim/checks

# Every run with the bound checkers passes; the workload run gives the
# largest stage turnaround
bench-checks: $(BUILD)/sim/files.f tb/fme_bound_checks.f
	@mkdir -p $(CHECKS_DIR)
	@failed=0; for run in $(BENCH_RUNS); do \
		test=$${run%:*}; seed=$${run#*:}; log=$(CHECKS_DIR)/$$test.$$seed.log; \
		if $(BENCH_SIM) -F tb/fme_bound_checks.f +test=$$test +seed=$$seed > $$log 2>&1 \
			&& grep -q '^BENCH PASS' $$log; then echo "PASS  $$test seed $$seed"; \
		else echo "FAIL  $$test seed $$seed: $$(grep -m1 -E 'BENCH FAIL|rror' $$log)"; failed=1; fi; \
	done; \
	grep -h '^FIGURE turnaround_cycles' $(CHECKS_DIR)/workload.1.log || { echo "bench-checks: no turnaround figure"; failed=1; }; \
	exit $$failed

# The checkers must fail on a turnaround bound of 2, on the window's read
# stage held valid, on a descriptor queue head fetched while held, and on
# stage C winners kept from the flight list
bench-checks-bad: $(BUILD)/sim/files.f tb/fme_bound_checks.f
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(BENCH_SIM) -F tb/fme_bound_checks.f -F tests/cases/turnaround_limit_tight.f \
		+test=workload +seed=1 > $(CHECKS_DIR)/bad/turnaround.log 2>&1; then \
		echo "bench-checks-bad: the bound of 2 passed"; exit 1; fi
	@grep -q 'read 4 cycles after the last cost, limit 2' $(CHECKS_DIR)/bad/turnaround.log \
		|| { tail -5 $(CHECKS_DIR)/bad/turnaround.log; echo "bench-checks-bad: wrong failure for the bound of 2"; exit 1; }
	@if $(BENCH_SIM) -F tb/fme_bound_checks.f tests/cases/window_read_valid_stuck.sv \
		+test=workload +seed=1 > $(CHECKS_DIR)/bad/read_valid.log 2>&1; then \
		echo "bench-checks-bad: the stuck read stage passed"; exit 1; fi
	@grep -q 'open with no block in flight' $(CHECKS_DIR)/bad/read_valid.log \
		|| { tail -5 $(CHECKS_DIR)/bad/read_valid.log; echo "bench-checks-bad: wrong failure for the stuck read stage"; exit 1; }
	@if $(BENCH_SIM) tests/cases/desc_queue_head_overrun.sv \
		+test=workload +seed=1 > $(CHECKS_DIR)/bad/head.log 2>&1; then \
		echo "bench-checks-bad: the overrun head passed"; exit 1; fi
	@grep -q 'u_desc_queue.head_free' $(CHECKS_DIR)/bad/head.log \
		|| { tail -5 $(CHECKS_DIR)/bad/head.log; echo "bench-checks-bad: wrong failure for the overrun head"; exit 1; }
	@if $(BENCH_SIM) tests/cases/flight_pop_withheld.sv \
		+test=workload +seed=1 > $(CHECKS_DIR)/bad/flight.log 2>&1; then \
		echo "bench-checks-bad: the withheld winners passed"; exit 1; fi
	@grep -q 'flight_bound: more than 3 blocks in flight' $(CHECKS_DIR)/bad/flight.log \
		|| { tail -5 $(CHECKS_DIR)/bad/flight.log; echo "bench-checks-bad: wrong failure for the withheld winners"; exit 1; }
	@echo "bench-checks-bad: the bound of 2, the stuck read stage, the overrun head and the withheld winners fail as they must"

# Every run from an all-ones and from eight random two-state starts of the
# design passes, assertions included
bench-random: $(BUILD)/sim/files.f
	@mkdir -p $(CHECKS_DIR)/random
	@failed=0; for start in $(BENCH_STARTS); do for run in $(BENCH_RUNS); do \
		test=$${run%:*}; seed=$${run#*:}; log=$(CHECKS_DIR)/random/$$(echo $$start | tr : _).$$test.$$seed.log; \
		if $(BENCH_SIM) --two-state=$$start --two-state-module achillea_fme +test=$$test +seed=$$seed > $$log 2>&1 \
			&& grep -q '^BENCH PASS' $$log; then :; \
		else echo "FAIL  start $$start, $$test seed $$seed: $$(grep -m1 -E 'BENCH FAIL|Scope|rror' $$log)"; failed=1; fi; \
	done; done; \
	test $$failed -eq 0 && echo "bench-random: $(words $(BENCH_RUNS)) runs from each of $(words $(BENCH_STARTS)) starts pass"; \
	exit $$failed

.PHONY: bench-checks bench-checks-bad bench-random
