# =============================================================================
# eco.mk   Release 1.2 ECO sources, synthesis and routed checks
# =============================================================================

ECO_BUILD         := $(BUILD)/eco
ECO_SRC           := $(ECO_BUILD)/src
ECO_SRC_STAMP     := $(ECO_BUILD)/src.sha256
ECO_SDC           := eco/achillea_fme_eco.sdc
ECO_CONFIG        := signoff/achillea_fme_eco.toml

# The ECO layout stage writes these
ECO_LAYOUT_DIR    ?= $(ECO_BUILD)/layout
ECO_DEF           ?= $(ECO_LAYOUT_DIR)/barrier.def
ECO_GDS           ?= $(ECO_LAYOUT_DIR)/barrier.gds

# -----------------------------------------------------------------------------
# Patched source copy
# -----------------------------------------------------------------------------

# Release 1.2's RTL patch, then its bench patch. Revision B's patches make a
# copy of their own (tools/metal.mk).
ECO_PATCHES       := eco/barrier_rtl.patch eco/barrier_bench.patch

ECO_SRC_FOLDERS   := rtl tb model constraints tests/cases
ECO_SRC_INPUTS     = design.json $(sort $(shell find $(ECO_SRC_FOLDERS) -type f)) \
                     $(ECO_PATCHES) $(ECO_SDC) eco/eco_design.tcl tools/eco.mk

eco-src: $(ECO_SRC)/design.json

# The stamp changes only with the content of an input, the patch order or
# the copy's folder, whose absolute path the description holds
$(ECO_SRC_STAMP): $(ECO_SRC_INPUTS) eco-force
	@mkdir -p $(@D)
	@{ echo "$(abspath $(ECO_SRC))"; echo "$(ECO_PATCHES)"; sha256sum $(ECO_SRC_INPUTS); } > $@.$$$$.new \
		&& if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# The copy is made afresh and takes its place only when every patch has
# applied without fuzz. Synthesis reads one functional SDC from its working
# folder, so the copy's carries the ECO exceptions at its end.
$(ECO_SRC)/design.json: $(ECO_SRC_STAMP)
	@rm -rf $(ECO_SRC) $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new/tests
	@cp -a design.json rtl tb model constraints $(ECO_SRC).new/
	@cp -a tests/cases $(ECO_SRC).new/tests/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -d $(ECO_SRC).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
			> $(ECO_BUILD)/patch.log 2>&1 \
			|| { cat $(ECO_BUILD)/patch.log; echo "eco: $$patch does not apply"; rm -rf $(ECO_SRC).new; exit 1; }; \
		sed 's/^/    /' $(ECO_BUILD)/patch.log; \
	done
	@{ echo; cat $(ECO_SDC); } >> $(ECO_SRC).new/constraints/achillea_fme_func.sdc
	@tclsh eco/eco_design.tcl $(ECO_SRC).new $(ECO_SRC) || { rm -rf $(ECO_SRC).new; exit 1; }
	@mv $(ECO_SRC).new $(ECO_SRC)

eco-force:

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

ECO_SYNTH_DIR     := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/achillea_fme.v
ECO_SYNTH_STAMP   := $(ECO_SYNTH_DIR)/inputs.sha256

eco-synth: $(ECO_SYNTH_NETLIST)

