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
	APPROVED_CELLS=$(APPROVED_CELLS) \
	ROUTE_SPEF=$(LAYOUT)/route_rcx.spef

LAYOUT_COMMON := flow/settings.tcl flow/setup.tcl $(LAYOUT_SDC) $(APPROVED_CELLS)

floorplan_inputs    := $(LAYOUT_COMMON) flow/floorplan.tcl $(SYNTH_NETLIST)
pdn_inputs          := $(LAYOUT_COMMON) flow/pdn.tcl $(LAYOUT)/floorplan.odb
scan_swap_inputs    := $(LAYOUT_COMMON) flow/scan_swap.tcl $(LAYOUT)/pdn.odb
place_inputs        := $(LAYOUT_COMMON) flow/place.tcl $(LAYOUT)/scan_swap.odb
scan_stitch_inputs  := $(LAYOUT_COMMON) flow/scan_stitch.tcl $(LAYOUT)/place.odb
cts_inputs          := $(LAYOUT_COMMON) flow/cts.tcl $(LAYOUT)/scan_stitch.odb
route_inputs        := $(LAYOUT_COMMON) flow/route.tcl $(LAYOUT)/cts.odb
eco_inputs          := $(LAYOUT_COMMON) flow/eco.tcl $(LAYOUT)/route.odb $(LAYOUT)/route_rcx.spef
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
	@{ $(PNR) --version; sha256sum $$($(1)_inputs); } > $$@.$$$$$$$$.new \
		&& if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi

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
# Extraction and routed timing
# -----------------------------------------------------------------------------

# OpenRCX in OpenROAD extracts the routed stages as sign-off does, because
# the router's own extraction reads about 15% more wire capacitance. The
# date line is blanked, so that an unchanged layout gives the same file.
$(LAYOUT)/%_rcx.spef: $(LAYOUT)/%.def flow/extract.tcl flow/views.tcl
	@echo "layout: extraction of $*"
	@PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$< EXTRACT_SPEF=$@.new \
		/usr/bin/time -f "layout: extraction of $* took %e s, peak %M kB" \
		openroad -no_splash -threads 1 -exit flow/extract.tcl > $(LAYOUT)/$*_rcx.log 2> $(LAYOUT)/$*_rcx.err \
		|| { tail -n 20 $(LAYOUT)/$*_rcx.log; cat $(LAYOUT)/$*_rcx.err; rm -f $@.new; exit 1; }
	@sed -i 's/^\*DATE .*/*DATE ""/' $@.new
	@mv $@.new $@
	@tail -n 1 $(LAYOUT)/$*_rcx.err

# Copies of the sequential libraries without the condition on the clock
# gates' falling clock arc (ten gates a file; the power tables keep theirs).
# With it, a gate whose SE is held at 1 passes no clock in shift mode and its
# registers go untimed, while sign-off times them (run 14: shift hold at SS
# 37.9 ps in the flow, 22.8 in sign-off).
SEQ_COPY  := $(BUILD)/liberty
SEQ_FILES := $(foreach flavor,RVT LVT SLVT SRAM,$(foreach tag,SS TT FF,$(SEQ_COPY)/asap7sc7p5t_SEQ_$(flavor)_$(tag)_nldm_220123.lib))

$(SEQ_COPY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@awk '/timing_type : combinational/ {arc = 1} \
		arc && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {arc = 0; next} \
		/cell_rise|cell_fall/ {arc = 0} {print}' $< > $@.new
	@test $$(( $$(wc -l < $<) - $$(wc -l < $@.new) )) -eq 10 \
		|| { echo "layout: $< does not hold the ten clock gate conditions"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# Each mode at each corner in an OpenROAD session of its own, as sign-off
# times them; the table joins them
TIMING_MODES   := func shift
TIMING_CORNERS := ss tt ff
TIMING_THREADS ?= 2
TIMING_REPORTS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(LAYOUT)/final_timing_$(mode)_$(corner).rpt))
timing_inputs  := flow/final_timing.tcl flow/views.tcl $(LAYOUT)/final.def $(LAYOUT)/final_rcx.spef $(SEQ_FILES)

define timing_session
$(LAYOUT)/final_timing_$(1)_$(2).rpt: $(timing_inputs) constraints/achillea_fme_$(1).sdc
	@PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(LAYOUT) NUM_CORES=$(TIMING_THREADS) \
		TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_SPEF=$(LAYOUT)/final_rcx.spef TIMING_SEQ_DIR=$(SEQ_COPY) \
		TIMING_SDC=constraints/achillea_fme_$(1).sdc \
		openroad -no_splash -threads $(TIMING_THREADS) -exit flow/final_timing.tcl \
		> $(LAYOUT)/final_timing_$(1)_$(2).log 2>&1 \
		|| { rm -f $$@; tail -n 40 $(LAYOUT)/final_timing_$(1)_$(2).log; exit 1; }
	@test -s $$@ || { echo "layout: no timing table for $(1) at $(2)"; exit 1; }
endef

