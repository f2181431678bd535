# =============================================================================
# eco_layout.mk   Release 1.2 barrier ECO on the routed layout, laypnr
# =============================================================================

ECO_LAYOUT        := $(ECO_LAYOUT_DIR)
ECO_START_DIR     ?= $(LAYOUT)

# The start is the signed-off release 1.1 layout after fill, with its scan
# chain report and sign-off extraction. A build folder that holds a copy of
# them elsewhere names that folder in ECO_START_DIR, so that make does not
# rebuild release 1.1 for it.
ECO_START := $(ECO_START_DIR)/final.odb

# The scan stitch stage writes the chain report on its way to the start
$(ECO_START_DIR)/scan_chains.rpt: | $(ECO_START)

barrier_inputs := $(LAYOUT_COMMON) eco/barrier.tcl eco/barrier_netlist.tcl $(ECO_SDC) $(ECO_START) \
	$(ECO_START_DIR)/scan_chains.rpt

ECO_LAYOUT_ENV = \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	RESULTS_DIR=$(ECO_START_DIR) \
	ECO_RESULTS_DIR=$(ECO_LAYOUT) \
	ECO_START_CHAINS=$(ECO_START_DIR)/scan_chains.rpt \
	NUM_CORES=$(PNR_THREADS) \
	SDC_FILE=$(LAYOUT_SDC) \
	ECO_SDC=$(ECO_SDC) \
	APPROVED_CELLS=$(APPROVED_CELLS)

# -----------------------------------------------------------------------------
# Stage
# -----------------------------------------------------------------------------

# Reruns only when the content of an input or the router's version changes,
# as the release 1.1 stages do
$(ECO_LAYOUT)/barrier.sum: $(barrier_inputs) eco-layout-sums
	@mkdir -p $(@D)
	@{ $(PNR) --version; sha256sum $(barrier_inputs); } > $@.$$$$.new \
		&& if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO_LAYOUT)/barrier.odb $(ECO_LAYOUT)/barrier.def $(ECO_LAYOUT)/barrier.v $(ECO_LAYOUT)/scan_chains.rpt &: $(ECO_LAYOUT)/barrier.sum
	@echo "layout: barrier ECO"
	@$(ECO_LAYOUT_ENV) /usr/bin/time -f "layout: barrier ECO took %e s, peak %M kB" \
		$(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(ECO_LAYOUT)/barrier.log eco/barrier.tcl \
		> /dev/null 2> $(ECO_LAYOUT)/barrier.err \
		|| { tail -n 40 $(ECO_LAYOUT)/barrier.log; cat $(ECO_LAYOUT)/barrier.err; exit 1; }
	@tail -n 1 $(ECO_LAYOUT)/barrier.err
	@cat $(ECO_LAYOUT)/barrier_summary.rpt

# The change must stop on a start layout whose take enable also reaches a
# queue register
eco-layout-bad: $(ECO_START) $(APPROVED_CELLS)
	@mkdir -p $(ECO_LAYOUT)/bad
	@ECO_START_DB=$(ECO_START) APPROVED_CELLS=$(APPROVED_CELLS) ECO_NETLIST_SCRIPT=eco/barrier_netlist.tcl \
		$(PNR) -threads 2 -no_splash -exit tests/cases/eco_take_enable_widened.tcl > $(ECO_LAYOUT)/bad/take_enable.log 2>&1 \
		|| { tail -n 20 $(ECO_LAYOUT)/bad/take_enable.log; echo "eco-layout-bad: the case did not run"; exit 1; }
	@grep -q '^eco_take_enable_widened: stopped: barrier: the take enable reaches 66 registers, 65 of them' \
		$(ECO_LAYOUT)/bad/take_enable.log \
		|| { tail -n 5 $(ECO_LAYOUT)/bad/take_enable.log; echo "eco-layout-bad: the widened take enable was not refused"; exit 1; }
	@echo "eco-layout-bad: the widened take enable stops the change as it must"

# -----------------------------------------------------------------------------
# Extraction and timing
# -----------------------------------------------------------------------------

# Sessions by layout (start or barrier), mode and corner. The start layout
# is timed from its DEF and sign-off extraction, because OpenROAD cannot
# read the router's database.
ECO_PATHS_DIR := $(ECO_LAYOUT)/timing
eco_path_def  = $(if $(filter start,$(1)),$(ECO_START_DIR)/final.def,$(ECO_LAYOUT)/barrier.def)
eco_path_spef = $(if $(filter start,$(1)),$(ECO_START_DIR)/final_rcx.spef,$(ECO_SPEF))

define eco_path_session
$(ECO_PATHS_DIR)/$(1)_$(2)_$(3).rpt: eco/barrier_timing.tcl eco/timing_session.tcl flow/views.tcl $(call eco_path_def,$(1)) \
		$(call eco_path_spef,$(1)) constraints/achillea_fme_$(2).sdc $(ECO_SDC) $(SEQ_FILES)
	@mkdir -p $$(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(TIMING_THREADS) TIMING_CORNER=$(3) TIMING_SEQ_DIR=$(SEQ_COPY) \
		TIMING_DEF=$(call eco_path_def,$(1)) TIMING_SPEF=$(call eco_path_spef,$(1)) \
		TIMING_SDC="constraints/achillea_fme_$(2).sdc $(ECO_SDC)" TIMING_REPORT=$$@.new \
		TIMING_PATHS=$(ECO_PATHS_DIR)/$(1)_$(2)_$(3)_paths.rpt \
		/usr/bin/time -f "layout: barrier timing, $(1) $(2) $(3), took %e s, peak %M kB" \
		openroad -no_splash -threads $(TIMING_THREADS) -exit eco/barrier_timing.tcl \
		> $(ECO_PATHS_DIR)/$(1)_$(2)_$(3).log 2>&1 \
		|| { rm -f $$@.new; tail -n 40 $(ECO_PATHS_DIR)/$(1)_$(2)_$(3).log; exit 1; }
	@tail -n 1 $(ECO_PATHS_DIR)/$(1)_$(2)_$(3).log
	@mv $$@.new $$@
endef

ECO_PATH_SESSIONS := start_func_ss start_func_ff barrier_func_ss barrier_func_ff barrier_shift_ss barrier_shift_ff
$(foreach session,$(ECO_PATH_SESSIONS),$(eval $(call eco_path_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))),$(word 3,$(subst _, ,$(session))))))

