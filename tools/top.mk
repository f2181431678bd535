# =============================================================================
# top.mk   Trial top laid out from the hand-off views
# =============================================================================

# The block's abstract, placed in a top of its own with a pin for every port
# on the edge that faces it, a supply ring joined to its M9 straps, routed by
# laypnr and timed in shift mode from the timing models
TOP_TRIAL     ?= $(BUILD)/top
TOP_BLOCK_LEF ?= $(HANDOFF)/achillea_fme.lef
TOP_SDC       ?= constraints/top_shift.sdc
TOP_THREADS   ?= $(PNR_THREADS)
TOP_NETLIST   := $(VIEW_CHECK)/view_top.v

TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TOP_DIR=$(TOP_TRIAL) NUM_CORES=$(TOP_THREADS) \
	TOP_BLOCK_LEF=$(TOP_BLOCK_LEF) TOP_NETLIST=$(TOP_NETLIST)

top_floorplan_inputs := scripts/top/floorplan.tcl $(TOP_BLOCK_LEF) $(TOP_NETLIST)
top_pdn_inputs       := scripts/top/pdn.tcl $(TOP_TRIAL)/floorplan.def
top_route_inputs     := scripts/top/route.tcl $(TOP_TRIAL)/pdn.def

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

define top_stage
$(TOP_TRIAL)/$(1).def: $$(top_$(1)_inputs)
	@mkdir -p $$(@D)
	@$(TOP_ENV) /usr/bin/time -f "top: $(1) took %e s, peak %M kB" \
		$(PNR) -threads $(TOP_THREADS) -no_splash -exit -log $(TOP_TRIAL)/$(1).log scripts/top/$(1).tcl \
		> /dev/null 2> $(TOP_TRIAL)/$(1).err \
		|| { rm -f $$@; tail -n 30 $(TOP_TRIAL)/$(1).log; cat $(TOP_TRIAL)/$(1).err; exit 1; }
	@tail -n 1 $(TOP_TRIAL)/$(1).err
endef

$(foreach stage,floorplan pdn route,$(eval $(call top_stage,$(stage))))

# -----------------------------------------------------------------------------
# Extraction and shift timing
# -----------------------------------------------------------------------------

# OpenRCX and OpenSTA in OpenROAD, one corner a session, from the timing
# model of that corner
$(TOP_TRIAL)/timing_%.txt: $(TOP_TRIAL)/route.def scripts/top/timing.tcl $(TOP_SDC) $(HANDOFF)/achillea_fme_%.lib
	@$(TOP_ENV) TOP_CORNER=$* TOP_MODEL_LIB=$(HANDOFF)/achillea_fme_$*.lib TOP_SDC=$(TOP_SDC) \
		/usr/bin/time -f "top: shift timing at $* took %e s, peak %M kB" \
		openroad -no_splash -threads $(TOP_THREADS) -exit scripts/top/timing.tcl \
		> $(TOP_TRIAL)/timing_$*.log 2>&1 \
		|| { rm -f $@; tail -n 30 $(TOP_TRIAL)/timing_$*.log; exit 1; }
	@tail -n 1 $(TOP_TRIAL)/timing_$*.log

TOP_TIMING := $(TOP_TRIAL)/timing_ss.txt $(TOP_TRIAL)/timing_ff.txt

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

TOP_CHECK = env $(TOP_ENV) sh -c 'TOP_CHECK_DEF=$$0 openroad -no_splash -threads 1 -exit scripts/top/check_top.tcl'

# Router violations, every block pin reached on its own layer, no top wire
# over an obstruction, every supply strap joined, shift timing met at SS and FF
top-trial: $(TOP_TRIAL)/route.def $(TOP_TIMING) scripts/top/check_top.tcl
	@$(TOP_CHECK) $(TOP_TRIAL)/route.def > $(TOP_TRIAL)/check.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|[0-9]+ checks)' $(TOP_TRIAL)/check.log \
		|| tail -n 20 $(TOP_TRIAL)/check.log; \
	exit $$status

# The check must fail on the routed top with one wire cut 1 um short of its
# block pin
top-trial-bad: $(TOP_TRIAL)/route.def $(TOP_TIMING) scripts/top/check_top.tcl tests/cases/top_wire_short.tcl
	@mkdir -p $(TOP_TRIAL)/bad
	@PLATFORM_DIR=$(PLATFORM_DIR) TOP_BLOCK_LEF=$(TOP_BLOCK_LEF) LAYOUT_DEF=$(TOP_TRIAL)/route.def \
		BAD_DEF=$(TOP_TRIAL)/bad/wire_short.def \
		openroad -no_splash -threads 1 -exit tests/cases/top_wire_short.tcl > $(TOP_TRIAL)/bad/wire_short.log 2>&1 \
		|| { tail -n 20 $(TOP_TRIAL)/bad/wire_short.log; exit 1; }
	@if $(TOP_CHECK) $(TOP_TRIAL)/bad/wire_short.def > $(TOP_TRIAL)/bad/check.log 2>&1; then \
		cat $(TOP_TRIAL)/bad/check.log; echo "top-trial-bad: the short wire passed"; exit 1; fi
	@grep -q '^FAIL  pins:reached .*1 of 563 block pins not reached: org_data\[3\]$$' $(TOP_TRIAL)/bad/check.log \
		|| { cat $(TOP_TRIAL)/bad/check.log; echo "top-trial-bad: wrong failure"; exit 1; }
	@echo "top-trial-bad: the short wire fails as it must"

# -----------------------------------------------------------------------------
# Reports outside the check
# -----------------------------------------------------------------------------

# The models' slew and load limits tried on the routed block, one corner a
# session. TOP_LIMITS_LOAD puts one load on every output instead.
TOP_LIMITS ?= $(TOP_TRIAL)/limits

$(TOP_LIMITS)/limits_%.txt: scripts/top/port_limits.tcl flow/views.tcl $(HANDOFF)/achillea_fme_%.lib \
		$(HANDOFF)/achillea_fme.v $(HANDOFF)/achillea_fme_%.spef
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=2 TOP_CORNER=$* TOP_MODEL_LIB=$(HANDOFF)/achillea_fme_$*.lib \
		TOP_BLOCK_NETLIST=$(HANDOFF)/achillea_fme.v TOP_BLOCK_SPEF=$(HANDOFF)/achillea_fme_$*.spef \
		TOP_LIMITS=$@ $(if $(TOP_LIMITS_LOAD),TOP_LIMITS_LOAD=$(TOP_LIMITS_LOAD)) \
		openroad -no_splash -threads 2 -exit scripts/top/port_limits.tcl > $(TOP_LIMITS)/limits_$*.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(TOP_LIMITS)/limits_$*.log; exit 1; }

top-limits: $(TOP_LIMITS)/limits_ss.txt $(TOP_LIMITS)/limits_ff.txt
	@cat $^

# The router draws no picture, so OpenROAD's viewer renders the routed DEF
$(TOP_TRIAL)/top.png: $(TOP_TRIAL)/route.def scripts/top/picture.tcl
	@rm -f $@
	@$(TOP_ENV) QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -threads 2 -gui scripts/top/picture.tcl > $(TOP_TRIAL)/picture.log 2>&1
	@test -s $@ || { tail -n 20 $(TOP_TRIAL)/picture.log; echo "top: no picture written"; exit 1; }

top-picture: $(TOP_TRIAL)/top.png

.PHONY: top-trial top-trial-bad top-limits top-picture
