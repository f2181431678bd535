# =============================================================================
# eco_views.mk   Hand-off views of the release 1.2 ECO layout
# =============================================================================

# The ECO stages write these
ECO_BUILD          ?= $(BUILD)/eco
ECO_LAYOUT_DIR     ?= $(ECO_BUILD)/layout
ECO_SDC            ?= eco/achillea_fme_eco.sdc
ECO_ODB            ?= $(ECO_LAYOUT_DIR)/barrier.odb
ECO_NETLIST        ?= $(ECO_LAYOUT_DIR)/barrier.v
ECO_GDS            ?= $(ECO_LAYOUT_DIR)/barrier.gds
ECO_SPEF           ?= $(ECO_BUILD)/routed/barrier_rcx.spef

ECO_HANDOFF        ?= $(ECO_BUILD)/handoff
ECO_VIEW_INPUTS    ?= $(ECO_BUILD)/view_inputs
ECO_VIEW_CHECK     ?= $(ECO_BUILD)/view_check
ECO_TOP_TRIAL      ?= $(ECO_BUILD)/top

# Release 1.1 views, which the ECO's are compared with
ECO_BASE_HANDOFF   ?= $(BUILD)/handoff

ECO_VIEW_SDC       := $(ECO_VIEW_INPUTS)/achillea_fme_views.sdc
ECO_VIEW_SHIFT_SDC := $(ECO_VIEW_INPUTS)/achillea_fme_views_shift.sdc

# -----------------------------------------------------------------------------
# Release 1.1 rules on the ECO layout
# -----------------------------------------------------------------------------

# The view rules read a folder that holds final.odb, final.v, final.gds and
# final_rcx.spef, so the ECO files are linked there under those names.
ECO_VIEW_LINKS := final.odb=$(ECO_ODB) final.v=$(ECO_NETLIST) final.gds=$(ECO_GDS) final_rcx.spef=$(ECO_SPEF)

# The views' constraints are the release 1.1 files with the ECO's barrier
# exception after them. The timing model holds no register to register path,
# but the written SDC views must carry the exception, or a top that times the
# block flat from them checks the hold_send crossing as a synchronous path.
# A file is replaced only when its content changes, so that the views are not
# written again for nothing.
eco_view_sdc = { cat $(1); echo; cat $(ECO_SDC); } > $(2).new \
	&& if cmp -s $(2).new $(2); then rm $(2).new; else mv $(2).new $(2); fi

# The sub-make gets the ECO's folders and no layout stage, so that it can
# never rebuild the release 1.1 database. LAYOUT itself is left alone,
# since the stages and the ECO's start read it.
ECO_VIEW_VARIABLES := \
	HANDOFF=$(ECO_HANDOFF) \
	VIEW_LAYOUT=$(ECO_VIEW_INPUTS) \
	VIEW_SPEF=$(ECO_VIEW_INPUTS)/final_rcx.spef \
	VIEW_SDC=$(ECO_VIEW_SDC) \
	VIEW_SHIFT_SDC=$(ECO_VIEW_SHIFT_SDC) \
	VIEW_CHECK=$(ECO_VIEW_CHECK) \
	TOP_TRIAL=$(ECO_TOP_TRIAL) \
	TOP_BLOCK_LEF=$(ECO_HANDOFF)/achillea_fme.lef \
	LAYOUT_STAGES=

# $(call eco_view_link,NAME,FILE) points the link NAME at FILE, unless it
# already does
eco_view_link = { test "$$(readlink $(ECO_VIEW_INPUTS)/$(1))" = $(abspath $(2)) || ln -sfn $(abspath $(2)) $(ECO_VIEW_INPUTS)/$(1); }

# The links and constraints are refreshed on the line of the sub-make, so
# that make -n shows its whole plan
eco_view_inputs = mkdir -p $(ECO_VIEW_INPUTS) \
	$(foreach link,$(ECO_VIEW_LINKS),&& $(call eco_view_link,$(firstword $(subst =, ,$(link))),$(lastword $(subst =, ,$(link))))) \
	&& $(call eco_view_sdc,constraints/achillea_fme_views.sdc,$(ECO_VIEW_SDC)) \
	&& $(call eco_view_sdc,constraints/achillea_fme_views_shift.sdc,$(ECO_VIEW_SHIFT_SDC))

eco_view_sources := $(ECO_ODB) $(ECO_NETLIST) $(ECO_GDS) $(ECO_SPEF) $(ECO_SDC) \
	constraints/achillea_fme_views.sdc constraints/achillea_fme_views_shift.sdc

eco-handoff: $(eco_view_sources)
	@$(eco_view_inputs) && $(MAKE) --no-print-directory $(ECO_VIEW_VARIABLES) handoff

eco-check-views: $(eco_view_sources)
	@$(eco_view_inputs) && $(MAKE) --no-print-directory $(ECO_VIEW_VARIABLES) check-views

eco-check-views-bad: $(eco_view_sources)
	@$(eco_view_inputs) && $(MAKE) --no-print-directory $(ECO_VIEW_VARIABLES) check-views-bad

eco-top-trial: $(eco_view_sources)
	@$(eco_view_inputs) && $(MAKE) --no-print-directory $(ECO_VIEW_VARIABLES) top-trial

