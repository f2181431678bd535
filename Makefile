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

# The whole level from the checkout to GDS, the project's own checks on it,
# then the sign-off command
signoff: CLOCK_DEF_STAGE = final
signoff: gds check-floorplan check-clock check-layout audit scan-shift reset-x equiv
	signoff run $(CONFIG) --out $(BUILD)/signoff/full

.PHONY: all test mutants early check-floorplan check-layout check-layout-bad audit ir-estimate cells ci-flow signoff
