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

# Sign-off's bench may not reach inside the design, so the stage turnaround,
# clock gate and macro clock checkers, bound into the sequencer, the running
# minimum, the lanes, the SATD engines and the memory wrappers, run on the
# simulator alone. Each run of the bench is named test:seed.
BENCH_RUNS    := workload:1 sizes:2 large:12 edges:3 stream:4 stream:5 registers:6 race:7 \
                 clk_reset:8 bus_reset:9 both_resets:10 scan_mode:11
BENCH_STARTS  := 1 random:1 random:2 random:3 random:4 random:5 random:6 random:7 random:8
BENCH_FLAGS   := --timescale 1ns/1ps --threads 1 --top achillea_fme_tb +period_ns=0.714
BENCH_SIM      = $(SIM) sim -f $(BUILD)/sim/files.f $(BENCH_FLAGS)
BENCH_CHECKS  := tb/fme_gated_checks.f
WRAPPER_BENCH := tb/fme_wrapper_gate.f
WRAPPER_FLAGS := --timescale 1ns/1ps --threads 1 --top fme_wrapper_gate_tb
CHECKS_DIR    := $(BUILD)/sim/checks
CUT_DIR       := $(CHECKS_DIR)/bad/test_enable_cut

# Every run with the bound checkers passes, the scan_mode run once more with
# scan_en raised together with scan_mode, as in shift, and the memory
# wrappers alone in every mode. The workload run gives the largest stage
# turnaround and the macro access shares.
bench-checks: $(BUILD)/sim/files.f $(BENCH_CHECKS) $(WRAPPER_BENCH)
	@mkdir -p $(CHECKS_DIR)
	@failed=0; for run in $(BENCH_RUNS) scan_mode:11:scan_shift; do \
		test=$$(echo $$run | cut -d: -f1); seed=$$(echo $$run | cut -d: -f2); \
		extra=$$(echo $$run | cut -s -d: -f3); log=$(CHECKS_DIR)/$$test.$$seed$${extra:+.$$extra}.log; \
		if $(BENCH_SIM) -F $(BENCH_CHECKS) +test=$$test +seed=$$seed $${extra:++$$extra} > $$log 2>&1 \
			&& grep -q '^BENCH PASS' $$log; then echo "PASS  $$test seed $$seed$${extra:+ $$extra}"; \
		else echo "FAIL  $$test seed $$seed$${extra:+ $$extra}: $$(grep -m1 -E 'BENCH FAIL|rror' $$log)"; failed=1; fi; \
	done; \
	if $(SIM) sim -F $(WRAPPER_BENCH) $(WRAPPER_FLAGS) > $(CHECKS_DIR)/wrapper_gates.log 2>&1 \
		&& grep -q '^WRAPPER GATES PASS' $(CHECKS_DIR)/wrapper_gates.log; then echo "PASS  memory wrapper gates"; \
	else echo "FAIL  memory wrapper gates: $$(grep -m1 -E 'BENCH FAIL|rror' $(CHECKS_DIR)/wrapper_gates.log)"; failed=1; fi; \
	grep -h '^FIGURE turnaround_cycles' $(CHECKS_DIR)/workload.1.log || { echo "bench-checks: no turnaround figure"; failed=1; }; \
	test $$(grep -c '^FIGURE macro_access' $(CHECKS_DIR)/workload.1.log) -eq 14 \
		|| { echo "bench-checks: macro access figures missing"; failed=1; }; \
	grep -h '^FIGURE macro_access' $(CHECKS_DIR)/workload.1.log; \
	exit $$failed

