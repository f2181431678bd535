# =============================================================================
# pnr.mk   Layout stages on the router, laypnr
# =============================================================================

PNR            ?= laypnr
PNR_THREADS    ?= $(THREADS)
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7

LAYOUT         := $(BUILD)/layout
SYNTH_NETLIST  ?= $(BUILD)/synth/achillea_fme.v
LAYOUT_SDC     ?= constraints/achillea_fme_func.sdc
APPROVED_CELLS ?= $(BUILD)/cells/approved.txt

LAYOUT_STAGES  := floorplan pdn scan_swap place scan_stitch cts route eco final

# Variables that the stage scripts read, as the ORFS flow names them
LAYOUT_ENV = \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	RESULTS_DIR=$(LAYOUT) \
	NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
	SDC_FILE=$(LAYOUT_SDC) \
	APPROVED_CELLS=$(APPROVED_CELLS)

LAYOUT_COMMON := flow/settings.tcl flow/setup.tcl $(LAYOUT_SDC) $(APPROVED_CELLS)

floorplan_inputs    := $(LAYOUT_COMMON) flow/floorplan.tcl $(SYNTH_NETLIST)
pdn_inputs          := $(LAYOUT_COMMON) flow/pdn.tcl $(LAYOUT)/floorplan.odb
scan_swap_inputs    := $(LAYOUT_COMMON) flow/scan_swap.tcl $(LAYOUT)/pdn.odb
place_inputs        := $(LAYOUT_COMMON) flow/place.tcl $(LAYOUT)/scan_swap.odb
scan_stitch_inputs  := $(LAYOUT_COMMON) flow/scan_stitch.tcl $(LAYOUT)/place.odb
cts_inputs          := $(LAYOUT_COMMON) flow/cts.tcl $(LAYOUT)/scan_stitch.odb
route_inputs        := $(LAYOUT_COMMON) flow/route.tcl $(LAYOUT)/cts.odb
eco_inputs          := $(LAYOUT_COMMON) flow/eco.tcl $(LAYOUT)/route.odb
final_inputs        := $(LAYOUT_COMMON) flow/final.tcl $(LAYOUT)/eco.odb

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs or the router's
# version changes. Its .sum file is rewritten only then, so make's dates
# follow content.
define layout_stage
$(LAYOUT)/$(1).sum: $$($(1)_inputs) layout-sums
	@mkdir -p $$(@D)
	@{ $(PNR) --version; sha256sum $$($(1)_inputs); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT)/$(1).odb $(LAYOUT)/$(1).def &: $(LAYOUT)/$(1).sum
	@echo "layout: $(1)"
	@$(LAYOUT_ENV) /usr/bin/time -f "layout: $(1) took %e s, peak %M kB" \
		$(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(LAYOUT)/$(1).log flow/$(1).tcl \
		> /dev/null 2> $(LAYOUT)/$(1).err \
		|| { tail -n 40 $(LAYOUT)/$(1).log; cat $(LAYOUT)/$(1).err; exit 1; }
	@tail -n 1 $(LAYOUT)/$(1).err
endef

$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

# -----------------------------------------------------------------------------
# Picture and floorplan check
# -----------------------------------------------------------------------------

# The router draws no pictures, so OpenROAD's viewer renders the DEF
$(LAYOUT)/place.png: $(LAYOUT)/place.def flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(LAYOUT) PICTURE_STAGE=place QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -threads 2 -gui flow/picture.tcl > $(LAYOUT)/picture.log 2>&1
	@test -s $@ || { cat $(LAYOUT)/picture.log; echo "layout: no picture written"; exit 1; }

FLOORPLAN_CHECK ?= env PLATFORM_DIR=$(PLATFORM_DIR) sh -c 'CHECK_DEF=$$0 openroad -no_splash -threads 2 -exit scripts/check_floorplan.tcl'

# The check must fail on a layout with one fill pin moved to the north edge
check-floorplan-bad: $(LAYOUT)/place.def
	@mkdir -p $(LAYOUT)/bad
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(LAYOUT)/place.def BAD_DEF=$(LAYOUT)/bad/pin_moved.def \
		openroad -no_splash -threads 2 -exit tests/cases/floorplan_pin_moved.tcl > $(LAYOUT)/bad/pin_moved.log 2>&1
	@if $(FLOORPLAN_CHECK) $(LAYOUT)/bad/pin_moved.def > $(LAYOUT)/bad/check.log 2>&1; then \
		echo "check-floorplan-bad: the moved pin passed"; exit 1; fi
	@grep -q '^FAIL  pins:sides .*ref_data\[0\] north' $(LAYOUT)/bad/check.log \
		|| { cat $(LAYOUT)/bad/check.log; echo "check-floorplan-bad: wrong failure"; exit 1; }
	@echo "check-floorplan-bad: the moved pin fails as it must"

# The check must fail on a stitched layout with the last link of chain 5 cut
check-scan-bad: $(LAYOUT)/scan_stitch.def
	@mkdir -p $(LAYOUT)/bad
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(LAYOUT)/scan_stitch.def BAD_DEF=$(LAYOUT)/bad/chain_broken.def \
		openroad -no_splash -threads 2 -exit tests/cases/scan_chain_broken.tcl > $(LAYOUT)/bad/chain_broken.log 2>&1
	@if $(FLOORPLAN_CHECK) $(LAYOUT)/bad/chain_broken.def > $(LAYOUT)/bad/scan_check.log 2>&1; then \
		echo "check-scan-bad: the cut chain passed"; exit 1; fi
	@grep -q '^FAIL  scan:chains .*scan_out\[5\] stops at the SI of ' $(LAYOUT)/bad/scan_check.log \
		|| { cat $(LAYOUT)/bad/scan_check.log; echo "check-scan-bad: wrong failure"; exit 1; }
	@echo "check-scan-bad: the cut chain fails as it must"

place: $(LAYOUT)/place.def $(LAYOUT)/place.png

# -----------------------------------------------------------------------------
# Clock tree and its check
# -----------------------------------------------------------------------------

CLOCK_CHECK ?= env PLATFORM_DIR=$(PLATFORM_DIR) sh -c 'CLOCK_DEF=$$0 openroad -no_splash -threads 4 -exit scripts/clock_report.tcl'

stitch: $(LAYOUT)/scan_stitch.def

cts: $(LAYOUT)/cts.def

route: $(LAYOUT)/route.def

final: $(LAYOUT)/final.def

check-clock: $(LAYOUT)/cts.def
	$(CLOCK_CHECK) $(LAYOUT)/cts.def

# The check must fail on a layout with one register clock pin left open
check-clock-bad: $(LAYOUT)/cts.def
	@mkdir -p $(LAYOUT)/bad
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(LAYOUT)/cts.def BAD_DEF=$(LAYOUT)/bad/clock_pin_open.def \
		openroad -no_splash -threads 2 -exit tests/cases/clock_pin_disconnected.tcl > $(LAYOUT)/bad/clock_pin_open.log 2>&1
	@if $(CLOCK_CHECK) $(LAYOUT)/bad/clock_pin_open.def > $(LAYOUT)/bad/clock_check.log 2>&1; then \
		echo "check-clock-bad: the open clock pin passed"; exit 1; fi
	@grep -q '^FAIL  sinks:clocked .* 1 without a clock' $(LAYOUT)/bad/clock_check.log \
		|| { cat $(LAYOUT)/bad/clock_check.log; echo "check-clock-bad: wrong failure"; exit 1; }
	@echo "check-clock-bad: the open clock pin fails as it must"

.PHONY: place stitch cts route final check-clock check-clock-bad layout-sums check-floorplan-bad
