# =============================================================================
# revision_b.mk   Revision B metal-only stage and equivalence, laypnr
# =============================================================================

REVB_BUILD         := $(BUILD)/revision_b
REVB_SYNTH_NETLIST := $(METAL_SYNTH_NETLIST)

revision-b-force:

# -----------------------------------------------------------------------------
# Metal-only stage on the spare database
# -----------------------------------------------------------------------------

# The start is the spare stage's database and its chain report. A build
# folder that holds a copy of them elsewhere names it in REVB_START_DIR.
REVB_START_DIR ?= $(SPARE_DIR)
REVB_LAYOUT    := $(REVB_BUILD)/layout
REVB_START     := $(REVB_START_DIR)/spare.odb

revb_layout_inputs := $(LAYOUT_COMMON) eco/revision_b.tcl eco/revision_b_netlist.tcl eco/spare_groups.tcl \
	$(ECO_SDC) $(REVB_START)

REVB_LAYOUT_ENV = \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	RESULTS_DIR=$(REVB_START_DIR) \
	REVB_RESULTS_DIR=$(REVB_LAYOUT) \
	NUM_CORES=$(PNR_THREADS) \
	SDC_FILE=$(LAYOUT_SDC) \
	ECO_SDC=$(ECO_SDC) \
	APPROVED_CELLS=$(APPROVED_CELLS)

