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
	@{ $(PNR) --version; sha256sum $(spare_inputs); } > $@.$$$$.new \
		&& if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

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

# -----------------------------------------------------------------------------
# Extraction, routed timing and layout checks of the spare database
# -----------------------------------------------------------------------------

SPARE_ROUTED := $(BUILD)/spare/routed
SPARE_DEF    := $(SPARE_DIR)/spare.def
SPARE_SPEF   := $(SPARE_ROUTED)/spare_rcx.spef

$(SPARE_SPEF): $(SPARE_DEF) flow/extract.tcl flow/views.tcl
	@mkdir -p $(@D)
	@echo "spare: extraction"
	@PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$(SPARE_DEF) EXTRACT_SPEF=$@.new \
		openroad -no_splash -threads 1 -exit flow/extract.tcl > $(SPARE_ROUTED)/extract.log 2>&1 \
		|| { tail -n 20 $(SPARE_ROUTED)/extract.log; rm -f $@.new; exit 1; }
	@sed -i 's/^\*DATE .*/*DATE ""/' $@.new
	@mv $@.new $@

# Each mode at each corner in a session of its own, as for release 1.2
SPARE_TIMING_REPORTS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(SPARE_ROUTED)/timing_$(mode)_$(corner).rpt))
spare_timing_inputs  := eco/eco_timing.tcl flow/views.tcl $(ECO_SDC) $(SPARE_DEF) $(SPARE_SPEF) $(SEQ_FILES)

define spare_timing_session
$(SPARE_ROUTED)/timing_$(1)_$(2).rpt: $(spare_timing_inputs) constraints/achillea_fme_$(1).sdc
	@mkdir -p $(SPARE_ROUTED)
	@PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(TIMING_THREADS) TIMING_DIR=$(SPARE_ROUTED) \
		TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_DEF=$(SPARE_DEF) TIMING_SPEF=$(SPARE_SPEF) \
		TIMING_SEQ_DIR=$(SEQ_COPY) TIMING_SDC="constraints/achillea_fme_$(1).sdc $(ECO_SDC)" \
		openroad -no_splash -threads $(TIMING_THREADS) -exit eco/eco_timing.tcl > $(SPARE_ROUTED)/timing_$(1)_$(2).log 2>&1 \
		|| { rm -f $$@; tail -n 40 $(SPARE_ROUTED)/timing_$(1)_$(2).log; exit 1; }
	@test -s $$@ || { echo "spare: no timing table for $(1) at $(2)"; exit 1; }
	@if grep -E 'STA-(0363|0471|0527)' $(SPARE_ROUTED)/timing_$(1)_$(2).log; then \
		rm -f $$@; echo "spare: a constraint of $(1) matches nothing at $(2)"; exit 1; fi
endef

$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call spare_timing_session,$(mode),$(corner)))))

$(SPARE_ROUTED)/final_timing.rpt: $(spare_timing_inputs) constraints/achillea_fme_func.sdc constraints/achillea_fme_shift.sdc
	@$(MAKE) --no-print-directory -j $(ECO_TIMING_JOBS) $(SPARE_TIMING_REPORTS)
	@{ echo "Spare database routed timing, sign-off extraction, one corner a session"; echo; \
		printf '%-10s %-6s %-9s %10s %12s %10s\n' clock mode check "WNS (ps)" "TNS (ps)" failing; \
		cat $(SPARE_TIMING_REPORTS); } > $@
	@cat $@

