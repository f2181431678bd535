# =============================================================================
# revb_bench.mk   Revision B bench runs, comparison and faulty cases
# =============================================================================

REVB_RTL_PATCH   ?= eco/result_barrier_rtl.patch
REVB_BENCH_PATCH ?= eco/result_barrier_bench.patch
REVB_BENCH_DIR   := $(BUILD)/eco/revb_bench
REVB_PARTS       := stream,barrier,barrier_race,barrier_reset,barrier_mark:5,13,14,15,16
REVB_RUNS        = $(filter-out stream:5,$(BENCH_RUNS)) $(REVB_PARTS)
REVB_PARTS_ARGS  := +test=$(firstword $(subst :, ,$(REVB_PARTS))) +seed=$(lastword $(subst :, ,$(REVB_PARTS)))
REVB_PATCHES     = $(ECO_RTL_PATCH) $(REVB_RTL_PATCH) $(ECO_BENCH_PATCH) $(REVB_BENCH_PATCH)
REVB_FAULTS      := revb_mark_dropped revb_mark_kept revb_revision_zero

# Log names of the runs of several parts, test.seed
ECO_PARTS_LOG    = $(subst :,.,$(ECO_PARTS)).log
REVB_PARTS_LOG   := $(subst :,.,$(REVB_PARTS)).log

$(REVB_BENCH_DIR)/revb/files.f: $(REVB_PATCHES) design.json scripts/file_list.tcl
	@$(call eco_copy,$(@D),$(REVB_PATCHES))