# Reruns only when the content of an input or the router's version changes
$(REVB_LAYOUT)/revision_b.sum: $(revb_layout_inputs) revision-b-force
	@mkdir -p $(@D)
	@{ $(PNR) --version; sha256sum $(revb_layout_inputs); } > $@.$$$$.new \
		&& if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(REVB_LAYOUT)/revision_b.odb $(REVB_LAYOUT)/revision_b.def $(REVB_LAYOUT)/revision_b.v \
		$(REVB_LAYOUT)/revision_b_flops.txt $(REVB_LAYOUT)/revision_b_patched.def \
		$(REVB_LAYOUT)/revision_b_touched.txt &: $(REVB_LAYOUT)/revision_b.sum
	@echo "layout: revision B on the spares"
	@$(REVB_LAYOUT_ENV) /usr/bin/time -f "layout: revision B took %e s, peak %M kB" \
		$(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(REVB_LAYOUT)/revision_b.log eco/revision_b.tcl \
		> /dev/null 2> $(REVB_LAYOUT)/revision_b.err \
		|| { tail -n 40 $(REVB_LAYOUT)/revision_b.log; cat $(REVB_LAYOUT)/revision_b.err; exit 1; }
	@tail -n 1 $(REVB_LAYOUT)/revision_b.err
	@cat $(REVB_LAYOUT)/revision_b_summary.rpt

revision-b-layout: $(REVB_LAYOUT)/revision_b.def

.PHONY: revision-b-layout

# -----------------------------------------------------------------------------
# Equivalence with the revision B synthesis
# -----------------------------------------------------------------------------

REVB_EQUIV_ROOT = $(shell realpath -m $(BUILD))/revision_b/equiv

# $(call revb_equiv_job,DIR,NETLIST) writes both netlists without scan_out,
# with the layout's used spare flops under the names of the registers they
# hold and its unused ones dropped, and the job, into DIR
revb_equiv_job = \
	rm -rf $(1) && mkdir -p $(1)/in \
	&& tclsh tools/equiv/drop_port.tcl $(REVB_SYNTH_NETLIST) $(1)/in/golden.v scan_out \
	&& tclsh tools/equiv/drop_port.tcl $(2) $(1)/dropped.v scan_out \
	&& tclsh tools/equiv/pair_spares.tcl $(1)/dropped.v $(1)/in/net.v $(REVB_LAYOUT)/revision_b_flops.txt \
	&& rm $(1)/dropped.v \
	&& sed -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
		-e "s|@WALL@|$(EQUIV_WALL_S)|" tools/equiv/revision_b_job.yaml > $(1)/job.yaml

# Register by register from any start state, with scan held off
revision-b-equiv: $(REVB_LAYOUT)/revision_b.v $(REVB_SYNTH_NETLIST)
	@$(call revb_equiv_job,$(REVB_EQUIV_ROOT)/layout,$(REVB_LAYOUT)/revision_b.v) \
		|| { echo "revision-b-equiv: could not prepare the job"; exit 1; }
	@$(call equiv_run,$(REVB_EQUIV_ROOT)/layout)
	@test "$$(cat $(REVB_EQUIV_ROOT)/layout/status)" = 0 \
		|| { tail -n 5 $(REVB_EQUIV_ROOT)/layout/run.log; echo "revision-b-equiv: FAIL"; exit 1; }
	@echo "revision-b-equiv: PASS"

# The check must find a difference, with a counterexample, in a copy of the
# netlist whose waiting mark is not cleared by the engine reset
revision-b-equiv-bad: $(REVB_LAYOUT)/revision_b.v $(REVB_SYNTH_NETLIST) tests/cases/netlist_mark_unreset.tcl
	@mkdir -p $(REVB_EQUIV_ROOT)
	@tclsh tests/cases/netlist_mark_unreset.tcl $(REVB_LAYOUT)/revision_b.v $(REVB_EQUIV_ROOT)/mark_unreset.v
	@$(call revb_equiv_job,$(REVB_EQUIV_ROOT)/bad,$(REVB_EQUIV_ROOT)/mark_unreset.v) \
		|| { echo "revision-b-equiv-bad: could not prepare the job"; exit 1; }
	@$(call equiv_run,$(REVB_EQUIV_ROOT)/bad)
	@test "$$(cat $(REVB_EQUIV_ROOT)/bad/status)" = 1 \
		|| { tail -n 5 $(REVB_EQUIV_ROOT)/bad/run.log; echo "revision-b-equiv-bad: the unreset mark did not fail"; exit 1; }
	@grep -q '"differences_found":[1-9]' $(REVB_EQUIV_ROOT)/bad/report.json \
		|| { echo "revision-b-equiv-bad: no counterexample in the report"; exit 1; }
	@echo "revision-b-equiv-bad: the waiting mark without its reset fails as it must"

.PHONY: revision-b-equiv revision-b-equiv-bad

# -----------------------------------------------------------------------------
# Trial with every other wire held
# -----------------------------------------------------------------------------

# The router also moves neighbours of the touched nets. The trial routes
# the touched nets again from the patched layout with every other net held
# as special wires, splices their wiring into the patched DEF and checks
# that no other net differs from the start.
REVB_HELD := $(REVB_LAYOUT)/held

$(REVB_LAYOUT)/revision_b_held.def: $(REVB_LAYOUT)/revision_b_patched.def $(REVB_LAYOUT)/revision_b_touched.txt \
		$(REVB_START_DIR)/spare.def eco/revision_b_held.tcl eco/splice_nets.tcl \
		eco/eco_summary.tcl flow/settings.tcl flow/views.tcl
	@echo "layout: revision B with every other wire held"
	@PLATFORM_DIR=$(PLATFORM_DIR) REVB_RESULTS_DIR=$(REVB_LAYOUT) NUM_CORES=$(PNR_THREADS) \
		/usr/bin/time -f "layout: held routing took %e s, peak %M kB" \
		$(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(REVB_LAYOUT)/revision_b_held.log eco/revision_b_held.tcl \
		> /dev/null 2> $(REVB_LAYOUT)/revision_b_held.err \
		|| { tail -n 40 $(REVB_LAYOUT)/revision_b_held.log; cat $(REVB_LAYOUT)/revision_b_held.err; exit 1; }
	@tail -n 1 $(REVB_LAYOUT)/revision_b_held.err
	@tclsh eco/splice_nets.tcl $(REVB_LAYOUT)/revision_b_patched.def $(REVB_LAYOUT)/revision_b_held_routed.def \
		$(REVB_LAYOUT)/revision_b_touched.txt $(REVB_START_DIR)/spare.def $@.new
	@mkdir -p $(REVB_HELD)
	@PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(PNR_THREADS) SUMMARY_DIR=$(REVB_HELD) SUMMARY_DEF=$@.new \
		$(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(REVB_HELD)/summary.log eco/eco_summary.tcl \
		> /dev/null 2> $(REVB_HELD)/summary.err \
		|| { rm -f $@.new; tail -n 40 $(REVB_HELD)/summary.log; cat $(REVB_HELD)/summary.err; exit 1; }
	@cat $(REVB_HELD)/final_summary.rpt
	@mv $@.new $@

revision-b-held: $(REVB_LAYOUT)/revision_b_held.def

.PHONY: revision-b-held

# The same KLayout merge as the release 1.1 GDS, of the layout with every
# other wire held
$(REVB_LAYOUT)/revision_b_held.gds: $(REVB_LAYOUT)/revision_b_held.def scripts/def_to_gds.py
	klayout -zz -r scripts/def_to_gds.py -rd def=$(REVB_LAYOUT)/revision_b_held.def -rd gds=$@ \
		-rd platform=$(PLATFORM_DIR) > $(REVB_LAYOUT)/gds.log 2>&1 \
		|| { rm -f $@; cat $(REVB_LAYOUT)/gds.log; echo "layout: no revision B GDS written"; exit 1; }
	@grep '^def_to_gds:' $(REVB_LAYOUT)/gds.log

revision-b-gds: $(REVB_LAYOUT)/revision_b_held.gds

# RTL checks and the bench of the revision B copy, as CI runs them
metal-test: $(METAL_SRC)/design.json
	signoff run $(METAL_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/metal_test

spare-test: $(ECO_SRC)/design.json
	signoff run $(SPARE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/spare_test

.PHONY: revision-b-gds metal-test spare-test

# -----------------------------------------------------------------------------
# Extraction, routed timing and layout checks of revision B
# -----------------------------------------------------------------------------

REVB_DEF    := $(REVB_LAYOUT)/revision_b_held.def
REVB_SPEF   := $(REVB_HELD)/revision_b_rcx.spef

$(REVB_SPEF): $(REVB_DEF) flow/extract.tcl flow/views.tcl
	@mkdir -p $(@D)
	@echo "revision B: extraction"
	@PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$(REVB_DEF) EXTRACT_SPEF=$@.new \
		openroad -no_splash -threads 1 -exit flow/extract.tcl > $(REVB_HELD)/extract.log 2>&1 \
		|| { tail -n 20 $(REVB_HELD)/extract.log; rm -f $@.new; exit 1; }
	@sed -i 's/^\*DATE .*/*DATE ""/' $@.new
	@mv $@.new $@

REVB_TIMING_REPORTS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(REVB_HELD)/timing_$(mode)_$(corner).rpt))
revb_timing_inputs  := eco/eco_timing.tcl flow/views.tcl $(ECO_SDC) $(REVB_DEF) $(REVB_SPEF) $(SEQ_FILES)

define revb_timing_session
$(REVB_HELD)/timing_$(1)_$(2).rpt: $(revb_timing_inputs) constraints/achillea_fme_$(1).sdc
	@PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(TIMING_THREADS) TIMING_DIR=$(REVB_HELD) \
		TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_DEF=$(REVB_DEF) TIMING_SPEF=$(REVB_SPEF) \
		TIMING_SEQ_DIR=$(SEQ_COPY) TIMING_SDC="constraints/achillea_fme_$(1).sdc $(ECO_SDC)" \
		openroad -no_splash -threads $(TIMING_THREADS) -exit eco/eco_timing.tcl > $(REVB_HELD)/timing_$(1)_$(2).log 2>&1 \
		|| { rm -f $$@; tail -n 40 $(REVB_HELD)/timing_$(1)_$(2).log; exit 1; }
	@test -s $$@ || { echo "revision B: no timing table for $(1) at $(2)"; exit 1; }
	@if grep -E 'STA-(0363|0471|0527)' $(REVB_HELD)/timing_$(1)_$(2).log; then \
		rm -f $$@; echo "revision B: a constraint of $(1) matches nothing at $(2)"; exit 1; fi
endef

$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call revb_timing_session,$(mode),$(corner)))))