# Before and after side by side, and the barrier layout in shift
$(ECO_LAYOUT)/barrier_timing.rpt: $(foreach session,$(ECO_PATH_SESSIONS),$(ECO_PATHS_DIR)/$(session).rpt)
	@{ echo "Barrier ECO timing, sign-off extraction, one corner a session"; \
		for corner in ss ff; do \
			echo; echo "func at $$corner: release 1.1 layout | barrier layout"; echo; \
			paste -d '|' $(ECO_PATHS_DIR)/start_func_$$corner.rpt $(ECO_PATHS_DIR)/barrier_func_$$corner.rpt \
			| awk -F'|' '{ print ($$1 == "" ? "" : $$1 " |" substr($$2, 37)) }'; done; \
		for corner in ss ff; do \
			echo; echo "shift at $$corner: barrier layout"; echo; \
			sed -n '/^$$/q;p' $(ECO_PATHS_DIR)/barrier_shift_$$corner.rpt; done; } > $@
	@cat $@

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# The same KLayout merge as the release 1.1 GDS
$(ECO_LAYOUT)/barrier.gds: $(ECO_LAYOUT)/barrier.def scripts/def_to_gds.py
	klayout -zz -r scripts/def_to_gds.py -rd def=$(ECO_LAYOUT)/barrier.def -rd gds=$@ \
		-rd platform=$(PLATFORM_DIR) > $(ECO_LAYOUT)/gds.log 2>&1 \
		|| { rm -f $@; cat $(ECO_LAYOUT)/gds.log; echo "layout: no barrier GDS written"; exit 1; }
	@grep '^def_to_gds:' $(ECO_LAYOUT)/gds.log

# -----------------------------------------------------------------------------
# Equivalence with the synthesized release 1.2 netlist
# -----------------------------------------------------------------------------

ECO_EQUIV_ROOT = $(shell realpath -m $(BUILD))/eco/equiv

# $(call eco_equiv_job,DIR,NETLIST) writes both netlists without scan_out,
# and the job, into DIR
eco_equiv_job = \
	rm -rf $(1) && mkdir -p $(1)/in \
	&& tclsh tools/equiv/drop_port.tcl $(ECO_SYNTH_NETLIST) $(1)/in/golden.v scan_out \
	&& tclsh tools/equiv/drop_port.tcl $(2) $(1)/in/net.v scan_out \
	&& sed -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
		-e "s|@WALL@|$(EQUIV_WALL_S)|" tools/equiv/eco_job.yaml > $(1)/job.yaml

# Register by register from any start state, with scan held off
eco-equiv: $(ECO_LAYOUT)/barrier.v $(ECO_SYNTH_NETLIST)
	@$(call eco_equiv_job,$(ECO_EQUIV_ROOT)/layout,$(ECO_LAYOUT)/barrier.v) \
		|| { echo "eco-equiv: could not prepare the job"; exit 1; }
	@$(call equiv_run,$(ECO_EQUIV_ROOT)/layout)
	@test "$$(cat $(ECO_EQUIV_ROOT)/layout/status)" = 0 \
		|| { tail -n 5 $(ECO_EQUIV_ROOT)/layout/run.log; echo "eco-equiv: FAIL"; exit 1; }
	@echo "eco-equiv: PASS"