$(REVB_BENCH_DIR)/rtl12/files.f: $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(REVB_BENCH_PATCH) design.json scripts/file_list.tcl
	@$(call eco_copy,$(@D),$(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(REVB_BENCH_PATCH))

# Release 1.2 bench on the release 1.2 RTL, every run of both releases
$(REVB_BENCH_DIR)/reference/done: $(ECO_BENCH_DIR)/release12/files.f
	@mkdir -p $(@D)
	@for run in $(BENCH_RUNS) $(ECO_PARTS); do \
		test=$${run%:*}; seed=$${run#*:}; log=$(@D)/$$test.$$seed.log; \
		$(SIM) sim -f $< $(BENCH_FLAGS) +test=$$test +seed=$$seed > $$log 2>&1; \
		test "$$(tail -n 1 $$log)" = "BENCH PASS" || { echo "$$test seed $$seed fails on the release 1.2 RTL"; exit 1; }; \
	done
	@touch $@

# Revision B bench on a copy $(1), its twelve runs and the release 1.1 runs
# with the barrier clear, logs in $(2)
revb_runs = mkdir -p $(2); \
	for run in $(REVB_RUNS); do \
		test=$${run%:*}; seed=$${run\#*:}; \
		$(SIM) sim -f $(1) $(BENCH_FLAGS) +test=$$test +seed=$$seed > $(2)/$$test.$$seed.log 2>&1; \
	done; \
	for run in $(BENCH_RUNS); do \
		test=$${run%:*}; seed=$${run\#*:}; \
		$(SIM) sim -f $(1) $(BENCH_FLAGS) +test=$$test +seed=$$seed +barrier_clear > $(2)/$$test.$$seed.clear.log 2>&1; \
	done

# A run that fails there is judged by revb-bench-rtl12
$(REVB_BENCH_DIR)/rtl12/logs/done: $(REVB_BENCH_DIR)/rtl12/files.f
	@$(call revb_runs,$<,$(@D)); touch $@

# -----------------------------------------------------------------------------
# Revision B bench
# -----------------------------------------------------------------------------

# The twelve runs of the patched design.json. Each passes only when its last
# line is BENCH PASS.
revb-bench: $(REVB_BENCH_DIR)/revb/files.f
	@mkdir -p $(REVB_BENCH_DIR)/revb/logs
	@failed=0; for run in $(REVB_RUNS); do \
		test=$${run%:*}; seed=$${run#*:}; log=$(REVB_BENCH_DIR)/revb/logs/$$test.$$seed.log; \
		$(SIM) sim -f $< $(BENCH_FLAGS) +test=$$test +seed=$$seed > $$log 2>&1; \
		if test "$$(tail -n 1 $$log)" = "BENCH PASS"; then \
			echo "PASS  $$test seed $$seed: $$(grep '^[0-9]* results of' $$log | sed 's/.*beats, //' | paste -s -d ' ')," \
				"marked $$(grep '^barrier marks:' $$log | sed 's/^barrier marks: \([0-9]* of [0-9]*\) results.*/\1/' | paste -s -d ' ')"; \
		else echo "FAIL  $$test seed $$seed: $$(grep -m1 'BENCH FAIL' $$log)"; failed=1; fi; \
	done; \
	exit $$failed

# On the release 1.2 RTL the revision B bench must fail on every expected
# mark and on CONFIG, on nothing else, and give the release 1.2 bench's
# result lines. With the barrier clear only CONFIG fails.
REVB_EXCUSES := -excuse 'BENCH FAIL: barrier mark: result bit 47 is 0, expected 1 *' \
	-excuse 'BENCH FAIL: CONFIG reads 00000004 (revision 0, LANES 4), expected 00000014' \
	-excuse 'BENCH FAIL: parts failed: *'
REVB_RTL12_FAILURES := -e '^BENCH FAIL$$' -e '^BENCH FAIL: parts failed: ' \
	-e '^BENCH FAIL: [0-9.]* ns: \([a-z_]*: \)\?barrier mark: result bit 47 is 0, expected 1 ' \
	-e '^BENCH FAIL: [0-9.]* ns: \([a-z_]*: \)\?CONFIG reads 00000004 (revision 0, LANES 4), expected 00000014$$'

revb_rtl12_check = failed=0; for run in $(REVB_RUNS) $(addsuffix .clear,$(BENCH_RUNS)); do \
		log=$(1)/$$(echo $$run | tr : .).log; \
		if grep '^BENCH FAIL' $$log | grep -v $(REVB_RTL12_FAILURES); then \
			echo "revb-bench-rtl12: $$run fails on more than the mark and CONFIG"; failed=1; fi; \
		marks=$$(grep '^barrier marks:' $$log | sed 's/^barrier marks: \([0-9]*\) of.*/\1/' | paste -s -d +); \
		misses=$$(grep -c '^BENCH FAIL: .*barrier mark: result bit 47' $$log); \
		test -n "$$marks" && test $$(($$marks)) -eq $$misses \
			|| { echo "revb-bench-rtl12: $$run: $$misses mark failures for $$(($$marks)) marks"; failed=1; }; \
		echo "$$run: $$(tail -n 1 $$log), $$misses mark and $$(grep -c '^BENCH FAIL: .*CONFIG reads' $$log) CONFIG failures"; \
	done; \
	for run in $(filter-out stream:5,$(BENCH_RUNS)); do \
		tclsh scripts/bench_compare.tcl $(REVB_EXCUSES) $$run $(REVB_BENCH_DIR)/reference/$$(echo $$run | tr : .).log \
			$(1)/$$(echo $$run | tr : .).log || failed=1; \
	done; \
	for part in stream barrier barrier_race barrier_reset; do \
		tclsh scripts/bench_compare.tcl $(REVB_EXCUSES) -part $$part $(ECO_PARTS) \
			$(REVB_BENCH_DIR)/reference/$(ECO_PARTS_LOG) $(1)/$(REVB_PARTS_LOG) || failed=1; \
	done

revb-bench-rtl12: $(REVB_BENCH_DIR)/reference/done $(REVB_BENCH_DIR)/rtl12/logs/done scripts/bench_compare.tcl
	@$(call revb_rtl12_check,$(REVB_BENCH_DIR)/rtl12/logs); \
	test $$failed -eq 0 && echo "revb-bench-rtl12: the release 1.2 RTL fails the mark and CONFIG checks alone, as it must"; \
	exit $$failed

# The same check must fail on the release 1.2 RTL with every result one
# cycle late, on the latency of a block alone
revb-bench-rtl12-bad: $(REVB_BENCH_DIR)/reference/done $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(REVB_BENCH_PATCH) \
		scripts/bench_compare.tcl tests/cases/revb_result_late.patch
	@mkdir -p $(REVB_BENCH_DIR)/bad
	@$(call eco_copy,$(REVB_BENCH_DIR)/bad/rtl12_late,$(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(REVB_BENCH_PATCH) \
		tests/cases/revb_result_late.patch)
	@$(call revb_runs,$(REVB_BENCH_DIR)/bad/rtl12_late/files.f,$(REVB_BENCH_DIR)/bad/rtl12_late/logs)
	@if ( $(call revb_rtl12_check,$(REVB_BENCH_DIR)/bad/rtl12_late/logs); exit $$failed ) \
		> $(REVB_BENCH_DIR)/bad/rtl12_late.log; then \
		cat $(REVB_BENCH_DIR)/bad/rtl12_late.log; echo "revb-bench-rtl12-bad: the late result passed"; exit 1; fi
	@grep -q '^bench_compare: .* (part barrier_race): result line [0-9]* differs$$' $(REVB_BENCH_DIR)/bad/rtl12_late.log \
		&& ! grep -q 'fails on more than the mark and CONFIG' $(REVB_BENCH_DIR)/bad/rtl12_late.log \
		|| { cat $(REVB_BENCH_DIR)/bad/rtl12_late.log; echo "revb-bench-rtl12-bad: wrong failure"; exit 1; }
	@grep -h -A2 '^bench_compare: .* (part barrier_race): result line' $(REVB_BENCH_DIR)/bad/rtl12_late.log
	@echo "revb-bench-rtl12-bad: the late result fails as it must"

# -----------------------------------------------------------------------------
# Release 1.2 runs on both RTLs
# -----------------------------------------------------------------------------

# Release 1.2's twelve runs give the same result lines with the revision B
# bench on the revision B RTL as with the release 1.2 bench on the release
# 1.2 RTL, the barrier_mark part aside, and so do the release 1.1 runs with
# the barrier clear on every descriptor. Nothing is excused: the revision B
# bench expects bit 47 only where a descriptor marks the result, and CONFIG
# bits 7:4 at 1. The result cycles of every run and part, the barrier_mark
# part and the runs with the barrier clear included, equal those of the
# revision B bench on the release 1.2 RTL.
revb_compare = $(call revb_runs,$(1),$(2)); failed=0; \
	for run in $(filter-out stream:5,$(BENCH_RUNS)); do \
		tclsh scripts/bench_compare.tcl $$run $(REVB_BENCH_DIR)/reference/$$(echo $$run | tr : .).log \
			$(2)/$$(echo $$run | tr : .).log || failed=1; \
	done; \
	for part in stream barrier barrier_race barrier_reset; do \
		tclsh scripts/bench_compare.tcl -part $$part $(ECO_PARTS) $(REVB_BENCH_DIR)/reference/$(ECO_PARTS_LOG) \
			$(2)/$(REVB_PARTS_LOG) || failed=1; \
	done; \
	test "$$(tail -n 1 $(2)/$(REVB_PARTS_LOG))" = "BENCH PASS" \
		|| { echo "bench_compare: $(REVB_PARTS): $$(grep -m1 'BENCH FAIL' $(2)/$(REVB_PARTS_LOG))"; failed=1; }; \
	for run in $(BENCH_RUNS); do \
		tclsh scripts/bench_compare.tcl $$run+barrier_clear $(REVB_BENCH_DIR)/reference/$$(echo $$run | tr : .).log \
			$(2)/$$(echo $$run | tr : .).clear.log || failed=1; \
	done; \
	for run in $(REVB_RUNS) $(addsuffix .clear,$(BENCH_RUNS)); do \
		log=$$(echo $$run | tr : .).log; \
		grep '^result cycles: ' $(REVB_BENCH_DIR)/rtl12/logs/$$log > $(2)/$$log.rtl12.cycles; \
		grep '^result cycles: ' $(2)/$$log > $(2)/$$log.cycles; \
		if test -s $(2)/$$log.cycles && cmp -s $(2)/$$log.rtl12.cycles $(2)/$$log.cycles; then \
			echo "result cycles: $$run: equal"; \
		else echo "result cycles: $$run differ from the release 1.2 RTL"; \
			diff $(2)/$$log.rtl12.cycles $(2)/$$log.cycles | head -4; failed=1; fi; \
	done

revb-bench-compare: $(REVB_BENCH_DIR)/reference/done $(REVB_BENCH_DIR)/rtl12/logs/done $(REVB_BENCH_DIR)/revb/files.f \
		scripts/bench_compare.tcl
	@$(call revb_compare,$(REVB_BENCH_DIR)/revb/files.f,$(REVB_BENCH_DIR)/compare); \
	test $$failed -eq 0 && echo "revb-bench-compare: release 1.2's runs give the same results and cycles on both RTLs"; \
	exit $$failed

# The comparison must fail on a result one cycle late, in the result cycles
# of every run and in the latency of a block alone, and on bit 47 stuck at 1,
# which the runs with the barrier clear show on every result
revb-bench-compare-bad: $(REVB_BENCH_DIR)/reference/done $(REVB_BENCH_DIR)/rtl12/logs/done $(REVB_PATCHES) \
		scripts/bench_compare.tcl tests/cases/revb_result_late.patch tests/cases/revb_mark_stuck.patch
	@mkdir -p $(REVB_BENCH_DIR)/bad
	@for fault in revb_result_late revb_mark_stuck; do \
		$(call eco_copy,$(REVB_BENCH_DIR)/bad/$$fault,$(REVB_PATCHES) tests/cases/$$fault.patch) || exit 1; \
		if ( $(call revb_compare,$(REVB_BENCH_DIR)/bad/$$fault/files.f,$(REVB_BENCH_DIR)/bad/$$fault/compare); \
			exit $$failed ) > $(REVB_BENCH_DIR)/bad/$$fault.compare.log; then \
			cat $(REVB_BENCH_DIR)/bad/$$fault.compare.log; echo "revb-bench-compare-bad: $$fault passed"; exit 1; fi; \
	done
	@grep -q '^result cycles: workload:1 differ from the release 1.2 RTL$$' $(REVB_BENCH_DIR)/bad/revb_result_late.compare.log \
		&& grep -q '^result cycles: workload:1.clear differ from the release 1.2 RTL$$' $(REVB_BENCH_DIR)/bad/revb_result_late.compare.log \
		&& grep -q '^  new .*: block alone: [0-9.]* to [0-9.]* clk cycles from transfer to result$$' \
			$(REVB_BENCH_DIR)/bad/revb_result_late.compare.log \
		&& ! grep -q 'barrier mark' $(REVB_BENCH_DIR)/bad/revb_result_late.compare.log \
		|| { cat $(REVB_BENCH_DIR)/bad/revb_result_late.compare.log; echo "revb-bench-compare-bad: wrong failure for the late result"; exit 1; }
	@grep -q '^bench_compare: workload:1+barrier_clear: result line [0-9]* differs$$' $(REVB_BENCH_DIR)/bad/revb_mark_stuck.compare.log \
		&& grep -q '^  new .*: BENCH FAIL: barrier mark: result bit 47 is 1, expected 0 from no barrier since the block before ' \
			$(REVB_BENCH_DIR)/bad/revb_mark_stuck.compare.log \
		|| { cat $(REVB_BENCH_DIR)/bad/revb_mark_stuck.compare.log; echo "revb-bench-compare-bad: wrong failure for the stuck mark"; exit 1; }
	@grep -h -A2 -e '^bench_compare: .* (part barrier_race): result line' -e '^bench_compare: workload:1+barrier_clear: result line' \
		$(REVB_BENCH_DIR)/bad/revb_result_late.compare.log $(REVB_BENCH_DIR)/bad/revb_mark_stuck.compare.log
	@grep -h '^result cycles: workload:1 ' $(REVB_BENCH_DIR)/bad/revb_result_late.compare.log
	@echo "revb-bench-compare-bad: the late result and the stuck mark fail as they must"

# -----------------------------------------------------------------------------
# Faulty revision B RTL
# -----------------------------------------------------------------------------

# The run of several parts must fail with the named message on each faulty
# case: the mark dropped in one entry of the cost unit's job store, the mark
# kept through a clk reset, and CONFIG reading revision 0
revb-bench-bad: $(REVB_PATCHES) $(foreach fault,$(REVB_FAULTS),tests/cases/$(fault).patch)
	@mkdir -p $(REVB_BENCH_DIR)/bad
	@for fault in $(REVB_FAULTS); do \
		$(call eco_copy,$(REVB_BENCH_DIR)/bad/$$fault,$(REVB_PATCHES) tests/cases/$$fault.patch) || exit 1; \
		$(SIM) sim -f $(REVB_BENCH_DIR)/bad/$$fault/files.f $(BENCH_FLAGS) $(REVB_PARTS_ARGS) \
			> $(REVB_BENCH_DIR)/bad/$$fault.log 2>&1; \
		if test "$$(tail -n 1 $(REVB_BENCH_DIR)/bad/$$fault.log)" != "BENCH FAIL"; then \
			tail -5 $(REVB_BENCH_DIR)/bad/$$fault.log; echo "revb-bench-bad: $$fault did not fail"; exit 1; fi; \
	done
	@grep -q '^BENCH FAIL: [0-9.]* ns: [a-z_]*: barrier mark: result bit 47 is 0, expected 1 from ' \
		$(REVB_BENCH_DIR)/bad/revb_mark_dropped.log \
		|| { tail -5 $(REVB_BENCH_DIR)/bad/revb_mark_dropped.log; echo "revb-bench-bad: wrong failure for the dropped mark"; exit 1; }
	@grep -q '^BENCH FAIL: [0-9.]* ns: barrier_mark: barrier mark: result bit 47 is 1, expected 0 from no barrier since the block before ' \
		$(REVB_BENCH_DIR)/bad/revb_mark_kept.log \
		&& grep -q '^part barrier_mark: FAIL$$' $(REVB_BENCH_DIR)/bad/revb_mark_kept.log \
		|| { tail -5 $(REVB_BENCH_DIR)/bad/revb_mark_kept.log; echo "revb-bench-bad: wrong failure for the kept mark"; exit 1; }
	@grep -q '^BENCH FAIL: [0-9.]* ns: barrier_mark: CONFIG reads 00000004 (revision 0, LANES 4), expected 00000014$$' \
		$(REVB_BENCH_DIR)/bad/revb_revision_zero.log \
		&& grep -q '^BENCH FAIL: parts failed: barrier_mark$$' $(REVB_BENCH_DIR)/bad/revb_revision_zero.log \
		|| { tail -5 $(REVB_BENCH_DIR)/bad/revb_revision_zero.log; echo "revb-bench-bad: wrong failure for revision 0"; exit 1; }
	@echo "revb-bench-bad: the dropped mark, the kept mark and revision 0 fail with their messages as they must"

.PHONY: revb-bench revb-bench-rtl12 revb-bench-rtl12-bad revb-bench-compare revb-bench-compare-bad revb-bench-bad