$(SPARE_ROUTED)/final_summary.rpt: $(SPARE_DEF) eco/eco_summary.tcl flow/settings.tcl flow/views.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(PNR_THREADS) SUMMARY_DIR=$(SPARE_ROUTED) SUMMARY_DEF=$(SPARE_DEF) \
		$(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(SPARE_ROUTED)/summary.log eco/eco_summary.tcl \
		> /dev/null 2> $(SPARE_ROUTED)/summary.err \
		|| { rm -f $@; tail -n 40 $(SPARE_ROUTED)/summary.log; cat $(SPARE_ROUTED)/summary.err; exit 1; }
	@cat $@

spare-timing: $(SPARE_ROUTED)/final_timing.rpt

spare-check-layout: $(SPARE_ROUTED)/final_summary.rpt $(SPARE_ROUTED)/final_timing.rpt
	tclsh scripts/check_layout.tcl $(SPARE_ROUTED) signoff/pending

spare-audit: $(SPARE_DEF) $(APPROVED_CELLS)
	tclsh scripts/audit_cells.tcl $(BUILD)/cells $(SPARE_DEF)

spare-check-clock: $(SPARE_DEF)
	$(CLOCK_CHECK) $(SPARE_DEF)

# -----------------------------------------------------------------------------
# Netlist checks
# -----------------------------------------------------------------------------

# The job of eco_equiv_job, with every spare flop tied as pair_spares.tcl
# does with the unused ones: each reaches SI pins alone, which scan_en held
# low never reads
spare_equiv_job = \
	rm -rf $(1) && mkdir -p $(1)/in \
	&& tclsh tools/equiv/drop_port.tcl $(ECO_SYNTH_NETLIST) $(1)/in/golden.v scan_out \
	&& tclsh tools/equiv/drop_port.tcl $(2) $(1)/dropped.v scan_out \
	&& tclsh tools/equiv/pair_spares.tcl $(1)/dropped.v $(1)/in/net.v - \
	&& rm $(1)/dropped.v \
	&& sed -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
		-e "s|@WALL@|$(EQUIV_WALL_S)|" tools/equiv/eco_job.yaml > $(1)/job.yaml

# Register by register with release 1.2's patched synthesis, scan held off
spare-equiv: $(SPARE_DIR)/spare.v $(ECO_SYNTH_NETLIST) tools/equiv/pair_spares.tcl
	@$(call spare_equiv_job,$(ECO_EQUIV_ROOT)/spare,$(SPARE_DIR)/spare.v) \
		|| { echo "spare-equiv: could not prepare the job"; exit 1; }
	@$(call equiv_run,$(ECO_EQUIV_ROOT)/spare)
	@test "$$(cat $(ECO_EQUIV_ROOT)/spare/status)" = 0 \
		|| { tail -n 5 $(ECO_EQUIV_ROOT)/spare/run.log; echo "spare-equiv: FAIL"; exit 1; }
	@echo "spare-equiv: PASS"

# Shift through every chain, spare flops included
spare-scan-shift: $(SPARE_DIR)/spare.v $(SPARE_DIR)/scan_chains.rpt
	@$(call netsim_run,$(NETSIM_DIR)/spare_shift,$(SPARE_DIR)/spare.v,scan_shift_tb,+chains=$(abspath $(SPARE_DIR)/scan_chains.rpt)) \
		|| { echo "spare-scan-shift: FAIL, see $(NETSIM_DIR)/spare_shift/sim.log"; exit 1; }

spare-reset-x: $(SPARE_DIR)/spare.v
	@$(call netsim_run,$(NETSIM_DIR)/spare_reset,$(SPARE_DIR)/spare.v,reset_x_tb,) \
		|| { echo "spare-reset-x: FAIL, see $(NETSIM_DIR)/spare_reset/sim.log"; exit 1; }

# -----------------------------------------------------------------------------
# Port arcs and the descriptor path against releases 1.1 and 1.2
# -----------------------------------------------------------------------------

SPARE_PATHS := $(BUILD)/spare/paths
spare_arc_def  = $(if $(filter r11,$(1)),$(LAYOUT)/final.def,$(if $(filter r12,$(1)),$(ECO_DEF),$(SPARE_DEF)))
spare_arc_spef = $(if $(filter r11,$(1)),$(LAYOUT)/final_rcx.spef,$(if $(filter r12,$(1)),$(ECO_SPEF),$(SPARE_SPEF)))

define spare_arc_session
$(SPARE_PATHS)/$(1)_$(2).tsv: eco/spare_timing.tcl eco/timing_session.tcl flow/views.tcl $(call spare_arc_def,$(1)) $(call spare_arc_spef,$(1)) \
		constraints/achillea_fme_func.sdc $(ECO_SDC) $(SEQ_FILES)
	@mkdir -p $(SPARE_PATHS)
	@PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(TIMING_THREADS) TIMING_CORNER=$(2) TIMING_SEQ_DIR=$(SEQ_COPY) \
		TIMING_DEF=$(call spare_arc_def,$(1)) TIMING_SPEF=$(call spare_arc_spef,$(1)) \
		TIMING_SDC="constraints/achillea_fme_func.sdc $(ECO_SDC)" TIMING_REPORT=$$@.new \
		openroad -no_splash -threads $(TIMING_THREADS) -exit eco/spare_timing.tcl > $(SPARE_PATHS)/$(1)_$(2).log 2>&1 \
		|| { rm -f $$@.new; tail -n 20 $(SPARE_PATHS)/$(1)_$(2).log; exit 1; }
	@mv $$@.new $$@
endef

SPARE_ARC_SESSIONS := r11_ss r12_ss spare_ss r11_ff spare_ff
$(foreach session,$(SPARE_ARC_SESSIONS),$(eval $(call spare_arc_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))))))