# The checkers must fail on a turnaround bound of 2, on the window's read
# stage held valid, on a descriptor queue head fetched while held, on stage C
# winners kept from the flight list, on a macro gate and the table gate held
# open, on sign-off's surviving mutants 2 and 13 of release 1.1, on test
# enables cut in shift and in the wrapper bench, and on a stray memory
# wrapper, macro and clock gate
bench-checks-bad: $(BUILD)/sim/files.f $(BENCH_CHECKS) $(WRAPPER_BENCH) tests/cases/test_enable_cut.patch
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(BENCH_SIM) -F $(BENCH_CHECKS) -F tests/cases/turnaround_limit_tight.f \
		+test=workload +seed=1 > $(CHECKS_DIR)/bad/turnaround.log 2>&1; then \
		echo "bench-checks-bad: the bound of 2 passed"; exit 1; fi
	@grep -q 'read 4 cycles after the last cost, limit 2' $(CHECKS_DIR)/bad/turnaround.log \
		|| { tail -5 $(CHECKS_DIR)/bad/turnaround.log; echo "bench-checks-bad: wrong failure for the bound of 2"; exit 1; }
	@if $(BENCH_SIM) -F $(BENCH_CHECKS) tests/cases/window_read_valid_stuck.sv \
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
	@if $(BENCH_SIM) -F $(BENCH_CHECKS) tests/cases/macro_gate_held_open.sv \
		+test=workload +seed=1 > $(CHECKS_DIR)/bad/gate_open.log 2>&1; then \
		echo "bench-checks-bad: the open macro gate passed"; exit 1; fi
	@grep -q 'u_result_queue.u_store.u_write_clock_check: write clock pulsed with no access and scan_en 0' \
		$(CHECKS_DIR)/bad/gate_open.log \
		|| { tail -5 $(CHECKS_DIR)/bad/gate_open.log; echo "bench-checks-bad: wrong failure for the open macro gate"; exit 1; }
	@if $(BENCH_SIM) -F $(BENCH_CHECKS) tests/cases/table_gate_held_open.sv \
		+test=workload +seed=1 > $(CHECKS_DIR)/bad/table_gate.log 2>&1; then \
		echo "bench-checks-bad: the open table gate passed"; exit 1; fi
	@grep -q 'u_ctrl.u_table.u_table_gate_check: clock pulsed with no load, reset or scan_en' \
		$(CHECKS_DIR)/bad/table_gate.log \
		|| { tail -5 $(CHECKS_DIR)/bad/table_gate.log; echo "bench-checks-bad: wrong failure for the open table gate"; exit 1; }
	@for mutant in 2 13; do dir=$(CHECKS_DIR)/bad/mutant_$$mutant; \
		rm -rf $$dir && mkdir -p $$dir/tests/cases \
		&& cp -r design.json rtl model tb $$dir && cp tests/cases/fme_model_cases.sv $$dir/tests/cases \
		&& patch --fuzz=0 -s -p1 -d $$dir < tests/cases/mutant_$$mutant.patch \
		&& tclsh scripts/file_list.tcl $$dir/design.json $(abspath $(CHECKS_DIR))/bad/mutant_$$mutant > $$dir/files.f \
		|| exit 1; \
		if $(SIM) sim -f $$dir/files.f $(BENCH_FLAGS) -F $(BENCH_CHECKS) +test=workload +seed=1 \
			> $(CHECKS_DIR)/bad/mutant_$$mutant.log 2>&1; then \
			echo "bench-checks-bad: mutant $$mutant passed"; exit 1; fi; \
	done
	@grep -q 'u_result_queue.u_count_check: count 1, holding 0' $(CHECKS_DIR)/bad/mutant_2.log \
		|| { tail -5 $(CHECKS_DIR)/bad/mutant_2.log; echo "bench-checks-bad: wrong failure for mutant 2"; exit 1; }
	@grep -q 'u_coef.u_v_tap_check: taps changed with no read' $(CHECKS_DIR)/bad/mutant_13.log \
		|| { tail -5 $(CHECKS_DIR)/bad/mutant_13.log; echo "bench-checks-bad: wrong failure for mutant 13"; exit 1; }
	@rm -rf $(CUT_DIR) && mkdir -p $(CUT_DIR)/tests/cases \
		&& cp -r design.json rtl model tb $(CUT_DIR) && cp tests/cases/fme_model_cases.sv $(CUT_DIR)/tests/cases \
		&& patch --fuzz=0 -s -p1 -d $(CUT_DIR) < tests/cases/test_enable_cut.patch \
		&& tclsh scripts/file_list.tcl $(CUT_DIR)/design.json $(abspath $(CUT_DIR)) > $(CUT_DIR)/files.f
	@if $(SIM) sim -f $(CUT_DIR)/files.f $(BENCH_FLAGS) -F $(BENCH_CHECKS) \
		+test=scan_mode +seed=11 +scan_shift > $(CHECKS_DIR)/bad/test_enable.log 2>&1; then \
		echo "bench-checks-bad: the cut test enables passed"; exit 1; fi
	@grep -q 'u_window.g_buffer\[1\].g_bank\[5\].u_sram.u_clock_check: clock not pulsed while scan_en is 1' \
		$(CHECKS_DIR)/bad/test_enable.log \
		&& grep -q 'g_lane\[2\].u_lane.u_rest_gate_check test enable 0 while scan_en is 1' $(CHECKS_DIR)/bad/test_enable.log \
		|| { tail -5 $(CHECKS_DIR)/bad/test_enable.log; echo "bench-checks-bad: wrong failure for the cut test enables"; exit 1; }
	@if $(SIM) sim -F $(CUT_DIR)/$(WRAPPER_BENCH) $(WRAPPER_FLAGS) > $(CHECKS_DIR)/bad/wrapper_test_enable.log 2>&1 \
		&& grep -q '^WRAPPER GATES PASS' $(CHECKS_DIR)/bad/wrapper_test_enable.log; then \
		echo "bench-checks-bad: the cut test enable passed the wrapper bench"; exit 1; fi
	@grep -q 'u_sram_256x64.u_clock_check: clock not pulsed while scan_en is 1' $(CHECKS_DIR)/bad/wrapper_test_enable.log \
		|| { tail -5 $(CHECKS_DIR)/bad/wrapper_test_enable.log; echo "bench-checks-bad: wrong failure of the wrapper bench"; exit 1; }
	@if $(BENCH_SIM) --top stray_macro_wrapper -F $(BENCH_CHECKS) tests/cases/stray_macro_wrapper.sv \
		+test=workload +seed=1 > $(CHECKS_DIR)/bad/stray.log 2>&1; then \
		echo "bench-checks-bad: the stray memories and gate passed"; exit 1; fi
	@grep -q ' outside: 1 macro clock gates checked, 0 expected' $(CHECKS_DIR)/bad/stray.log \
		&& grep -q ' 39 macro clock gates checked, 38 expected' $(CHECKS_DIR)/bad/stray.log \
		&& grep -q ' 40 macro clock pins in the design, 39 checked' $(CHECKS_DIR)/bad/stray.log \
		&& grep -q ' 48 clock gates in the design, 47 checked' $(CHECKS_DIR)/bad/stray.log \
		|| { tail -5 $(CHECKS_DIR)/bad/stray.log; echo "bench-checks-bad: wrong failure for the stray memories and gate"; exit 1; }
	@echo "bench-checks-bad: the bound of 2, the stuck read stage, the overrun head, the withheld winners," \
		"the open macro gate, the open table gate, mutants 2 and 13, the cut test enables, in both benches, and the stray memories and gate fail as they must"

