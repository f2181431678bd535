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

cells: $(BUILD)/cells/approved.txt

$(BUILD)/cells/approved.txt: scripts/approved_cells.tcl
	mkdir -p $(BUILD)/cells
	tclsh scripts/approved_cells.tcl $(BUILD)/cells

ci-flow: synth place early check-floorplan check-floorplan-bad

signoff:
	signoff run $(CONFIG) --out $(BUILD)/signoff/full

.PHONY: all test mutants early check-floorplan cells ci-flow signoff
