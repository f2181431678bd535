# =============================================================================
# Makefile   Achillea-FME build, flow and sign-off
# =============================================================================

BUILD   := build
CONFIG  := signoff/achillea_fme.toml
THREADS ?= 8

export TMPDIR := /tmp

all: place

include tools/tools.mk

# -----------------------------------------------------------------------------
# Verification
# -----------------------------------------------------------------------------

# RTL checks, the testbench and its coverage, as CI runs them
test:
	signoff run $(CONFIG) --only lock,design,bench,coverage --out $(BUILD)/signoff/test

mutants:
	signoff run $(CONFIG) --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

# -----------------------------------------------------------------------------
# Flow checks
# -----------------------------------------------------------------------------

early: $(BUILD)/layout/place.def
	signoff run $(CONFIG) --early $(BUILD)/layout/place.def --out $(BUILD)/signoff/early

check-floorplan: $(BUILD)/layout/scan_stitch.def
	$(FLOORPLAN_CHECK) $(BUILD)/layout/scan_stitch.def

# Routed results: unrouted nets, router violations, supplies and slack, with
# the misses that signoff/pending lists allowed
check-layout: $(BUILD)/layout/final.def $(BUILD)/layout/final_timing.rpt
	tclsh scripts/check_layout.tcl $(BUILD)/layout signoff/pending

# The check must fail on reports with router violations, an unrouted net and
# a setup miss, when nothing is pending
check-layout-bad: $(BUILD)/layout/final.def $(BUILD)/layout/final_timing.rpt
	@tclsh tests/cases/layout_reports_faulty.tcl $(BUILD)/layout $(BUILD)/layout/bad/reports
	@if tclsh scripts/check_layout.tcl $(BUILD)/layout/bad/reports /dev/null > $(BUILD)/layout/bad/reports/check.log; then \
		cat $(BUILD)/layout/bad/reports/check.log; echo "check-layout-bad: the faulty reports passed"; exit 1; fi
	@grep -q '^FAIL  routing:nets .* 1 signal nets without wires' $(BUILD)/layout/bad/reports/check.log \
		&& grep -q '^FAIL  routing:drc .* 3 router violations$$' $(BUILD)/layout/bad/reports/check.log \
		&& grep -q '^FAIL  slack:negative .*clk func setup/ss -12.5 ps' $(BUILD)/layout/bad/reports/check.log \
		|| { cat $(BUILD)/layout/bad/reports/check.log; echo "check-layout-bad: wrong failure"; exit 1; }
	@echo "check-layout-bad: the faulty reports fail as they must"

# Instance audit of the routed layout, fill and taps included
audit: $(BUILD)/layout/final.def
	tclsh scripts/audit_cells.tcl $(BUILD)/cells $(BUILD)/layout/final.def

# The flow's own estimate of the static drop on the routed layout, with the
# instance powers of the last whole sign-off run and the specified macro
# powers on top, against 18 mV (3% of 0.7 V less a margin)
IR_POWER_FILE ?= $(BUILD)/signoff/full/power/instances.tsv

ir-estimate: $(BUILD)/layout/final.def
	mkdir -p $(BUILD)/ir
	PLATFORM_DIR=$(PLATFORM_DIR) IR_DEF=$(BUILD)/layout/final.def IR_LIMIT_MV=18 \
		IR_POWER_FILE=$(IR_POWER_FILE) IR_POWER_MATCH=cell IR_WORK=$(BUILD)/ir \
		IR_MACRO_MW="fakeram_256x64 3.0 fakeram7_128x64 1.5 fakeregfile_64x64 1.5" \
		openroad -no_splash -threads 1 -exit scripts/ir_estimate.tcl

cells: $(BUILD)/cells/approved.txt

$(BUILD)/cells/approved.txt: scripts/approved_cells.tcl
	mkdir -p $(BUILD)/cells
	tclsh scripts/approved_cells.tcl $(BUILD)/cells

ci-flow: synth final early check-floorplan check-floorplan-bad check-scan-bad check-layout check-layout-bad audit

# The whole level from the checkout to GDS, the project's own checks on it
# and on the hand-off views, then the sign-off command
OWN_CHECKS := bench-checks bench-random bench-bound gds check-floorplan check-clock check-layout audit \
	scan-shift reset-x equiv mutant-proofs handoff check-views top-trial

