# =============================================================================
# equiv.mk   Equivalence of the netlists with the RTL, eqcheck
# =============================================================================

EQUIV_TOOL     ?= eqcheck
EQUIV_THREADS  ?= 3
EQUIV_WALL_S   ?= 3600
NETLIST        ?= $(BUILD)/layout/final.v
EQUIV_HINTS    ?= $(SYNTH_DIR)/stages

# The checker refuses a path through a symbolic link, and the build folder
# may be one, so the jobs run in its real folder.
EQUIV_ROOT      = $(shell realpath -m $(BUILD))/equiv

# The SRAM flavour comes after synthesis's three, for the hold buffers of layout
EQUIV_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY  := $(foreach flavour,LVT RVT SLVT SRAM,$(foreach family,SIMPLE INVBUF AO OA SEQ, \
                      $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_*.lib*))) \
                  $(addprefix $(EQUIV_LIB_DIR)/,fakeram_256x64.lib fakeram7_128x64.lib fakeregfile_64x64.lib)
EQUIV_SOURCES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

equiv_empty :=
equiv_comma := ,
equiv_space := $(equiv_empty) $(equiv_empty)
EQUIV_LIB_LIST  = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(patsubst %,'%',$(strip $(EQUIV_LIBERTY))))

# Scan is inserted in layout, so the layout checks hold both scan inputs at 0
# and leave scan_out out of the reference and of the netlist copy.
EQUIV_SCAN_HOLD := constants: {scan_en: 0, scan_mode: 0}

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

# $(call equiv_prepare,DIR,NETLIST,PORT_REMOVED,CONSTANTS) writes the
# reference, the netlist copy, the hints and the job into DIR.
equiv_prepare = \
	rm -rf $(1) && mkdir -p $(1)/in \
	&& $(SYNTH_TOOL) ref --top achillea_fme $(addprefix --lib ,$(EQUIV_LIBERTY)) \
		$(addprefix --remove-port ,$(3)) --findings $(1)/in/ref.findings -o $(1)/in/ref.v \
		$(addprefix $(CURDIR)/,$(EQUIV_SOURCES)) > $(1)/ref.log 2>&1 \
	&& $(if $(3),tclsh tools/equiv/drop_port.tcl $(2) $(1)/in/net.v $(3),cp $(2) $(1)/in/net.v) \
	&& cp -r $(EQUIV_HINTS) $(1)/in/stages \
	&& sed -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
		-e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@CONSTANTS@|$(4)|" tools/equiv/job.yaml > $(1)/job.yaml

# $(call equiv_run,DIR) runs the job and leaves its exit code in DIR/status
equiv_run = \
	cd $(1) && { /usr/bin/time -f "equiv: took %e s, peak %M kB" \
		$(EQUIV_TOOL) --config job.yaml > run.log 2> run.err; echo $$? > status; \
		tail -n 1 run.err; sed -n 's/.*Verdict:/equiv:/p' run.log; }

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Synthesized netlist, with every input free
equiv-synth: $(SYNTH_NETLIST)
	@$(call equiv_prepare,$(EQUIV_ROOT)/synth,$(SYNTH_NETLIST),,) \
		|| { cat $(EQUIV_ROOT)/synth/ref.log; echo "equiv-synth: could not prepare the job"; exit 1; }
	@$(call equiv_run,$(EQUIV_ROOT)/synth)
	@test "$$(cat $(EQUIV_ROOT)/synth/status)" = 0 \
		|| { tail -n 5 $(EQUIV_ROOT)/synth/run.log; echo "equiv-synth: FAIL"; exit 1; }
	@echo "equiv-synth: PASS"

# The final stage writes the layout netlist beside its database
$(BUILD)/layout/final.v: $(BUILD)/layout/final.def ;

# Layout netlist, with scan held off
equiv: $(NETLIST) $(SYNTH_NETLIST)
	@$(call equiv_prepare,$(EQUIV_ROOT)/layout,$(NETLIST),scan_out,$(EQUIV_SCAN_HOLD)) \
		|| { cat $(EQUIV_ROOT)/layout/ref.log; echo "equiv: could not prepare the job"; exit 1; }
	@$(call equiv_run,$(EQUIV_ROOT)/layout)
	@test "$$(cat $(EQUIV_ROOT)/layout/status)" = 0 \
		|| { tail -n 5 $(EQUIV_ROOT)/layout/run.log; echo "equiv: FAIL"; exit 1; }
	@echo "equiv: PASS"

# The check must find a difference, with a counterexample, in a copy of the
# layout netlist with one AND2 made an OR2. No answer (exit 2) is no pass.
equiv-bad: $(NETLIST) $(SYNTH_NETLIST)
	@mkdir -p $(EQUIV_ROOT)
	@tclsh tests/cases/netlist_gate_swapped.tcl $(NETLIST) $(EQUIV_ROOT)/gate_swapped.v
	@$(call equiv_prepare,$(EQUIV_ROOT)/bad,$(EQUIV_ROOT)/gate_swapped.v,scan_out,$(EQUIV_SCAN_HOLD)) \
		|| { cat $(EQUIV_ROOT)/bad/ref.log; echo "equiv-bad: could not prepare the job"; exit 1; }
	@$(call equiv_run,$(EQUIV_ROOT)/bad)
	@test "$$(cat $(EQUIV_ROOT)/bad/status)" = 1 \
		|| { tail -n 5 $(EQUIV_ROOT)/bad/run.log; echo "equiv-bad: the swapped gate did not fail"; exit 1; }
	@grep -q '"differences_found":[1-9]' $(EQUIV_ROOT)/bad/report.json \
		|| { echo "equiv-bad: no counterexample in the report"; exit 1; }
	@echo "equiv-bad: the swapped gate fails as it must"

.PHONY: equiv-synth equiv equiv-bad