spare-paths: scripts/port_arcs.tcl
	@$(MAKE) --no-print-directory -j 3 $(foreach session,$(SPARE_ARC_SESSIONS),$(SPARE_PATHS)/$(session).tsv)
	@for pair in r11_ss:spare_ss r12_ss:spare_ss r11_ff:spare_ff; do \
		base=$${pair%:*}; new=$${pair#*:}; \
		echo "spare-paths: $$base against $$new"; \
		tclsh scripts/port_arcs.tcl $(SPARE_PATHS)/$$base.tsv $(SPARE_PATHS)/$$new.tsv > $(SPARE_PATHS)/$${base}_$${new}.rpt || exit 1; \
	done
	@cat $(SPARE_PATHS)/r11_ss_spare_ss.rpt

# The comparison must fail on a table that lost one output's arc
spare-paths-bad: $(SPARE_PATHS)/spare_ss.tsv $(SPARE_PATHS)/r11_ss.tsv
	@mkdir -p $(SPARE_PATHS)/bad
	@grep -v '^output	res_valid	' $(SPARE_PATHS)/spare_ss.tsv > $(SPARE_PATHS)/bad/arc_dropped.tsv
	@if tclsh scripts/port_arcs.tcl $(SPARE_PATHS)/r11_ss.tsv $(SPARE_PATHS)/bad/arc_dropped.tsv > $(SPARE_PATHS)/bad/compare.log; then \
		echo "spare-paths-bad: the dropped arc passed"; exit 1; fi
	@grep -q '^port_arcs: res_valid has an arc in the base table only$$' $(SPARE_PATHS)/bad/compare.log \
		|| { cat $(SPARE_PATHS)/bad/compare.log; echo "spare-paths-bad: wrong failure"; exit 1; }
	@echo "spare-paths-bad: the dropped arc fails as it must"

.PHONY: spare-timing spare-check-layout spare-audit spare-check-clock spare-equiv spare-scan-shift spare-reset-x spare-paths spare-paths-bad

# Picture of the spare database with every spare marked
$(SPARE_DIR)/spare.png: $(SPARE_DEF) $(SPARE_DIR)/spare_cells.rpt eco/picture.tcl
	@awk '!/^#/ {print $$1}' $(SPARE_DIR)/spare_cells.rpt > $(SPARE_DIR)/spare_names.txt
	@rm -f $@ $(SPARE_DIR)/spare_zoom.png
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(SPARE_DEF) PICTURE_CELLS=$(SPARE_DIR)/spare_names.txt \
		PICTURE_FILE=$@ PICTURE_ZOOM=$(SPARE_DIR)/spare_zoom.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -threads 2 -gui eco/picture.tcl > $(SPARE_DIR)/picture.log 2>&1
	@test -s $@ || { cat $(SPARE_DIR)/picture.log; echo "layout: no spare picture written"; exit 1; }
	@grep '^picture:' $(SPARE_DIR)/picture.log

spare-picture: $(SPARE_DIR)/spare.png

.PHONY: spare-picture
