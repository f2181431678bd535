# =============================================================================
# spare_plan.mk   Spare plan check of the planned netlist changes
# =============================================================================

SPARE_DIR      ?= $(BUILD)/spare/layout
SPARE_PLAN_DIR ?= $(SPARE_DIR)
SPARE_ESTIMATE := tests/cases/spare_plan_revision_b.txt

spare_plan_inputs := scripts/spare_plan.tcl $(SPARE_DIR)/spare_cells.rpt $(SPARE_DIR)/spare.def \
	$(ECO_LAYOUT)/barrier_cells.rpt $(SPARE_ESTIMATE)

# The ECO stage writes its cell list beside its DEF
$(ECO_LAYOUT)/barrier_cells.rpt: $(ECO_LAYOUT)/barrier.def ;

# $(call spare_plan,SPARE_CELLS,REPORT)
spare_plan = tclsh scripts/spare_plan.tcl -spares $(1) -layout $(SPARE_DIR)/spare.def \
	-barrier $(ECO_LAYOUT)/barrier_cells.rpt -estimate $(SPARE_ESTIMATE) -report $(2)

# Release 1.2's change as built and revision B's estimate, each on its own
# against every spare
spare-plan: $(spare_plan_inputs)
	@mkdir -p $(SPARE_PLAN_DIR)
	@$(call spare_plan,$(SPARE_DIR)/spare_cells.rpt,$(SPARE_PLAN_DIR)/spare_plan.rpt)

# The check must fail on a spare list without flops
spare-plan-bad: $(spare_plan_inputs) tests/cases/spare_plan_no_flops.tcl
	@mkdir -p $(SPARE_PLAN_DIR)/plan_bad
	@tclsh tests/cases/spare_plan_no_flops.tcl $(SPARE_DIR)/spare_cells.rpt $(SPARE_PLAN_DIR)/plan_bad/spare_cells.rpt
	@if $(call spare_plan,$(SPARE_PLAN_DIR)/plan_bad/spare_cells.rpt,$(SPARE_PLAN_DIR)/plan_bad/spare_plan.rpt) \
		> $(SPARE_PLAN_DIR)/plan_bad/spare_plan.log 2>&1; then \
		cat $(SPARE_PLAN_DIR)/plan_bad/spare_plan.log; echo "spare-plan-bad: the list without flops passed"; exit 1; fi
	@grep -q '^spare plan: FAIL revision B: .* (flop) has no free spare within 20.000 um, none of its kind in reach$$' \
		$(SPARE_PLAN_DIR)/plan_bad/spare_plan.log \
		|| { tail -n 5 $(SPARE_PLAN_DIR)/plan_bad/spare_plan.log; echo "spare-plan-bad: wrong failure"; exit 1; }
	@grep '^spare plan: revision B:' $(SPARE_PLAN_DIR)/plan_bad/spare_plan.log
	@echo "spare-plan-bad: the list without flops fails as it must"

.PHONY: spare-plan spare-plan-bad