# The project's own checks of the ECO: its bench, the release 1.1 runs on
# both RTLs, the routed layout, crossings, clock, audit, equivalence with the
# patched synthesis, scan shift and four-state reset of its netlist, and its
# hand-off views read back
ECO_OWN_CHECKS := eco-bench eco-bench-compare eco-paths eco-check-layout eco-audit eco-crossings eco-check-clock \
	eco-equiv eco-scan-shift eco-reset-x eco-picture eco-handoff eco-check-views eco-top-trial eco-lef-compare eco-model-compare

# The project's own checks of the spare database: the plan check and its
# faulty case, the port arcs against release 1.1's and their faulty case, the
# routed layout, the audit, the clock, equivalence with release 1.2's
# synthesis, scan shift through every chain and four-state reset of its
# netlist, and its picture
SPARE_OWN_CHECKS := spare-plan spare-plan-bad spare-paths spare-paths-bad spare-check-layout spare-audit \
	spare-check-clock spare-equiv spare-scan-shift spare-reset-x spare-picture

# The project's own checks of revision B: its bench runs, release 1.2's runs
# compared on its RTL, the faulty cases of both, equivalence with the
# synthesis of both patches and its faulty case, the held-wire layout, the
# audit, the clock, scan shift, four-state reset, the port arcs, the touched
# paths before and after with their faulty case, the picture, and release 1.3's hand-off views read back and compared with
# release 1.1's
METAL_OWN_CHECKS := revb-bench revb-bench-compare revb-bench-bad revb-bench-compare-bad revb-bench-rtl12 \
	revb-bench-rtl12-bad revision-b-equiv revision-b-equiv-bad revision-b-check-layout revision-b-audit \
	revision-b-check-clock revision-b-scan-shift revision-b-reset-x revision-b-paths revision-b-touched \
	revision-b-touched-bad revision-b-picture metal-handoff metal-check-views metal-top-trial metal-lef-compare metal-model-compare

ALL_OWN_CHECKS := $(OWN_CHECKS) $(ECO_OWN_CHECKS) $(SPARE_OWN_CHECKS) $(METAL_OWN_CHECKS)
SIGNOFF_INPUTS := $(ECO_SYNTH_NETLIST) $(ECO_GDS) $(SPARE_DIR)/spare.gds $(METAL_SYNTH_NETLIST) \
	$(REVB_LAYOUT)/revision_b_held.gds

# The four configurations, the block (release 1.1's layout), the ECO
# (release 1.2), the spare database and revision B, are signed off once every
# own check has passed, one run after the other: a whole sign-off run of this
# size takes most of the machine's memory, so two side by side can run out of
# it. -k runs the next when one fails.
signoff: CLOCK_DEF_STAGE = final
signoff: $(ALL_OWN_CHECKS) $(SIGNOFF_INPUTS)
	$(MAKE) --no-print-directory -j 1 -k signoff-block signoff-eco signoff-spare signoff-metal

signoff-block:
	signoff run $(CONFIG) --out $(BUILD)/signoff/full

signoff-eco:
	signoff run $(ECO_CONFIG) --out $(BUILD)/signoff/eco_full

signoff-spare:
	signoff run $(SPARE_CONFIG) --out $(BUILD)/signoff/spare_full

signoff-metal:
	signoff run $(METAL_CONFIG) --out $(BUILD)/signoff/metal_full

# The same with the release bars, under which nothing may stay open
release: CLOCK_DEF_STAGE = final
release: $(ALL_OWN_CHECKS) $(SIGNOFF_INPUTS)
	$(MAKE) --no-print-directory -j 1 -k release-block release-eco release-spare release-metal

release-block:
	signoff run $(CONFIG) --release --out $(BUILD)/signoff/release

release-eco:
	signoff run $(ECO_CONFIG) --release --out $(BUILD)/signoff/eco_release

release-spare:
	signoff run $(SPARE_CONFIG) --release --out $(BUILD)/signoff/spare_release

release-metal:
	signoff run $(METAL_CONFIG) --release --out $(BUILD)/signoff/metal_release

.PHONY: signoff-spare signoff-metal release-spare release-metal

# -----------------------------------------------------------------------------
# Release 1.2 ECO
# -----------------------------------------------------------------------------

# RTL checks and the testbench of the patched copy, as CI runs them
eco-test: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco_test

# Clock skew and insertion of the ECO layout
eco-check-clock: $(ECO_DEF)
	$(CLOCK_CHECK) $(ECO_DEF)