# The release 1.0 bound-check list, kept as a listed miss since the macro
# and table gates of release 1.1. Every run must fail, and only on gates
# that open for a fill, a queue push or a table write while the engine is
# quiet and on the gate count; a lane or SATD gate reported open fails this
# target, as does any other failure.
BOUND_LIST  := tb/fme_bound_checks.f
BOUND_DIR   ?= $(CHECKS_DIR)/bound
BOUND_RUNS  ?= $(BENCH_RUNS)
BOUND_EXTRA ?=

bench-bound: $(BUILD)/sim/files.f $(BOUND_LIST)
	@mkdir -p $(BOUND_DIR)
	@rm -f $(BOUND_DIR)/*.misses
	@failed=0; for run in $(BOUND_RUNS); do \
		test=$${run%:*}; seed=$${run#*:}; log=$(BOUND_DIR)/$$test.$$seed.log; \
		$(BENCH_SIM) -F $(BOUND_LIST) $(BOUND_EXTRA) +test=$$test +seed=$$seed > $$log 2>&1; \
		if grep -q '^BENCH PASS' $$log; then echo "bench-bound: $$test seed $$seed passed, the miss is gone"; failed=1; continue; fi; \
		grep -q '^BENCH FAIL$$' $$log || { echo "bench-bound: $$test seed $$seed has no verdict"; failed=1; continue; }; \
		grep '^BENCH FAIL: ' $$log | sed 's/^BENCH FAIL: [0-9.]* ns: //' > $(BOUND_DIR)/$$test.$$seed.misses; \
		if grep -E 'g_lane\[|u_prim_satd|u_sec_satd' $(BOUND_DIR)/$$test.$$seed.misses; then \
			echo "bench-bound: $$test seed $$seed reports a lane or SATD gate open"; failed=1; fi; \
		if grep -v -E '^clock gate achillea_fme_tb\.dut\..*\.u_gate_check open with no block in flight$$|^[0-9]+ clock gates checked, 6 expected$$' \
			$(BOUND_DIR)/$$test.$$seed.misses; then \
			echo "bench-bound: $$test seed $$seed fails on something else"; failed=1; fi; \
	done; \
	cat $(BOUND_DIR)/*.misses | sed -e 's/^clock gate achillea_fme_tb\.dut\.//' -e 's/\.u_icg\.u_gate_check open.*//' \
		| sort | uniq -c | sort -k2 > $(BOUND_DIR)/summary.txt; \
	cat $(BOUND_DIR)/summary.txt; \
	test $$failed -eq 0 && echo "bench-bound: every run fails only on macro, table and register gates opened while quiet, as listed"; \
	exit $$failed

# The same must fail when the window's read stage is held valid, which keeps
# the lane gates open after the last block
bench-bound-bad: $(BUILD)/sim/files.f $(BOUND_LIST) tests/cases/window_read_valid_stuck.sv
	@mkdir -p $(CHECKS_DIR)/bad/bound
	@if $(MAKE) --no-print-directory bench-bound BOUND_RUNS=workload:1 BOUND_DIR=$(CHECKS_DIR)/bad/bound \
		BOUND_EXTRA=tests/cases/window_read_valid_stuck.sv > $(CHECKS_DIR)/bad/bound.log 2>&1; then \
		cat $(CHECKS_DIR)/bad/bound.log; echo "bench-bound-bad: the stuck read stage passed"; exit 1; fi
	@grep -q '^bench-bound: workload seed 1 reports a lane or SATD gate open$$' $(CHECKS_DIR)/bad/bound.log \
		|| { cat $(CHECKS_DIR)/bad/bound.log; echo "bench-bound-bad: wrong failure"; exit 1; }
	@echo "bench-bound-bad: the lane gates held open fail as they must"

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

.PHONY: bench-checks bench-checks-bad bench-random bench-bound bench-bound-bad