$(REVB_HELD)/final_timing.rpt: $(revb_timing_inputs) constraints/achillea_fme_func.sdc constraints/achillea_fme_shift.sdc
	@$(MAKE) --no-print-directory -j $(ECO_TIMING_JOBS) $(REVB_TIMING_REPORTS)
	@{ echo "Revision B routed timing, sign-off extraction, one corner a session"; echo; \
		printf '%-10s %-6s %-9s %10s %12s %10s\n' clock mode check "WNS (ps)" "TNS (ps)" failing; \
		cat $(REVB_TIMING_REPORTS); } > $@
	@cat $@

# The held routing writes the summary that the check of routed layouts reads
revision-b-check-layout: $(REVB_DEF) $(REVB_HELD)/final_timing.rpt
	tclsh scripts/check_layout.tcl $(REVB_HELD) signoff/pending

revision-b-audit: $(REVB_DEF) $(APPROVED_CELLS)
	tclsh scripts/audit_cells.tcl $(BUILD)/cells $(REVB_DEF)

revision-b-check-clock: $(REVB_DEF)
	$(CLOCK_CHECK) $(REVB_DEF)

# Shift through every chain, the used spare flops keeping their places
revision-b-scan-shift: $(REVB_LAYOUT)/revision_b.v $(SPARE_DIR)/scan_chains.rpt
	@$(call netsim_run,$(NETSIM_DIR)/revb_shift,$(REVB_LAYOUT)/revision_b.v,scan_shift_tb,+chains=$(abspath $(SPARE_DIR)/scan_chains.rpt)) \
		|| { echo "revision-b-scan-shift: FAIL, see $(NETSIM_DIR)/revb_shift/sim.log"; exit 1; }