$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_session,$(mode),$(corner)))))

# The sessions run three at a time, also under a serial make
$(LAYOUT)/final_timing.rpt: $(timing_inputs) constraints/achillea_fme_func.sdc constraints/achillea_fme_shift.sdc
	@echo "layout: routed timing, $(words $(TIMING_REPORTS)) sessions"
	@$(MAKE) --no-print-directory -j 3 $(TIMING_REPORTS)
	@{ echo "Routed timing, sign-off extraction, one corner a session"; echo; \
		printf '%-8s %-6s %-9s %10s %12s %10s\n' clock mode check "WNS (ps)" "TNS (ps)" failing; \
		cat $(TIMING_REPORTS); } > $@
	@cat $@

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

final: $(LAYOUT)/final.def $(LAYOUT)/final.png $(LAYOUT)/final_timing.rpt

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

HANDOFF        ?= $(BUILD)/handoff
VIEW_LAYOUT    ?= $(LAYOUT)
VIEW_SDC       ?= constraints/achillea_fme_views.sdc
VIEW_SHIFT_SDC ?= constraints/achillea_fme_views_shift.sdc
VIEW_THREADS   ?= $(PNR_THREADS)

# Parasitics of each corner, by default the routed layout's sign-off
# extraction, which the kit's single RC model gives for all three. A % in the
# name stands for the corner (ss, tt, ff), for a flow that writes one file a
# corner.
VIEW_SPEF      ?= $(VIEW_LAYOUT)/final_rcx.spef
view_spef       = $(subst %,$(1),$(VIEW_SPEF))

handoff_inputs := flow/settings.tcl flow/views.tcl flow/handoff.tcl flow/model_limits.tcl flow/output_loads.tcl \
	flow/port_limits.tcl $(VIEW_SDC) $(VIEW_LAYOUT)/final.odb $(HANDOFF)/achillea_fme.v

# Command lines that run a timing script for the load limits: the router's
# timer, which follows load changes within a session, and OpenROAD's, which
# sign-off runs
LIMITS_TIMERS = ROUTER_TIMER="$(PNR) -threads $(VIEW_THREADS) -no_splash -exit" \
	SIGNOFF_TIMER="openroad -no_splash -threads $(VIEW_THREADS) -exit"

# One router session a corner, because a session with several corners gives
# every timing model the slow clock-to-output. The slow session also writes
# the abstract and the constraints of both modes, and keeps the abstract as
# the router first writes it, with every layer covered, as _covered.lef.
# Each output's load limit is then written into the model from the routed
# netlist and the corner's SPEF, because the writer gives every output its
# buffer's own 92.16 fF (run 17).
define handoff_corner
$(HANDOFF)/achillea_fme_$(1).lib $(HANDOFF)/achillea_fme_$(1).spef $(2) &: $(handoff_inputs) $(3) $(call view_spef,$(1))
	@mkdir -p $(HANDOFF)
	@echo "handoff: $(1)"
	@cp $(call view_spef,$(1)) $(HANDOFF)/achillea_fme_$(1).spef
	@PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(VIEW_LAYOUT) NUM_CORES=$(VIEW_THREADS) \
		HANDOFF_DIR=$(HANDOFF) VIEW_SDC=$(VIEW_SDC) VIEW_SHIFT_SDC=$(VIEW_SHIFT_SDC) VIEW_CORNER=$(1) \
		/usr/bin/time -f "handoff: $(1) took %e s, peak %M kB" \
		$(PNR) -threads $(VIEW_THREADS) -no_splash -exit -log $(HANDOFF)/$(1).log flow/handoff.tcl \
		> /dev/null 2> $(HANDOFF)/$(1).err \
		|| { rm -f $(HANDOFF)/achillea_fme_$(1).lib; tail -n 40 $(HANDOFF)/$(1).log; cat $(HANDOFF)/$(1).err; exit 1; }
	@tail -n 1 $(HANDOFF)/$(1).err
	@PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(VIEW_THREADS) HANDOFF_DIR=$(HANDOFF) VIEW_SDC=$(VIEW_SDC) VIEW_CORNER=$(1) \
		$(LIMITS_TIMERS) /usr/bin/time -f "handoff: $(1) load limits took %e s, peak %M kB" \
		tclsh flow/model_limits.tcl > $(HANDOFF)/$(1)_limits.log 2>&1 \
		|| { rm -f $(HANDOFF)/achillea_fme_$(1).lib; tail -n 20 $(HANDOFF)/$(1)_limits.log; exit 1; }
	@cat $(HANDOFF)/$(1)_limits.log
endef

$(eval $(call handoff_corner,ss,$(addprefix $(HANDOFF)/achillea_fme,.lef _covered.lef _func.sdc _shift.sdc),$(VIEW_SHIFT_SDC)))
$(eval $(call handoff_corner,tt))
$(eval $(call handoff_corner,ff))