eco-top-trial-bad: $(eco_view_sources)
	@$(eco_view_inputs) && $(MAKE) --no-print-directory $(ECO_VIEW_VARIABLES) top-trial-bad

.PHONY: eco-handoff eco-check-views eco-check-views-bad eco-top-trial eco-top-trial-bad

# -----------------------------------------------------------------------------
# Comparison with release 1.1
# -----------------------------------------------------------------------------

ECO_COMPARE := $(ECO_VIEW_CHECK)/compare

# The ECO moves no port, and the abstract holds only the pins, the wires
# beside them and whole-layer obstructions, so it must equal release 1.1's
# shape for shape
eco-lef-compare: eco-handoff $(ECO_BASE_HANDOFF)/achillea_fme.lef
	@mkdir -p $(ECO_COMPARE)
	@tclsh scripts/lef_compare.tcl -report $(ECO_COMPARE)/lef.tsv \
		$(ECO_BASE_HANDOFF)/achillea_fme.lef $(ECO_HANDOFF)/achillea_fme.lef

# The comparison must fail on the ECO's abstract with one fill pin moved
eco-lef-compare-bad: eco-handoff $(ECO_BASE_HANDOFF)/achillea_fme.lef tests/cases/abstract_pin_moved.tcl
	@mkdir -p $(ECO_COMPARE)/bad
	@tclsh tests/cases/abstract_pin_moved.tcl $(ECO_HANDOFF)/achillea_fme.lef $(ECO_COMPARE)/bad/pin_moved.lef > /dev/null
	@if tclsh scripts/lef_compare.tcl $(ECO_BASE_HANDOFF)/achillea_fme.lef $(ECO_COMPARE)/bad/pin_moved.lef \
		> $(ECO_COMPARE)/bad/lef.log; then \
		cat $(ECO_COMPARE)/bad/lef.log; echo "eco-lef-compare-bad: the moved pin passed"; exit 1; fi
	@grep -q '^FAIL  pins:shapes .* 2 differences: ref_data\[0\] base only: M6 RECT 0.0000 94.9760 0.0690 95.0080, ref_data\[0\] new only: M6 RECT 0.0000 99.2960 0.0690 99.3280$$' \
		$(ECO_COMPARE)/bad/lef.log \
		&& test $$(grep -c '^FAIL' $(ECO_COMPARE)/bad/lef.log) -eq 1 \
		|| { cat $(ECO_COMPARE)/bad/lef.log; echo "eco-lef-compare-bad: wrong failure"; exit 1; }
	@echo "eco-lef-compare-bad: the moved pin fails as it must"

.PHONY: eco-lef-compare eco-lef-compare-bad

# Arcs and limits of each corner's model against release 1.1's, as a report.
# The comparison fails only where the two models hold different ports, arcs
# or limits, since a changed value is what the ECO brings.
eco-model-compare: eco-handoff $(foreach corner,$(VIEW_CORNERS),$(ECO_BASE_HANDOFF)/achillea_fme_$(corner).lib)
	@mkdir -p $(ECO_COMPARE)
	@status=0; for corner in $(VIEW_CORNERS); do \
		echo "eco-model-compare: $$corner, release 1.1 against the ECO"; \
		tclsh scripts/model_compare.tcl -report $(ECO_COMPARE)/model_$$corner.tsv \
			$(ECO_BASE_HANDOFF)/achillea_fme_$$corner.lib $(ECO_HANDOFF)/achillea_fme_$$corner.lib \
			> $(ECO_COMPARE)/model_$$corner.log || status=1; \
		cat $(ECO_COMPARE)/model_$$corner.log; \
	done; exit $$status

# The comparison must fail on the ECO's SS model without the hold arc of
# res_ready
eco-model-compare-bad: eco-handoff $(ECO_BASE_HANDOFF)/achillea_fme_ss.lib tests/cases/model_arc_dropped.tcl
	@mkdir -p $(ECO_COMPARE)/bad
	@tclsh tests/cases/model_arc_dropped.tcl $(ECO_HANDOFF)/achillea_fme_ss.lib $(ECO_COMPARE)/bad/arc_dropped_ss.lib > /dev/null
	@if tclsh scripts/model_compare.tcl $(ECO_BASE_HANDOFF)/achillea_fme_ss.lib $(ECO_COMPARE)/bad/arc_dropped_ss.lib \
		> $(ECO_COMPARE)/bad/model.log; then \
		cat $(ECO_COMPARE)/bad/model.log; echo "eco-model-compare-bad: the dropped arc passed"; exit 1; fi
	@grep -q '^FAIL  arcs .* 2 missing: res_ready/clk/hold_rising/-/late/rise_constraint, res_ready/clk/hold_rising/-/late/fall_constraint$$' \
		$(ECO_COMPARE)/bad/model.log \
		&& test $$(grep -c '^FAIL' $(ECO_COMPARE)/bad/model.log) -eq 1 \
		|| { cat $(ECO_COMPARE)/bad/model.log; echo "eco-model-compare-bad: wrong failure"; exit 1; }
	@rm -f $(ECO_COMPARE)/bad/arc_dropped_ss.lib
	@echo "eco-model-compare-bad: the dropped arc fails as it must"

.PHONY: eco-model-compare eco-model-compare-bad