# The copy's files are listed when the rule runs, since the copy may not
# exist when make reads this file
$(ECO_SYNTH_STAMP): $(ECO_SRC)/design.json tools/synth.tcl $(BUILD)/cells/dont_use.txt eco-force
	@mkdir -p $(@D)
	@( $(SYNTH_TOOL) --version 2>/dev/null | head -1; \
		sha256sum tools/synth.tcl $(BUILD)/cells/dont_use.txt; \
		cd $(ECO_SRC) && sha256sum design.json rtl/*.sv constraints/achillea_fme_func.sdc ) > $@.$$$$.new \
		&& if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# The synthesis script reads design.json and constraints/ from its working
# folder, which is the copy. Every SDC line must have been applied, because
# an exception that synthesis skips is only a warning (SDC-002).
$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_STAMP)
	rm -rf $@ $(ECO_SYNTH_DIR)/stages
	@start=$$(date +%s); \
	cd $(ECO_SRC) && $(SYNTH_TOOL) $(abspath tools/synth.tcl) $(abspath $(ECO_SYNTH_DIR)) $(abspath $(BUILD)/cells) \
		$(SYNTH_THREADS) > $(abspath $(ECO_SYNTH_DIR))/synth.log 2>&1 \
	    || { tail -20 $(abspath $(ECO_SYNTH_DIR))/synth.log; rm -f $(abspath $@); exit 1; }; \
	cd $(CURDIR); \
	printf '%-22s %8d\n' "runtime (s)" $$(( $$(date +%s) - start )) >> $(ECO_SYNTH_DIR)/achillea_fme.summary.rpt; \
	grep -E 'FLOW-04[02]' $(ECO_SYNTH_DIR)/synth.log >> $(ECO_SYNTH_DIR)/achillea_fme.summary.rpt
	@cat $(ECO_SYNTH_DIR)/achillea_fme.summary.rpt
	@if grep -E 'SDC-002' $(ECO_SYNTH_DIR)/synth.log; then rm -f $@; echo "eco: synthesis skipped SDC lines"; exit 1; fi
	tclsh scripts/audit_cells.tcl $(BUILD)/cells $@ > $(ECO_SYNTH_DIR)/audit.rpt || { cat $(ECO_SYNTH_DIR)/audit.rpt; rm -f $@; exit 1; }

.PHONY: eco-src eco-synth eco-force

# -----------------------------------------------------------------------------
# Extraction and routed timing of the ECO layout
# -----------------------------------------------------------------------------

ECO_ROUTED        := $(ECO_BUILD)/routed
ECO_SPEF          := $(ECO_ROUTED)/barrier_rcx.spef
ECO_TIMING_JOBS   ?= 3

# Extracted as the release 1.1 layout, with the date line blanked
$(ECO_SPEF): $(ECO_DEF) flow/extract.tcl flow/views.tcl
	@mkdir -p $(@D)
	@echo "eco: extraction of barrier"
	@PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$(ECO_DEF) EXTRACT_SPEF=$@.new \
		/usr/bin/time -f "eco: extraction of barrier took %e s, peak %M kB" \
		openroad -no_splash -threads 1 -exit flow/extract.tcl > $(ECO_ROUTED)/extract.log 2> $(ECO_ROUTED)/extract.err \
		|| { tail -n 20 $(ECO_ROUTED)/extract.log; cat $(ECO_ROUTED)/extract.err; rm -f $@.new; exit 1; }
	@sed -i 's/^\*DATE .*/*DATE ""/' $@.new
	@mv $@.new $@
	@tail -n 1 $(ECO_ROUTED)/extract.err

# Each mode at each corner in an OpenROAD session of its own, with the mode's
# SDC and the ECO's. A session also writes the crossing paths of the ECO.
ECO_TIMING_REPORTS   := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(ECO_ROUTED)/timing_$(mode)_$(corner).rpt))
ECO_CROSSING_REPORTS := $(foreach mode,$(TIMING_MODES),$(foreach corner,ss ff,$(ECO_ROUTED)/crossings_$(mode)_$(corner).rpt))
eco_timing_inputs    := eco/eco_timing.tcl flow/views.tcl $(ECO_SDC) $(ECO_DEF) $(ECO_SPEF) $(SEQ_FILES)

# Mode, corner, output folder and SDC files
eco_timing_command = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(TIMING_THREADS) TIMING_DIR=$(3) \
	TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_DEF=$(ECO_DEF) TIMING_SPEF=$(ECO_SPEF) \
	TIMING_SEQ_DIR=$(SEQ_COPY) TIMING_SDC="$(4)" \
	openroad -no_splash -threads $(TIMING_THREADS) -exit eco/eco_timing.tcl > $(3)/timing_$(1)_$(2).log 2>&1

define eco_timing_session
$(ECO_ROUTED)/timing_$(1)_$(2).rpt $(ECO_ROUTED)/crossings_$(1)_$(2).rpt &: $(eco_timing_inputs) constraints/achillea_fme_$(1).sdc
	@mkdir -p $(ECO_ROUTED)
	@rm -f $(ECO_ROUTED)/timing_$(1)_$(2).rpt $(ECO_ROUTED)/crossings_$(1)_$(2).rpt
	@$(call eco_timing_command,$(1),$(2),$(ECO_ROUTED),constraints/achillea_fme_$(1).sdc $(ECO_SDC)) \
		|| { rm -f $(ECO_ROUTED)/timing_$(1)_$(2).rpt $(ECO_ROUTED)/crossings_$(1)_$(2).rpt; \
			tail -n 40 $(ECO_ROUTED)/timing_$(1)_$(2).log; exit 1; }
	@test -s $(ECO_ROUTED)/timing_$(1)_$(2).rpt && test -s $(ECO_ROUTED)/crossings_$(1)_$(2).rpt \
		|| { echo "eco: no timing table or crossing report for $(1) at $(2)"; exit 1; }
	@if grep -E 'STA-(0363|0471|0527)' $(ECO_ROUTED)/timing_$(1)_$(2).log; then \
		rm -f $(ECO_ROUTED)/timing_$(1)_$(2).rpt $(ECO_ROUTED)/crossings_$(1)_$(2).rpt; echo "eco: a constraint of $(1) matches nothing at $(2)"; exit 1; fi