# The check must find a difference, with a counterexample, in a copy of the
# barrier netlist whose start gate ANDs the block in place of ORing it
eco-equiv-bad: $(ECO_LAYOUT)/barrier.v $(ECO_SYNTH_NETLIST)
	@mkdir -p $(ECO_EQUIV_ROOT)
	@tclsh tests/cases/netlist_start_gate_swapped.tcl $(ECO_LAYOUT)/barrier.v $(ECO_EQUIV_ROOT)/start_gate_swapped.v
	@$(call eco_equiv_job,$(ECO_EQUIV_ROOT)/bad,$(ECO_EQUIV_ROOT)/start_gate_swapped.v) \
		|| { echo "eco-equiv-bad: could not prepare the job"; exit 1; }
	@$(call equiv_run,$(ECO_EQUIV_ROOT)/bad)
	@test "$$(cat $(ECO_EQUIV_ROOT)/bad/status)" = 1 \
		|| { tail -n 5 $(ECO_EQUIV_ROOT)/bad/run.log; echo "eco-equiv-bad: the swapped gate did not fail"; exit 1; }
	@grep -q '"differences_found":[1-9]' $(ECO_EQUIV_ROOT)/bad/report.json \
		|| { echo "eco-equiv-bad: no counterexample in the report"; exit 1; }
	@echo "eco-equiv-bad: the swapped start gate fails as it must"

# -----------------------------------------------------------------------------
# Scan shift through the changed chains
# -----------------------------------------------------------------------------

eco-scan-shift: $(ECO_LAYOUT)/barrier.v $(ECO_LAYOUT)/scan_chains.rpt
	@$(call netsim_run,$(NETSIM_DIR)/eco_shift,$(ECO_LAYOUT)/barrier.v,scan_shift_tb,+chains=$(abspath $(ECO_LAYOUT)/scan_chains.rpt)) \
		|| { echo "eco-scan-shift: FAIL, see $(NETSIM_DIR)/eco_shift/sim.log"; exit 1; }

eco-layout: $(ECO_LAYOUT)/barrier.def $(ECO_LAYOUT)/barrier.gds

# Touched paths before and after, three sessions at a time
eco-paths:
	@$(MAKE) --no-print-directory -j 3 $(foreach session,$(ECO_PATH_SESSIONS),$(ECO_PATHS_DIR)/$(session).rpt)
	@$(MAKE) --no-print-directory $(ECO_LAYOUT)/barrier_timing.rpt

# Picture of the ECO layout with the new cells marked, whole and close up
$(ECO_LAYOUT)/barrier.png: $(ECO_LAYOUT)/barrier.def eco/picture.tcl
	@awk '/^instance/ {count++; next} count == 1 && NF == 0 {exit} count == 1 {print $$1}' \
		$(ECO_LAYOUT)/barrier_cells.rpt > $(ECO_LAYOUT)/barrier_new_cells.txt
	@rm -f $@ $(ECO_LAYOUT)/barrier_zoom.png
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO_LAYOUT)/barrier.def PICTURE_CELLS=$(ECO_LAYOUT)/barrier_new_cells.txt \
		PICTURE_FILE=$@ PICTURE_ZOOM=$(ECO_LAYOUT)/barrier_zoom.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -threads 2 -gui eco/picture.tcl > $(ECO_LAYOUT)/picture.log 2>&1
	@test -s $@ && test -s $(ECO_LAYOUT)/barrier_zoom.png || { cat $(ECO_LAYOUT)/picture.log; echo "layout: no ECO picture written"; exit 1; }
	@grep '^picture:' $(ECO_LAYOUT)/picture.log

eco-picture: $(ECO_LAYOUT)/barrier.png

.PHONY: eco-picture eco-layout eco-paths eco-layout-sums eco-layout-bad eco-equiv eco-equiv-bad eco-scan-shift

# -----------------------------------------------------------------------------
# Four-state reset of the ECO netlist
# -----------------------------------------------------------------------------

eco-reset-x: $(ECO_LAYOUT)/barrier.v
	@$(call netsim_run,$(NETSIM_DIR)/eco_reset,$(ECO_LAYOUT)/barrier.v,reset_x_tb,) \
		|| { echo "eco-reset-x: FAIL, see $(NETSIM_DIR)/eco_reset/sim.log"; exit 1; }

.PHONY: eco-reset-x
