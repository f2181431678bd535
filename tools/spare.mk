# =============================================================================
# spare.mk   Release 1.3 spare cell stage on the 1.2 layout, laypnr
# =============================================================================

SPARE_DIR    ?= $(BUILD)/spare/layout
SPARE_CONFIG := signoff/achillea_fme_spare.toml

# The start is release 1.2's ECO layout after fill, with its chain report
SPARE_START_DIR := $(ECO_LAYOUT)
SPARE_START     := $(SPARE_START_DIR)/barrier.odb

spare_inputs := $(LAYOUT_COMMON) eco/spare.tcl eco/spare_groups.tcl $(ECO_SDC) $(SPARE_START) \
	$(SPARE_START_DIR)/scan_chains.rpt

SPARE_ENV = \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	RESULTS_DIR=$(SPARE_START_DIR) \
	SPARE_RESULTS_DIR=$(SPARE_DIR) \
	SPARE_START_CHAINS=$(SPARE_START_DIR)/scan_chains.rpt \
	NUM_CORES=$(PNR_THREADS) \
	SDC_FILE=$(LAYOUT_SDC) \
	ECO_SDC=$(ECO_SDC) \
	APPROVED_CELLS=$(APPROVED_CELLS)

# -----------------------------------------------------------------------------
# Stage
# -----------------------------------------------------------------------------

# Reruns only when the content of an input or the router's version changes
$(SPARE_DIR)/spare.sum: $(spare_inputs) spare-sums
	@mkdir -p $(@D)
	@{ $(PNR) --version; sha256sum $(spare_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPARE_DIR)/spare.odb $(SPARE_DIR)/spare.def $(SPARE_DIR)/spare.v $(SPARE_DIR)/scan_chains.rpt $(SPARE_DIR)/spare_cells.rpt &: $(SPARE_DIR)/spare.sum
	@echo "layout: spare cells"
	@$(SPARE_ENV) /usr/bin/time -f "layout: spare cells took %e s, peak %M kB" \
		$(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(SPARE_DIR)/spare.log eco/spare.tcl \
		> /dev/null 2> $(SPARE_DIR)/spare.err \
		|| { tail -n 40 $(SPARE_DIR)/spare.log; cat $(SPARE_DIR)/spare.err; exit 1; }
	@tail -n 1 $(SPARE_DIR)/spare.err
	@cat $(SPARE_DIR)/spare_summary.rpt

spare-sums:

# The same KLayout merge as the release 1.1 GDS
$(SPARE_DIR)/spare.gds: $(SPARE_DIR)/spare.def scripts/def_to_gds.py
	klayout -zz -r scripts/def_to_gds.py -rd def=$(SPARE_DIR)/spare.def -rd gds=$@ \
		-rd platform=$(PLATFORM_DIR) > $(SPARE_DIR)/gds.log 2>&1 \
		|| { rm -f $@; cat $(SPARE_DIR)/gds.log; echo "layout: no spare GDS written"; exit 1; }
	@grep '^def_to_gds:' $(SPARE_DIR)/gds.log

spare-layout: $(SPARE_DIR)/spare.def $(SPARE_DIR)/spare.gds

.PHONY: spare-layout spare-sums

# -----------------------------------------------------------------------------
# Trial of one group, and the sign-off checks that could object to it
# -----------------------------------------------------------------------------

SPARE_TRIAL_DIR   := $(BUILD)/spare/trial
SPARE_TRIAL_GROUP ?= g1007
SPARE_TRIAL_CHECKS := structure,constrained,clocks,equiv,rtl,crossings,frozen

$(SPARE_TRIAL_DIR)/spare.def: $(spare_inputs)
	@mkdir -p $(@D)
	@echo "layout: spare trial, group $(SPARE_TRIAL_GROUP)"
	@$(SPARE_ENV) SPARE_RESULTS_DIR=$(SPARE_TRIAL_DIR) SPARE_TRIAL_GROUP=$(SPARE_TRIAL_GROUP) \
		$(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(SPARE_TRIAL_DIR)/spare.log eco/spare.tcl \
		> /dev/null 2> $(SPARE_TRIAL_DIR)/spare.err \
		|| { tail -n 40 $(SPARE_TRIAL_DIR)/spare.log; cat $(SPARE_TRIAL_DIR)/spare.err; exit 1; }
	@cat $(SPARE_TRIAL_DIR)/spare_summary.rpt

$(SPARE_TRIAL_DIR)/spare.gds: $(SPARE_TRIAL_DIR)/spare.def scripts/def_to_gds.py
	klayout -zz -r scripts/def_to_gds.py -rd def=$(SPARE_TRIAL_DIR)/spare.def -rd gds=$@ \
		-rd platform=$(PLATFORM_DIR) > $(SPARE_TRIAL_DIR)/gds.log 2>&1 \
		|| { rm -f $@; cat $(SPARE_TRIAL_DIR)/gds.log; echo "layout: no trial GDS written"; exit 1; }

spare-trial: $(SPARE_TRIAL_DIR)/spare.gds eco-synth eco-src
	signoff run $(SPARE_CONFIG) -D layout=$(SPARE_TRIAL_DIR) --only $(SPARE_TRIAL_CHECKS) \
		--out $(BUILD)/signoff/spare_trial

.PHONY: spare-trial