eco-signoff: $(ECO_OWN_CHECKS) $(ECO_SYNTH_NETLIST) $(ECO_GDS)
	signoff run $(ECO_CONFIG) --out $(BUILD)/signoff/eco_full

eco-release: $(ECO_OWN_CHECKS) $(ECO_SYNTH_NETLIST) $(ECO_GDS)
	signoff run $(ECO_CONFIG) --release --out $(BUILD)/signoff/eco_release

.PHONY: eco-test eco-check-clock eco-signoff eco-release signoff-block signoff-eco release-block release-eco

# -----------------------------------------------------------------------------
# Reports of the routed layout
# -----------------------------------------------------------------------------

# Worst paths by group in both modes at SS and FF, clk insertion by region at
# SS and the clk tree picture, from the routed DEF and its sign-off extraction
# (one RC model serves every corner)
REPORT_DEF  ?= $(BUILD)/layout/final.def
REPORT_SPEF ?= $(BUILD)/layout/final_rcx.spef
REPORT_DIR  ?= $(BUILD)/reports

path-report: $(REPORT_DEF) $(REPORT_SPEF) $(SEQ_FILES)
	mkdir -p $(REPORT_DIR)
	for mode in func shift; do for corner in SS FF; do \
		PLATFORM_DIR=$(PLATFORM_DIR) PATHS_DEF=$(REPORT_DEF) PATHS_SPEF=$(REPORT_SPEF) \
			PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_DIR=$(REPORT_DIR) PATHS_SEQ_DIR=$(SEQ_COPY) \
			openroad -no_splash -threads 4 -exit scripts/path_report.tcl > $(REPORT_DIR)/paths_$${mode}_$$corner.log 2>&1 \
			|| { tail -n 20 $(REPORT_DIR)/paths_$${mode}_$$corner.log; exit 1; }; \
	done; done

clock-regions: $(REPORT_DEF) $(REPORT_SPEF)
	mkdir -p $(REPORT_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) REGIONS_DEF=$(REPORT_DEF) REGIONS_SPEF=$(REPORT_SPEF) \
		REGIONS_DIR=$(REPORT_DIR) openroad -no_splash -threads 4 -exit scripts/clock_regions.tcl \
		> $(REPORT_DIR)/clock_regions.log 2>&1 || { tail -n 20 $(REPORT_DIR)/clock_regions.log; exit 1; }
	@sed -n '/^By unit/,$$p' $(REPORT_DIR)/clock_regions_SS.txt

# The SPEF guard must stop a report whose SPEF lacks one loaded net
path-report-bad: $(REPORT_DEF) $(REPORT_SPEF) $(SEQ_FILES)
	mkdir -p $(REPORT_DIR)/bad
	tclsh tests/cases/spef_net_removed.tcl $(REPORT_SPEF) $(REPORT_DIR)/bad/net_removed.spef > $(REPORT_DIR)/bad/net_removed.txt
	@if PLATFORM_DIR=$(PLATFORM_DIR) PATHS_DEF=$(REPORT_DEF) PATHS_SPEF=$(REPORT_DIR)/bad/net_removed.spef \
		PATHS_CORNER=SS PATHS_DIR=$(REPORT_DIR)/bad PATHS_SEQ_DIR=$(SEQ_COPY) openroad -no_splash -threads 4 -exit scripts/path_report.tcl \
		> $(REPORT_DIR)/bad/paths.log 2>&1; then \
		tail -n 20 $(REPORT_DIR)/bad/paths.log; echo "path-report-bad: the SPEF without a net passed"; exit 1; fi
	@driver=$$(sed -n 's/^spef_net_removed: .*, driven by //p' $(REPORT_DIR)/bad/net_removed.txt); \
		grep -qxF "path_report: the SPEF leaves loaded nets unannotated: $$driver" $(REPORT_DIR)/bad/paths.log \
		|| { tail -n 20 $(REPORT_DIR)/bad/paths.log; echo "path-report-bad: wrong failure"; exit 1; }
	@rm -f $(REPORT_DIR)/bad/net_removed.spef
	@echo "path-report-bad: the SPEF without a net fails as it must"