$(HANDOFF)/achillea_fme.gds: $(VIEW_LAYOUT)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# The final stage writes the netlist beside its database. It is the netlist
# that the equivalence check proves, so the view is a copy of it.
$(HANDOFF)/achillea_fme.v: $(VIEW_LAYOUT)/final.odb
	@mkdir -p $(HANDOFF)
	cp $(VIEW_LAYOUT)/final.v $@

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/achillea_fme, .gds .lef .v _func.sdc _shift.sdc \
	_ss.lib _tt.lib _ff.lib _ss.spef _tt.spef _ff.spef)

handoff: $(HANDOFF_VIEWS)

.PHONY: handoff

# -----------------------------------------------------------------------------
# Hand-off read-back timing
# -----------------------------------------------------------------------------

# The block in a top of its own, timed at one corner a session from the
# views: once from the abstract and timing model, once from the routed
# netlist and its SPEF, which takes only the model's slew limits from the
# model. The Makefile writes the top netlist.
VIEW_CHECK   ?= $(BUILD)/view_check
VIEW_CORNERS := ss tt ff

# Corner, result, kind and the views as the script's variables, whose files
# are the prerequisites
define view_timing
$(VIEW_CHECK)/$(2).tsv: $(VIEW_CHECK)/view_top.v scripts/port_timing.tcl flow/views.tcl flow/port_limits.tcl $(foreach view,$(4),$(lastword $(subst =, ,$(view))))
	@mkdir -p $$(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(VIEW_THREADS) TOP_NETLIST=$(VIEW_CHECK)/view_top.v \
		VIEW_CORNER=$(1) VIEW_KIND=$(3) PORT_TIMING=$$@ $(4) \
		/usr/bin/time -f "view timing: $(3) $(1) took %e s, peak %M kB" \
		$(PNR) -threads $(VIEW_THREADS) -no_splash -exit -log $(VIEW_CHECK)/$(2).log scripts/port_timing.tcl \
		> /dev/null 2> $(VIEW_CHECK)/$(2).err \
		|| { tail -n 20 $(VIEW_CHECK)/$(2).log; cat $(VIEW_CHECK)/$(2).err; exit 1; }
	@tail -n 1 $(VIEW_CHECK)/$(2).err
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing,$(corner),model_$(corner),model,\
	VIEW_LEF=$(HANDOFF)/achillea_fme.lef VIEW_LIB=$(HANDOFF)/achillea_fme_$(corner).lib)))

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing,$(corner),layout_$(corner),layout,\
	VIEW_NETLIST=$(HANDOFF)/achillea_fme.v VIEW_SPEF=$(HANDOFF)/achillea_fme_$(corner).spef \
	VIEW_LIB=$(HANDOFF)/achillea_fme_$(corner).lib)))

# The SS models with one arc changed and with two port limits raised, which
# the check must fail on
$(eval $(call view_timing,ss,bad/model_ss,model,\
	VIEW_LEF=$(HANDOFF)/achillea_fme.lef VIEW_LIB=$(VIEW_CHECK)/bad/achillea_fme_ss.lib))

$(eval $(call view_timing,ss,bad/model_limits_ss,model,\
	VIEW_LEF=$(HANDOFF)/achillea_fme.lef VIEW_LIB=$(VIEW_CHECK)/bad/achillea_fme_limits_ss.lib))

# OpenROAD's slew and load slacks on the routed block with every output at a
# model's max_capacitance, one corner a session. Corner, result and model.
define view_loads
$(VIEW_CHECK)/$(2).tsv: $(3) flow/output_loads.tcl flow/port_limits.tcl flow/views.tcl flow/settings.tcl \
		$(VIEW_SDC) $(HANDOFF)/achillea_fme.v $(HANDOFF)/achillea_fme_$(1).spef
	@mkdir -p $$(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(VIEW_THREADS) VIEW_CORNER=$(1) VIEW_SDC=$(VIEW_SDC) \
		LOADS_MODE=verify LOADS_MODEL=$(3) LOADS_NETLIST=$(HANDOFF)/achillea_fme.v \
		LOADS_SPEF=$(HANDOFF)/achillea_fme_$(1).spef LOADS_RESULT=$$@ \
		/usr/bin/time -f "view loads: $(1) took %e s, peak %M kB" \
		openroad -no_splash -threads $(VIEW_THREADS) -exit flow/output_loads.tcl \
		> $(VIEW_CHECK)/$(2).log 2>&1 || { rm -f $$@; tail -n 20 $(VIEW_CHECK)/$(2).log; exit 1; }
	@tail -n 1 $(VIEW_CHECK)/$(2).log
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_loads,$(corner),loads_$(corner),$(HANDOFF)/achillea_fme_$(corner).lib)))

$(eval $(call view_loads,ss,bad/loads_limits_ss,$(VIEW_CHECK)/bad/achillea_fme_limits_ss.lib))

VIEW_TIMING := $(foreach corner,$(VIEW_CORNERS),\
	$(VIEW_CHECK)/model_$(corner).tsv $(VIEW_CHECK)/layout_$(corner).tsv $(VIEW_CHECK)/loads_$(corner).tsv)