revision-b-reset-x: $(REVB_LAYOUT)/revision_b.v
	@$(call netsim_run,$(NETSIM_DIR)/revb_reset,$(REVB_LAYOUT)/revision_b.v,reset_x_tb,) \
		|| { echo "revision-b-reset-x: FAIL, see $(NETSIM_DIR)/revb_reset/sim.log"; exit 1; }

# Port arcs and the descriptor path against release 1.1, at SS
$(SPARE_PATHS)/revb_ss.tsv: eco/spare_timing.tcl eco/timing_session.tcl flow/views.tcl $(REVB_DEF) $(REVB_SPEF) constraints/achillea_fme_func.sdc $(ECO_SDC) $(SEQ_FILES)
	@mkdir -p $(SPARE_PATHS)
	@PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(TIMING_THREADS) TIMING_CORNER=ss TIMING_SEQ_DIR=$(SEQ_COPY) \
		TIMING_DEF=$(REVB_DEF) TIMING_SPEF=$(REVB_SPEF) \
		TIMING_SDC="constraints/achillea_fme_func.sdc $(ECO_SDC)" TIMING_REPORT=$@.new \
		openroad -no_splash -threads $(TIMING_THREADS) -exit eco/spare_timing.tcl > $(SPARE_PATHS)/revb_ss.log 2>&1 \
		|| { rm -f $@.new; tail -n 20 $(SPARE_PATHS)/revb_ss.log; exit 1; }
	@mv $@.new $@

revision-b-paths: $(SPARE_PATHS)/revb_ss.tsv $(SPARE_PATHS)/r11_ss.tsv $(SPARE_PATHS)/spare_ss.tsv
	@tclsh scripts/port_arcs.tcl $(SPARE_PATHS)/spare_ss.tsv $(SPARE_PATHS)/revb_ss.tsv > $(SPARE_PATHS)/spare_ss_revb_ss.rpt
	@tclsh scripts/port_arcs.tcl $(SPARE_PATHS)/r11_ss.tsv $(SPARE_PATHS)/revb_ss.tsv > $(SPARE_PATHS)/r11_ss_revb_ss.rpt
	@cat $(SPARE_PATHS)/r11_ss_revb_ss.rpt