# The viewer ends with status 0 after most faults, so the picture is checked
clock-picture: $(REPORT_DEF)
	mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/clock_tree.png
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(REPORT_DEF) PICTURE_FILE=$(REPORT_DIR)/clock_tree.png \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 2 -gui -exit scripts/clock_picture.tcl \
		> $(REPORT_DIR)/clock_picture.log 2>&1
	@test -s $(REPORT_DIR)/clock_tree.png || { cat $(REPORT_DIR)/clock_picture.log; echo "clock-picture: no picture written"; exit 1; }

.PHONY: all test mutants early check-floorplan check-layout check-layout-bad audit ir-estimate cells ci-flow signoff release \
	cell-list check-views check-views-bad path-report path-report-bad clock-regions clock-picture

# -----------------------------------------------------------------------------
# Hand-off checks
# -----------------------------------------------------------------------------

# The approved list, written afresh from the installed Liberty and LEF. A top
# takes dont_use.txt as its don't-use list, and the instance audit reads
# approved.txt from the same folder.
cell-list:
	mkdir -p $(BUILD)/cells
	tclsh scripts/approved_cells.tcl $(BUILD)/cells > /dev/null
	@cat $(BUILD)/cells/summary.txt

$(VIEW_CHECK)/view_top.v: $(HANDOFF)/achillea_fme.v scripts/view_top.tcl
	tclsh scripts/view_top.tcl $< $@

ABSTRACT_CHECK = klayout -zz -r scripts/check_abstract.py -rd settings=flow/settings.tcl \
	-rd tech=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	-rd gds=$(HANDOFF)/achillea_fme.gds -rd models="$(addprefix $(HANDOFF)/achillea_fme_,ss.lib tt.lib ff.lib)"

# The timing model of each corner against the routed netlist and SPEF, both
# in a top, its load limits also against the routed block in OpenROAD, and
# the abstract against the GDS, the netlist and the models
check-views: $(VIEW_TIMING) $(HANDOFF_VIEWS)
	@tclsh scripts/check_model.tcl $(VIEW_TIMING) > $(VIEW_CHECK)/model.log; model=$$?; \
	$(ABSTRACT_CHECK) -rd lef=$(HANDOFF)/achillea_fme.lef -rd netlist=$(HANDOFF)/achillea_fme.v \
		> $(VIEW_CHECK)/abstract.log 2>&1; abstract=$$?; \
	cat $(VIEW_CHECK)/model.log $(VIEW_CHECK)/abstract.log; \
	test $$model -eq 0 && test $$abstract -eq 0

$(VIEW_CHECK)/bad/achillea_fme_ss.lib: $(HANDOFF)/achillea_fme_ss.lib tests/cases/model_arc_changed.tcl
	tclsh tests/cases/model_arc_changed.tcl $< $@

$(VIEW_CHECK)/bad/achillea_fme_limits_ss.lib: $(HANDOFF)/achillea_fme_ss.lib tests/cases/model_limits_raised.tcl
	tclsh tests/cases/model_limits_raised.tcl $< $@

$(VIEW_CHECK)/bad/achillea_fme.lef: $(HANDOFF)/achillea_fme.lef tests/cases/abstract_pin_moved.tcl
	tclsh tests/cases/abstract_pin_moved.tcl $< $@

$(VIEW_CHECK)/bad/achillea_fme_covered_pin.lef: $(HANDOFF)/achillea_fme.lef tests/cases/abstract_pin_covered.tcl
	tclsh tests/cases/abstract_pin_covered.tcl $< $@

$(VIEW_CHECK)/bad/achillea_fme.v: $(HANDOFF)/achillea_fme.v tests/cases/netlist_port_missing.tcl
	tclsh tests/cases/netlist_port_missing.tcl $< $@

