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

# -----------------------------------------------------------------------------
# Mutant proofs
# -----------------------------------------------------------------------------

# Survivors of sign-off's mutant check, each a patch in tests/cases that is
# applied to a copy of the RTL. One side of a job is the reference of the
# original or the mutated RTL, the other a synthesis of the other one. A job
# passes only with the exit code that it expects: 0 where a proof is claimed,
# 1 where a difference is the point. No answer (exit 2) fails.
MUTANT_ROOT     = $(shell realpath -m $(BUILD))/mutants
MUTANT_THREADS ?= 4
MUTANT_WALL_S  ?= 600
MUTANT_RESET   := reset: {rst: 1}\nreset_cycles: 4
MUTANT_PROOFS  := mutant-0 mutant-6 mutant-102 mutant-104 mutant-107

# $(call mutant_job,JOB,TOP,MUTANT,GOLDEN,MODE,CLOCKS,RESET,EXIT)
# GOLDEN names the RTL behind the reference (original or mutant).
define mutant_job
	@rm -rf $(MUTANT_ROOT)/$(1) && mkdir -p $(MUTANT_ROOT)/$(1)/in $(MUTANT_ROOT)/$(1)/mutant
	@cp -r rtl $(MUTANT_ROOT)/$(1)/mutant/ \
		&& patch --fuzz=0 -s -p1 -d $(MUTANT_ROOT)/$(1)/mutant < tests/cases/mutant_$(3).patch
	@$(SYNTH_TOOL) ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
		--findings $(MUTANT_ROOT)/$(1)/in/ref.findings -o $(MUTANT_ROOT)/$(1)/in/ref.v \
		$(if $(filter original,$(4)),$(addprefix $(CURDIR)/,$(EQUIV_SOURCES)),$(addprefix $(MUTANT_ROOT)/$(1)/mutant/,$(EQUIV_SOURCES))) > $(MUTANT_ROOT)/$(1)/ref.log 2>&1 \
		|| { tail -n 5 $(MUTANT_ROOT)/$(1)/ref.log; echo "$(1): no reference"; exit 1; }
	@$(SYNTH_TOOL) tools/equiv/mutant_synth.tcl $(MUTANT_ROOT)/$(1)/in $(2) $(MUTANT_THREADS) \
		$(if $(filter original,$(4)),$(addprefix $(MUTANT_ROOT)/$(1)/mutant/,$(EQUIV_SOURCES)),$(addprefix $(CURDIR)/,$(EQUIV_SOURCES))) > $(MUTANT_ROOT)/$(1)/synth.log 2>&1 \
		|| { tail -n 5 $(MUTANT_ROOT)/$(1)/synth.log; echo "$(1): no netlist"; exit 1; }
	@sed -e "s|@TOP@|$(2)|" -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" -e "s|@MODE@|$(5)|" \
		-e "s|@CLOCKS@|$(6)|" -e "s|@RESET@|$(7)|" -e "s|@THREADS@|$(MUTANT_THREADS)|" \
		-e "s|@WALL@|$(MUTANT_WALL_S)|" tools/equiv/mutant_job.yaml > $(MUTANT_ROOT)/$(1)/job.yaml
	@cd $(MUTANT_ROOT)/$(1) && { /usr/bin/time -f "$(1): %e s, peak %M kB" \
		$(EQUIV_TOOL) --config job.yaml > run.log 2> run.err; echo $$? > status; } ; \
		{ echo "## $(1): verilog_design1_top: '$(2)' mode: $(5) "; \
		  sed -n 's/.*\] Verdict:/Verdict:/p' run.log; tail -n 1 run.err; } > verdict.txt; \
		cat verdict.txt
	@test "$$(cat $(MUTANT_ROOT)/$(1)/status)" = $(8) \
		|| { echo "$(1): exit $$(cat $(MUTANT_ROOT)/$(1)/status), expected $(8)"; exit 1; }
endef

# Top level in replace mode, where every power-up of the netlist must act as
# one of the reference, so mutant 6 is proved both ways
mutant-0:
	$(call mutant_job,j0a,achillea_fme,0,original,replace,'clk'$(equiv_comma) 'hclk',,1)
	@echo "mutant-0: not equivalent, as expected"

mutant-6:
	$(call mutant_job,j6a,achillea_fme,6,original,replace,'clk'$(equiv_comma) 'hclk',,0)
	$(call mutant_job,j6b,achillea_fme,6,mutant,replace,'clk'$(equiv_comma) 'hclk',,0)
	@echo "mutant-6: equivalent both ways"

# The tag's reset value reaches fme_seq's vo_tag while vo_valid is low, and
# the cost unit, its only reader, takes it into registers that the SATD
# engines read. The checker ended without an answer on fme_seq with the cost
# unit and on the SATD engine alone, so the open formal tools prove the tag
# path and the engines, and must see the tag differ at the cost unit's input.
MUTANT_TAG_DIR = $(MUTANT_ROOT)/j102p