.PHONY: revision-b-check-layout revision-b-audit revision-b-check-clock revision-b-scan-shift revision-b-reset-x revision-b-paths

# Picture of revision B with the used spares marked
$(REVB_LAYOUT)/revision_b.png: $(REVB_DEF) $(REVB_LAYOUT)/revision_b.def eco/picture.tcl
	@awk '/^spare_/ {print $$1}' $(REVB_LAYOUT)/revision_b_spares.rpt > $(REVB_LAYOUT)/revision_b_used.txt
	@rm -f $@ $(REVB_LAYOUT)/revision_b_zoom.png
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(REVB_DEF) PICTURE_CELLS=$(REVB_LAYOUT)/revision_b_used.txt \
		PICTURE_FILE=$@ PICTURE_ZOOM=$(REVB_LAYOUT)/revision_b_zoom.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -threads 2 -gui eco/picture.tcl > $(REVB_LAYOUT)/picture.log 2>&1
	@test -s $@ || { cat $(REVB_LAYOUT)/picture.log; echo "layout: no revision B picture written"; exit 1; }
	@grep '^picture:' $(REVB_LAYOUT)/picture.log

revision-b-picture: $(REVB_LAYOUT)/revision_b.png

.PHONY: revision-b-picture

# -----------------------------------------------------------------------------
# Hand-off views of release 1.3, from revision B's layout
# -----------------------------------------------------------------------------

# The release 1.2 view rules, pointed at revision B's files and folders. The
# abstract is compared with release 1.1's, and so are the models. The
# database is the stage's: a database read from the held DEF lists VDD and
# VSS before the signal pins, so its abstract came out in another pin order
# than release 1.1's. The stage's database has the held layout's cells,
# pins and connections; it differs in the wires of the 89 touched nets and
# five other inner nets, none of them a port's, and the wires are carried by
# the GDS and the SPEF, both from the held layout.
METAL_VIEW_VARIABLES := \
	ECO_ODB=$(abspath $(REVB_LAYOUT))/revision_b.odb \
	ECO_NETLIST=$(REVB_LAYOUT)/revision_b.v \
	ECO_GDS=$(REVB_LAYOUT)/revision_b_held.gds \
	ECO_DEF=$(REVB_DEF) \
	ECO_SPEF=$(REVB_SPEF) \
	ECO_HANDOFF=$(BUILD)/metal/handoff \
	ECO_VIEW_INPUTS=$(BUILD)/metal/view_inputs \
	ECO_VIEW_CHECK=$(BUILD)/metal/view_check \
	ECO_TOP_TRIAL=$(BUILD)/metal/top

metal-handoff metal-check-views metal-top-trial metal-lef-compare metal-model-compare: \
		$(REVB_LAYOUT)/revision_b.odb $(REVB_SPEF) $(REVB_LAYOUT)/revision_b_held.gds
	@$(MAKE) --no-print-directory $(METAL_VIEW_VARIABLES) $(subst metal-,eco-,$@)

.PHONY: metal-handoff metal-check-views metal-top-trial metal-lef-compare metal-model-compare

# -----------------------------------------------------------------------------
# Touched paths: slack through each net that revision B routed, before (the
# spare database) and after, at SS and FF
# -----------------------------------------------------------------------------

REVB_TOUCHED      := $(SPARE_PATHS)/touched
REVB_TOUCHED_NETS := $(REVB_LAYOUT)/revision_b_touched.txt