# The checks must fail on a model with one output arc 40 ps late, one with an
# output load limit and an input slew limit over the layout's (the load in
# both timers), an abstract with a pin moved off its GDS shape, one with a
# pin under an obstruction and a netlist without a port
check-views-bad: $(VIEW_CHECK)/bad/model_ss.tsv $(VIEW_CHECK)/layout_ss.tsv $(VIEW_CHECK)/loads_ss.tsv \
		$(VIEW_CHECK)/bad/model_limits_ss.tsv $(VIEW_CHECK)/bad/loads_limits_ss.tsv \
		$(VIEW_CHECK)/bad/achillea_fme.lef $(VIEW_CHECK)/bad/achillea_fme_covered_pin.lef \
		$(VIEW_CHECK)/bad/achillea_fme.v $(HANDOFF_VIEWS)
	@if tclsh scripts/check_model.tcl $(VIEW_CHECK)/bad/model_ss.tsv $(VIEW_CHECK)/layout_ss.tsv $(VIEW_CHECK)/loads_ss.tsv \
		> $(VIEW_CHECK)/bad/model.log; then \
		cat $(VIEW_CHECK)/bad/model.log; echo "check-views-bad: the changed arc passed"; exit 1; fi
	@grep -q '^FAIL  ss:queue_out:late .* at res_data\[8\] .*the model reads later$$' $(VIEW_CHECK)/bad/model.log \
		|| { cat $(VIEW_CHECK)/bad/model.log; echo "check-views-bad: wrong failure for the changed arc"; exit 1; }
	@if tclsh scripts/check_model.tcl $(VIEW_CHECK)/bad/model_limits_ss.tsv $(VIEW_CHECK)/layout_ss.tsv \
		$(VIEW_CHECK)/bad/loads_limits_ss.tsv > $(VIEW_CHECK)/bad/model_limits.log; then \
		cat $(VIEW_CHECK)/bad/model_limits.log; echo "check-views-bad: the raised limits passed"; exit 1; fi
	@grep -q '^FAIL  ss:output_load .*1 of 174 outputs over the layout.s figure, first scan_out\[27\] (model 92.16 fF, layout ' \
		$(VIEW_CHECK)/bad/model_limits.log \
		&& grep -q '^FAIL  ss:input_slew .*1 of [0-9]* inputs over the layout.s figure, first desc_valid (model 340.00 ps, layout ' \
		$(VIEW_CHECK)/bad/model_limits.log \
		&& grep -q '^FAIL  ss:output_load_openroad .*1 of 174 outputs over a limit at the model.s load, first scan_out\[27\] (92.16 fF, slew slack -' \
		$(VIEW_CHECK)/bad/model_limits.log \
		&& test $$(grep -c '^FAIL' $(VIEW_CHECK)/bad/model_limits.log) -eq 3 \
		|| { cat $(VIEW_CHECK)/bad/model_limits.log; echo "check-views-bad: wrong failure for the raised limits"; exit 1; }
	@if $(ABSTRACT_CHECK) -rd lef=$(VIEW_CHECK)/bad/achillea_fme.lef -rd netlist=$(HANDOFF)/achillea_fme.v \
		> $(VIEW_CHECK)/bad/pin.log 2>&1; then \
		cat $(VIEW_CHECK)/bad/pin.log; echo "check-views-bad: the moved pin passed"; exit 1; fi
	@grep -q '^FAIL  pins:gds .*ref_data\[0\] M6 .* has no GDS pin shape' $(VIEW_CHECK)/bad/pin.log \
		|| { cat $(VIEW_CHECK)/bad/pin.log; echo "check-views-bad: wrong failure for the moved pin"; exit 1; }
	@if $(ABSTRACT_CHECK) -rd lef=$(VIEW_CHECK)/bad/achillea_fme_covered_pin.lef -rd netlist=$(HANDOFF)/achillea_fme.v \
		> $(VIEW_CHECK)/bad/covered.log 2>&1; then \
		cat $(VIEW_CHECK)/bad/covered.log; echo "check-views-bad: the covered pin passed"; exit 1; fi
	@grep -q '^FAIL  pins:access .*1 pin shapes under or too near an obstruction of their layer: ref_data\[0\] M6 ' \
		$(VIEW_CHECK)/bad/covered.log \
		|| { cat $(VIEW_CHECK)/bad/covered.log; echo "check-views-bad: wrong failure for the covered pin"; exit 1; }
	@if $(ABSTRACT_CHECK) -rd lef=$(HANDOFF)/achillea_fme.lef -rd netlist=$(VIEW_CHECK)/bad/achillea_fme.v \
		> $(VIEW_CHECK)/bad/port.log 2>&1; then \
		cat $(VIEW_CHECK)/bad/port.log; echo "check-views-bad: the missing port passed"; exit 1; fi
	@grep -q '^FAIL  ports:lef .*not in the netlist: res_ready' $(VIEW_CHECK)/bad/port.log \
		|| { cat $(VIEW_CHECK)/bad/port.log; echo "check-views-bad: wrong failure for the missing port"; exit 1; }
	@echo "check-views-bad: the changed arc, the raised limits, the moved pin, the covered pin and the missing port fail as they must"
