# =============================================================================
# metal.mk   Revision B sources and synthesis, gatesyn
# =============================================================================

METAL_BUILD        := $(BUILD)/metal
METAL_SRC          := $(METAL_BUILD)/src
METAL_SRC_STAMP    := $(METAL_BUILD)/src.sha256
METAL_CONFIG       := signoff/achillea_fme_metal.toml

# Release 1.2's patches, then revision B's, RTL before bench
METAL_PATCHES      := eco/barrier_rtl.patch eco/result_barrier_rtl.patch \
                      eco/barrier_bench.patch eco/result_barrier_bench.patch
METAL_SRC_INPUTS    = design.json $(sort $(shell find $(ECO_SRC_FOLDERS) -type f)) \
                      $(METAL_PATCHES) $(ECO_SDC) eco/eco_design.tcl tools/metal.mk

# -----------------------------------------------------------------------------
# Patched source copy
# -----------------------------------------------------------------------------

metal-src: $(METAL_SRC)/design.json

$(METAL_SRC_STAMP): $(METAL_SRC_INPUTS) eco-force
	@mkdir -p $(@D)
	@{ echo "$(abspath $(METAL_SRC))"; echo "$(METAL_PATCHES)"; sha256sum $(METAL_SRC_INPUTS); } > $@.$$$$.new \
		&& if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# Made as release 1.2's copy is, with the ECO exceptions at the end of the
# functional SDC that synthesis reads
$(METAL_SRC)/design.json: $(METAL_SRC_STAMP)
	@rm -rf $(METAL_SRC) $(METAL_SRC).new
	@mkdir -p $(METAL_SRC).new/tests
	@cp -a design.json rtl tb model constraints $(METAL_SRC).new/
	@cp -a tests/cases $(METAL_SRC).new/tests/
	@for patch in $(METAL_PATCHES); do \
		echo "metal: applying $$patch"; \
		patch -d $(METAL_SRC).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
			> $(METAL_BUILD)/patch.log 2>&1 \
			|| { cat $(METAL_BUILD)/patch.log; echo "metal: $$patch does not apply"; rm -rf $(METAL_SRC).new; exit 1; }; \
	done
	@{ echo; cat $(ECO_SDC); } >> $(METAL_SRC).new/constraints/achillea_fme_func.sdc
	@tclsh eco/eco_design.tcl $(METAL_SRC).new $(METAL_SRC) || { rm -rf $(METAL_SRC).new; exit 1; }
	@mv $(METAL_SRC).new $(METAL_SRC)

# -----------------------------------------------------------------------------
# Synthesis of revision B's RTL
# -----------------------------------------------------------------------------

METAL_SYNTH_DIR     := $(METAL_BUILD)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/achillea_fme.v
METAL_SYNTH_STAMP   := $(METAL_SYNTH_DIR)/inputs.sha256

metal-synth: $(METAL_SYNTH_NETLIST)

$(METAL_SYNTH_STAMP): $(METAL_SRC)/design.json tools/synth.tcl $(BUILD)/cells/dont_use.txt eco-force
	@mkdir -p $(@D)
	@( $(SYNTH_TOOL) --version 2>/dev/null | head -1; \
		sha256sum tools/synth.tcl $(BUILD)/cells/dont_use.txt; \
		cd $(METAL_SRC) && sha256sum design.json rtl/*.sv constraints/achillea_fme_func.sdc ) > $@.$$$$.new \
		&& if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(METAL_SYNTH_NETLIST): $(METAL_SYNTH_STAMP)
	rm -rf $@ $(METAL_SYNTH_DIR)/stages
	@cd $(METAL_SRC) && $(SYNTH_TOOL) $(abspath tools/synth.tcl) $(abspath $(METAL_SYNTH_DIR)) $(abspath $(BUILD)/cells) \
		$(SYNTH_THREADS) > $(abspath $(METAL_SYNTH_DIR))/synth.log 2>&1 \
	    || { tail -20 $(abspath $(METAL_SYNTH_DIR))/synth.log; rm -f $(abspath $@); exit 1; }
	@cat $(METAL_SYNTH_DIR)/achillea_fme.summary.rpt
	@if grep -E 'SDC-002' $(METAL_SYNTH_DIR)/synth.log; then rm -f $@; echo "metal: synthesis skipped SDC lines"; exit 1; fi
	tclsh scripts/audit_cells.tcl $(BUILD)/cells $@ > $(METAL_SYNTH_DIR)/audit.rpt || { cat $(METAL_SYNTH_DIR)/audit.rpt; rm -f $@; exit 1; }

.PHONY: metal-src metal-synth
