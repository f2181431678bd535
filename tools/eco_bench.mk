# =============================================================================
# eco_bench.mk   Release 1.2 bench runs, comparison and faulty cases
# =============================================================================

ECO_RTL_PATCH   ?= eco/barrier_rtl.patch
ECO_BENCH_PATCH ?= eco/barrier_bench.patch
ECO_KNOWN       := eco/bench_compare_known.txt
ECO_BENCH_DIR   := $(BUILD)/eco/bench
ECO_PARTS       := stream,barrier,barrier_race,barrier_reset:5,13,14,15
ECO_RUNS        := $(filter-out stream:5,$(BENCH_RUNS)) $(ECO_PARTS)
ECO_PARTS_ARGS  := +test=$(firstword $(subst :, ,$(ECO_PARTS))) +seed=$(lastword $(subst :, ,$(ECO_PARTS)))

# Copy of the checkout's design.json, rtl, model, tb and model cases, with
# the patches applied in order, and its file list
eco_copy = rm -rf $(1) && mkdir -p $(1)/tests/cases \
	&& cp -r design.json rtl model tb $(1) && cp tests/cases/fme_model_cases.sv $(1)/tests/cases \
	&& for patch in $(2); do patch --fuzz=0 -s -p1 -d $(1) < $$patch || exit 1; done \
	&& tclsh scripts/file_list.tcl $(1)/design.json $(abspath $(1)) > $(1)/files.f

$(ECO_BENCH_DIR)/rtl12/files.f: $(ECO_RTL_PATCH) design.json scripts/file_list.tcl
	@$(call eco_copy,$(@D),$(ECO_RTL_PATCH))

$(ECO_BENCH_DIR)/release12/files.f: $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) design.json scripts/file_list.tcl
	@$(call eco_copy,$(@D),$(ECO_RTL_PATCH) $(ECO_BENCH_PATCH))

# -----------------------------------------------------------------------------
# Release 1.2 bench
# -----------------------------------------------------------------------------