mutant-102:
	$(call mutant_job,j102s,fme_seq,102,original,reset,'clk',$(MUTANT_RESET),1)
	@rm -rf $(MUTANT_TAG_DIR) && mkdir -p $(MUTANT_TAG_DIR)/mutant
	@cp $(addprefix rtl/,fme_pkg.sv fme_cost.sv fme_seq_delay.sv fme_seq_vertical.sv fme_satd.sv fme_clock_gate.sv) \
		model/cells/ICGx2_ASAP7_75t_L.sv \
		$(addprefix tests/cases/,fme_tag_path.sv tag_path_stubs.sv tag_path_miter.sv satd_miter.sv tag_path_miter.sby) \
		$(MUTANT_TAG_DIR)/
	@cp -r rtl $(MUTANT_TAG_DIR)/mutant/ \
		&& patch --fuzz=0 -s -p1 -d $(MUTANT_TAG_DIR)/mutant < tests/cases/mutant_102.patch \
		&& sed 's/^module fme_seq_vertical$$/module fme_seq_vertical_mutant/' \
			$(MUTANT_TAG_DIR)/mutant/rtl/fme_seq_vertical.sv > $(MUTANT_TAG_DIR)/fme_seq_vertical_mutant.sv \
		&& sed -e 's/^module fme_tag_path$$/module fme_tag_path_mutant/' \
			-e 's/^  fme_seq_vertical u_vertical/  fme_seq_vertical_mutant u_vertical/' \
			tests/cases/fme_tag_path.sv > $(MUTANT_TAG_DIR)/fme_tag_path_mutant.sv
	@grep -q '^  fme_seq_vertical_mutant u_vertical' $(MUTANT_TAG_DIR)/fme_tag_path_mutant.sv \
		|| { echo "mutant-102: the mutated unit was not renamed"; exit 1; }
	@cd $(MUTANT_TAG_DIR) && for task in path satd compared; do \
		/usr/bin/time -f "j102p $$task: %e s" sby -f tag_path_miter.sby $$task > $$task.log 2> $$task.time; \
		echo "## j102p $$task: tag_path_miter, sby"; grep -h 'DONE\|failed assertion' $$task.log | sed 's/^SBY [0-9:]* //'; \
		tail -n 1 $$task.time; done | tee verdict.txt
	@for task in path satd; do \
		test "$$(cut -d' ' -f1 $(MUTANT_TAG_DIR)/tag_path_miter_$$task/status)" = PASS \
		|| { echo "mutant-102: no proof of the $$task task"; exit 1; }; done
	@test "$$(cut -d' ' -f1 $(MUTANT_TAG_DIR)/tag_path_miter_compared/status)" = FAIL \
		&& grep -q 'failed assertion tag_path_miter.same_vo_tag' $(MUTANT_TAG_DIR)/compared.log \
		|| { echo "mutant-102: the tag at the cost unit's input did not differ"; exit 1; }
	@echo "mutant-102: differs at fme_seq and at the cost unit's input, equivalent at the tag path's outputs"

mutant-104:
	$(call mutant_job,j104s,fme_seq,104,original,reset,'clk',$(MUTANT_RESET),0)
	@echo "mutant-104: equivalent at fme_seq"

# The checker cannot assume the flight bound, so with free winner inputs it
# must find the fourth entry. The bound is then assumed in the open formal
# tools, which must prove the mutant at three blocks and fail at four.
MUTANT_BOUND_DIR = $(MUTANT_ROOT)/j107b

mutant-107:
	$(call mutant_job,j107s,fme_seq,107,original,reset,'clk',$(MUTANT_RESET),1)
	@rm -rf $(MUTANT_BOUND_DIR) && mkdir -p $(MUTANT_BOUND_DIR)/mutant
	@cp rtl/fme_pkg.sv rtl/fme_seq_context.sv tests/cases/flight_buffer_miter.sv \
		tests/cases/flight_buffer_miter.sby $(MUTANT_BOUND_DIR)/
	@cp -r rtl $(MUTANT_BOUND_DIR)/mutant/ \
		&& patch --fuzz=0 -s -p1 -d $(MUTANT_BOUND_DIR)/mutant < tests/cases/mutant_107.patch \
		&& sed 's/^module fme_seq_context$$/module fme_seq_context_mutant/' \
			$(MUTANT_BOUND_DIR)/mutant/rtl/fme_seq_context.sv > $(MUTANT_BOUND_DIR)/fme_seq_context_mutant.sv
	@grep -q '^module fme_seq_context_mutant$$' $(MUTANT_BOUND_DIR)/fme_seq_context_mutant.sv \
		|| { echo "mutant-107: the mutated module was not renamed"; exit 1; }
	@cd $(MUTANT_BOUND_DIR) && for task in limit3 limit4; do \
		/usr/bin/time -f "j107b $$task: %e s" sby -f flight_buffer_miter.sby $$task > $$task.log 2> $$task.time; \
		echo "## j107b $$task: flight_buffer_miter, sby"; grep -h 'DONE\|failed assertion' $$task.log | sed 's/^SBY [0-9:]* //'; \
		tail -n 1 $$task.time; done | tee verdict.txt
	@test "$$(cut -d' ' -f1 $(MUTANT_BOUND_DIR)/flight_buffer_miter_limit3/status)" = PASS \
		|| { echo "mutant-107: no proof under the bound of 3"; exit 1; }
	@test "$$(cut -d' ' -f1 $(MUTANT_BOUND_DIR)/flight_buffer_miter_limit4/status)" = FAIL \
		&& grep -q 'failed assertion flight_buffer_miter.same_' $(MUTANT_BOUND_DIR)/limit4.log \
		|| { echo "mutant-107: a bound of 4 did not fail"; exit 1; }
	@echo "mutant-107: differs with free winners, equivalent under the bound of 3, differs at 4"

mutant-proofs: $(MUTANT_PROOFS)

.PHONY: mutant-proofs $(MUTANT_PROOFS)