# $(call touched_session,DEF,SPEF,CORNER,REPORT,STRICT)
touched_session = mkdir -p $(REVB_TOUCHED) && PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(TIMING_THREADS) \
	TIMING_CORNER=$(3) TIMING_SEQ_DIR=$(SEQ_COPY) TIMING_DEF=$(1) TIMING_SPEF=$(2) \
	TIMING_SDC="constraints/achillea_fme_func.sdc $(ECO_SDC)" TIMING_REPORT=$(4).new \
	TOUCHED_NETS=$(REVB_TOUCHED_NETS) TOUCHED_STRICT=$(5) \
	openroad -no_splash -threads $(TIMING_THREADS) -exit eco/touched_paths.tcl > $(4:.tsv=.log) 2>&1 \
	|| { rm -f $(4).new; tail -n 20 $(4:.tsv=.log); exit 1; }; mv $(4).new $(4)

touched_inputs := eco/touched_paths.tcl eco/timing_session.tcl flow/views.tcl constraints/achillea_fme_func.sdc $(ECO_SDC) $(SEQ_FILES) \
	$(REVB_TOUCHED_NETS)

$(REVB_TOUCHED)/spare_ss.tsv: $(touched_inputs) $(SPARE_DEF) $(SPARE_SPEF)
	@$(call touched_session,$(SPARE_DEF),$(SPARE_SPEF),ss,$@,0)

$(REVB_TOUCHED)/spare_ff.tsv: $(touched_inputs) $(SPARE_DEF) $(SPARE_SPEF)
	@$(call touched_session,$(SPARE_DEF),$(SPARE_SPEF),ff,$@,0)

$(REVB_TOUCHED)/revb_ss.tsv: $(touched_inputs) $(REVB_DEF) $(REVB_SPEF)
	@$(call touched_session,$(REVB_DEF),$(REVB_SPEF),ss,$@,1)

$(REVB_TOUCHED)/revb_ff.tsv: $(touched_inputs) $(REVB_DEF) $(REVB_SPEF)
	@$(call touched_session,$(REVB_DEF),$(REVB_SPEF),ff,$@,1)

touched_reports := $(addprefix $(REVB_TOUCHED)/,spare_ss.tsv revb_ss.tsv spare_ff.tsv revb_ff.tsv)

# The four sessions, seven minutes each, run side by side
revision-b-touched: scripts/touched_compare.tcl
	@$(MAKE) --no-print-directory -j 4 $(touched_reports)
	@tclsh scripts/touched_compare.tcl $(touched_reports) > $(REVB_TOUCHED)/touched.rpt; status=$$?; \
		cat $(REVB_TOUCHED)/touched.rpt; exit $$status

# The comparison must fail on a report with one touched path made late
revision-b-touched-bad: scripts/touched_compare.tcl $(touched_reports) tests/cases/touched_path_late.tcl
	@mkdir -p $(REVB_TOUCHED)/bad
	@tclsh tests/cases/touched_path_late.tcl $(REVB_TOUCHED)/revb_ss.tsv $(REVB_TOUCHED)/bad/revb_ss.tsv \
		> $(REVB_TOUCHED)/bad/late.txt
	@if tclsh scripts/touched_compare.tcl $(REVB_TOUCHED)/spare_ss.tsv $(REVB_TOUCHED)/bad/revb_ss.tsv \
		$(REVB_TOUCHED)/spare_ff.tsv $(REVB_TOUCHED)/revb_ff.tsv > $(REVB_TOUCHED)/bad/touched.log; then \
		cat $(REVB_TOUCHED)/bad/touched.log; echo "revision-b-touched-bad: the late path passed"; exit 1; fi
	@net=$$(sed -n 's/^touched_path_late: //p' $(REVB_TOUCHED)/bad/late.txt); \
		grep -qxF "touched paths: FAIL $$net setup slack -5.00 ps" $(REVB_TOUCHED)/bad/touched.log \
		|| { tail -n 5 $(REVB_TOUCHED)/bad/touched.log; echo "revision-b-touched-bad: wrong failure"; exit 1; }
	@echo "revision-b-touched-bad: the late path fails as it must"

.PHONY: revision-b-touched revision-b-touched-bad