endef

$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call eco_timing_session,$(mode),$(corner)))))

# The check of routed layouts reads the table under the release 1.1 name.
# The sessions run ECO_TIMING_JOBS at a time, also under a serial make.
$(ECO_ROUTED)/final_timing.rpt: $(eco_timing_inputs) constraints/achillea_fme_func.sdc constraints/achillea_fme_shift.sdc
	@echo "eco: routed timing, $(words $(ECO_TIMING_REPORTS)) sessions"
	@$(MAKE) --no-print-directory -j $(ECO_TIMING_JOBS) $(ECO_TIMING_REPORTS)
	@{ echo "ECO routed timing, sign-off extraction, one corner a session"; echo; \
		printf '%-10s %-6s %-9s %10s %12s %10s\n' clock mode check "WNS (ps)" "TNS (ps)" failing; \
		cat $(ECO_TIMING_REPORTS); } > $@
	@cat $@

eco-timing: $(ECO_ROUTED)/final_timing.rpt

# -----------------------------------------------------------------------------
# Layout checks of the ECO
# -----------------------------------------------------------------------------

# Router violations, unrouted nets, supplies and instance counts, in the
# summary that the check of routed layouts reads
$(ECO_ROUTED)/final_summary.rpt: $(ECO_DEF) eco/eco_summary.tcl flow/settings.tcl flow/views.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(PNR_THREADS) SUMMARY_DIR=$(ECO_ROUTED) SUMMARY_DEF=$(ECO_DEF) \
		/usr/bin/time -f "eco: layout summary took %e s, peak %M kB" \
		$(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(ECO_ROUTED)/summary.log eco/eco_summary.tcl \
		> /dev/null 2> $(ECO_ROUTED)/summary.err \
		|| { rm -f $@; tail -n 40 $(ECO_ROUTED)/summary.log; cat $(ECO_ROUTED)/summary.err; exit 1; }
	@tail -n 1 $(ECO_ROUTED)/summary.err
	@cat $@

eco-check-layout: $(ECO_ROUTED)/final_summary.rpt $(ECO_ROUTED)/final_timing.rpt
	tclsh scripts/check_layout.tcl $(ECO_ROUTED) signoff/pending

# Instance audit, fill and taps included
eco-audit: $(ECO_DEF) $(APPROVED_CELLS)
	tclsh scripts/audit_cells.tcl $(BUILD)/cells $(ECO_DEF)

# The barrier hold and the two new status bits, at SS and FF in both modes
eco-crossings: $(ECO_CROSSING_REPORTS)
	@cat $(ECO_CROSSING_REPORTS)
	@for report in $(ECO_CROSSING_REPORTS); do \
		if grep -q '^FAIL' $$report || ! grep -q '^[0-9]* crossings, 0 failed$$' $$report; then \
			echo "eco-crossings: $$report has a failing crossing"; exit 1; fi; \
	done

# With the functional SDC alone the check must fail on the barrier hold,
# which is then timed as a clock to clock path, while the functional SDC
# still bounds the status bits
eco-crossings-bad: $(eco_timing_inputs) constraints/achillea_fme_func.sdc
	@mkdir -p $(ECO_ROUTED)/bad
	@rm -f $(ECO_ROUTED)/bad/crossings_func_ss.rpt
	@$(call eco_timing_command,func,ss,$(ECO_ROUTED)/bad,constraints/achillea_fme_func.sdc) \
		|| { tail -n 40 $(ECO_ROUTED)/bad/timing_func_ss.log; exit 1; }
	@grep -q '^FAIL  u_ctrl.u_ahb.hold_send .* timed as a clock to clock check' $(ECO_ROUTED)/bad/crossings_func_ss.rpt \
		&& test $$(grep -c 'not bounded by a maximum delay' $(ECO_ROUTED)/bad/crossings_func_ss.rpt) -eq 1 \
		|| { cat $(ECO_ROUTED)/bad/crossings_func_ss.rpt; echo "eco-crossings-bad: wrong failure"; exit 1; }
	@echo "eco-crossings-bad: the barrier hold without its exception fails as it must"

.PHONY: eco-timing eco-check-layout eco-audit eco-crossings eco-crossings-bad