# The twelve runs of the patched design.json. Each passes only when its last
# line is BENCH PASS.
eco-bench: $(ECO_BENCH_DIR)/release12/files.f
	@mkdir -p $(ECO_BENCH_DIR)/release12/logs
	@failed=0; for run in $(ECO_RUNS); do \
		test=$${run%:*}; seed=$${run#*:}; log=$(ECO_BENCH_DIR)/release12/logs/$$test.$$seed.log; \
		$(SIM) sim -f $< $(BENCH_FLAGS) +test=$$test +seed=$$seed > $$log 2>&1; \
		if test "$$(tail -n 1 $$log)" = "BENCH PASS"; then \
			echo "PASS  $$test seed $$seed: $$(grep '^[0-9]* results of' $$log | sed 's/.*beats, //' | paste -s -d ' ')"; \
		else echo "FAIL  $$test seed $$seed: $$(grep -m1 'BENCH FAIL' $$log)"; failed=1; fi; \
	done; \
	exit $$failed

# -----------------------------------------------------------------------------
# Release 1.1 runs on both RTLs
# -----------------------------------------------------------------------------

# The release 1.1 bench gives the same result lines on the release 1.1 RTL
# and on the patched RTL in every release 1.1 run, but for the differences
# listed in the known file. The stream part of the release 1.2 bench's run
# of several parts gives those of the release 1.1 stream run.
eco-bench-compare: $(BUILD)/sim/files.f $(ECO_BENCH_DIR)/rtl12/files.f $(ECO_BENCH_DIR)/release12/files.f \
		scripts/bench_compare.tcl $(ECO_KNOWN)
	@mkdir -p $(ECO_BENCH_DIR)/compare
	@failed=0; for run in $(BENCH_RUNS); do \
		test=$${run%:*}; seed=$${run#*:}; log=$(ECO_BENCH_DIR)/compare/$$test.$$seed; \
		$(BENCH_SIM) +test=$$test +seed=$$seed > $$log.rtl11.log 2>&1; \
		$(SIM) sim -f $(ECO_BENCH_DIR)/rtl12/files.f $(BENCH_FLAGS) +test=$$test +seed=$$seed > $$log.rtl12.log 2>&1; \
		tclsh scripts/bench_compare.tcl -known $(ECO_KNOWN) $$run $$log.rtl11.log $$log.rtl12.log || failed=1; \
	done; \
	log=$(ECO_BENCH_DIR)/compare/parts.release12.log; \
	$(SIM) sim -f $(ECO_BENCH_DIR)/release12/files.f $(BENCH_FLAGS) $(ECO_PARTS_ARGS) > $$log 2>&1; \
	tclsh scripts/bench_compare.tcl -part stream stream:5 $(ECO_BENCH_DIR)/compare/stream.5.rtl11.log $$log || failed=1; \
	exit $$failed

# The comparison must fail when a barrier descriptor starts one cycle late
# with hold 0
eco-bench-compare-bad: $(BUILD)/sim/files.f $(ECO_RTL_PATCH) tests/cases/eco_barrier_bubble.patch \
		scripts/bench_compare.tcl $(ECO_KNOWN)
	@mkdir -p $(ECO_BENCH_DIR)/bad
	@$(call eco_copy,$(ECO_BENCH_DIR)/bad/bubble,$(ECO_RTL_PATCH) tests/cases/eco_barrier_bubble.patch)
	@$(BENCH_SIM) +test=race +seed=7 > $(ECO_BENCH_DIR)/bad/race.7.rtl11.log 2>&1; \
	$(SIM) sim -f $(ECO_BENCH_DIR)/bad/bubble/files.f $(BENCH_FLAGS) +test=race +seed=7 \
		> $(ECO_BENCH_DIR)/bad/race.7.bubble.log 2>&1; \
	if tclsh scripts/bench_compare.tcl -known $(ECO_KNOWN) race:7 $(ECO_BENCH_DIR)/bad/race.7.rtl11.log \
		$(ECO_BENCH_DIR)/bad/race.7.bubble.log > $(ECO_BENCH_DIR)/bad/compare.log; then \
		cat $(ECO_BENCH_DIR)/bad/compare.log; echo "eco-bench-compare-bad: the late barrier start passed"; exit 1; fi
	@grep -q '^bench_compare: race:7: result line [0-9]* differs$$' $(ECO_BENCH_DIR)/bad/compare.log \
		|| { cat $(ECO_BENCH_DIR)/bad/compare.log; echo "eco-bench-compare-bad: wrong failure"; exit 1; }
	@cat $(ECO_BENCH_DIR)/bad/compare.log
	@echo "eco-bench-compare-bad: the barrier descriptor started one cycle late fails as it must"

# -----------------------------------------------------------------------------
# Faulty barrier RTL
# -----------------------------------------------------------------------------

# The run of several parts must fail in the named part with the named
# message on each faulty case: the barrier ignored at the queue head, hold
# sent to clk without its echo, and held late and unmasked in a clk reset
eco-bench-bad: $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) tests/cases/eco_barrier_ignored.patch \
		tests/cases/eco_echo_dropped.patch tests/cases/eco_held_unmasked.patch
	@mkdir -p $(ECO_BENCH_DIR)/bad
	@for fault in eco_barrier_ignored eco_echo_dropped eco_held_unmasked; do \
		$(call eco_copy,$(ECO_BENCH_DIR)/bad/$$fault,$(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) tests/cases/$$fault.patch) || exit 1; \
		$(SIM) sim -f $(ECO_BENCH_DIR)/bad/$$fault/files.f $(BENCH_FLAGS) $(ECO_PARTS_ARGS) \
			> $(ECO_BENCH_DIR)/bad/$$fault.log 2>&1; \
		if test "$$(tail -n 1 $(ECO_BENCH_DIR)/bad/$$fault.log)" != "BENCH FAIL"; then \
			tail -5 $(ECO_BENCH_DIR)/bad/$$fault.log; echo "eco-bench-bad: $$fault did not fail"; exit 1; fi; \
	done
	@grep -q '^BENCH FAIL: [0-9.]* ns: barrier: held not read 1 within 20000 clk cycles$$' \
		$(ECO_BENCH_DIR)/bad/eco_barrier_ignored.log \
		&& grep -q '^part barrier: FAIL$$' $(ECO_BENCH_DIR)/bad/eco_barrier_ignored.log \
		|| { tail -5 $(ECO_BENCH_DIR)/bad/eco_barrier_ignored.log; echo "eco-bench-bad: wrong failure for the ignored barrier"; exit 1; }
	@grep -q '^BENCH FAIL: AHB at [0-9.]* ns: barrier_race: table access refused after a read of held = 1 ' \
		$(ECO_BENCH_DIR)/bad/eco_echo_dropped.log \
		&& grep -q '^BENCH FAIL: parts failed: barrier_race$$' $(ECO_BENCH_DIR)/bad/eco_echo_dropped.log \
		|| { tail -5 $(ECO_BENCH_DIR)/bad/eco_echo_dropped.log; echo "eco-bench-bad: wrong failure for the dropped echo"; exit 1; }
	@grep -q '^BENCH FAIL: AHB at [0-9.]* ns: barrier_reset: STATUS shows held with the clk side in reset ' \
		$(ECO_BENCH_DIR)/bad/eco_held_unmasked.log \
		&& grep -q '^BENCH FAIL: parts failed: barrier_reset$$' $(ECO_BENCH_DIR)/bad/eco_held_unmasked.log \
		|| { tail -5 $(ECO_BENCH_DIR)/bad/eco_held_unmasked.log; echo "eco-bench-bad: wrong failure for the unmasked held"; exit 1; }
	@echo "eco-bench-bad: the ignored barrier, the dropped echo and the unmasked held fail in their parts as they must"

.PHONY: eco-bench eco-bench-compare eco-bench-compare-bad eco-bench-bad
