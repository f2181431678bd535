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
# GDS and final picture
# -----------------------------------------------------------------------------

# KLayout merges the kit's cell layouts into the routed DEF
$(LAYOUT)/final.gds: $(LAYOUT)/final.def scripts/def_to_gds.py
	klayout -zz -r scripts/def_to_gds.py -rd def=$(LAYOUT)/final.def -rd gds=$@ \
		-rd platform=$(PLATFORM_DIR) > $(LAYOUT)/gds.log 2>&1 \
		|| { rm -f $@; cat $(LAYOUT)/gds.log; echo "layout: no GDS written"; exit 1; }
	@grep '^def_to_gds:' $(LAYOUT)/gds.log

$(LAYOUT)/final.png: $(LAYOUT)/final.def flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(LAYOUT) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -threads 2 -gui flow/picture.tcl > $(LAYOUT)/final_picture.log 2>&1
	@test -s $@ || { cat $(LAYOUT)/final_picture.log; echo "layout: no picture written"; exit 1; }

# -----------------------------------------------------------------------------
# Clock tree and its check
# -----------------------------------------------------------------------------

CLOCK_CHECK ?= env PLATFORM_DIR=$(PLATFORM_DIR) sh -c 'CLOCK_DEF=$$0 openroad -no_splash -threads 4 -exit scripts/clock_report.tcl'

stitch: $(LAYOUT)/scan_stitch.def

cts: $(LAYOUT)/cts.def

route: $(LAYOUT)/route.def

final: $(LAYOUT)/final.def $(LAYOUT)/final.png

gds: $(LAYOUT)/final.gds

# The stage whose DEF the check reads: cts (placement estimates) or a routed
# stage such as final, which the check extracts
CLOCK_DEF_STAGE ?= cts

check-clock: $(LAYOUT)/$(CLOCK_DEF_STAGE).def
	$(CLOCK_CHECK) $(LAYOUT)/$(CLOCK_DEF_STAGE).def

# The check must fail on a layout with one register clock pin left open
check-clock-bad: $(LAYOUT)/$(CLOCK_DEF_STAGE).def
	@mkdir -p $(LAYOUT)/bad
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(LAYOUT)/$(CLOCK_DEF_STAGE).def BAD_DEF=$(LAYOUT)/bad/clock_pin_open.def \
		openroad -no_splash -threads 2 -exit tests/cases/clock_pin_disconnected.tcl > $(LAYOUT)/bad/clock_pin_open.log 2>&1
	@if $(CLOCK_CHECK) $(LAYOUT)/bad/clock_pin_open.def > $(LAYOUT)/bad/clock_check.log 2>&1; then \
		echo "check-clock-bad: the open clock pin passed"; exit 1; fi
	@grep -q '^FAIL  sinks:clocked .* 1 without a clock' $(LAYOUT)/bad/clock_check.log \
		|| { cat $(LAYOUT)/bad/clock_check.log; echo "check-clock-bad: wrong failure"; exit 1; }
	@echo "check-clock-bad: the open clock pin fails as it must"

.PHONY: place stitch cts route final gds check-clock check-clock-bad layout-sums check-floorplan-bad check-scan-bad

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

HANDOFF        := $(BUILD)/handoff
VIEW_SDC       ?= constraints/achillea_fme_views.sdc
handoff_inputs := flow/settings.tcl flow/handoff.tcl $(VIEW_SDC) $(LAYOUT)/final.odb

# One router session a corner, because a session with several corners gives
# every timing model the slow clock-to-output. The slow session also writes
# the views that do not depend on the corner.
define handoff_corner
$(HANDOFF)/achillea_fme_$(1).lib $(HANDOFF)/achillea_fme_$(1).spef $(2) &: $(handoff_inputs)
	@mkdir -p $(HANDOFF)
	@echo "handoff: $(1)"
	@PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(LAYOUT) NUM_CORES=$(PNR_THREADS) \
		HANDOFF_DIR=$(HANDOFF) VIEW_SDC=$(VIEW_SDC) VIEW_CORNER=$(1) \
		/usr/bin/time -f "handoff: $(1) took %e s, peak %M kB" \
		$(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(HANDOFF)/$(1).log flow/handoff.tcl \
		> /dev/null 2> $(HANDOFF)/$(1).err \
		|| { tail -n 40 $(HANDOFF)/$(1).log; cat $(HANDOFF)/$(1).err; exit 1; }
	@tail -n 1 $(HANDOFF)/$(1).err
endef

$(eval $(call handoff_corner,ss,$(HANDOFF)/achillea_fme.lef $(HANDOFF)/achillea_fme.v $(HANDOFF)/achillea_fme.sdc))
$(eval $(call handoff_corner,tt))
$(eval $(call handoff_corner,ff))

$(HANDOFF)/achillea_fme.gds: $(LAYOUT)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/achillea_fme, .gds .lef .v .sdc \
	_ss.lib _tt.lib _ff.lib _ss.spef _tt.spef _ff.spef)

handoff: $(HANDOFF_VIEWS)

.PHONY: handoff
