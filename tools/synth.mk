# =============================================================================
# synth.mk   Synthesis with gatesyn
# =============================================================================

SYNTH_DIR      := $(BUILD)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/achillea_fme.v
SYNTH_STAMP    := $(SYNTH_DIR)/inputs.sha256
SYNTH_THREADS  ?= 4
SYNTH_TOOL     ?= gatesyn

SYNTH_INPUTS = design.json $(sort $(wildcard rtl/*.sv)) \
               constraints/achillea_fme_func.sdc tools/synth.tcl \
               $(BUILD)/cells/dont_use.txt

synth: $(SYNTH_NETLIST)

$(BUILD)/cells/dont_use.txt: $(BUILD)/cells/approved.txt ;

# The stamp changes only when the content of an input or the tool version
# does, so a checkout or a touch with equal content rebuilds nothing.
$(SYNTH_STAMP): $(SYNTH_INPUTS) synth-force
	@mkdir -p $(SYNTH_DIR)
	@{ $(SYNTH_TOOL) --version 2>/dev/null | head -1; sha256sum $(SYNTH_INPUTS); } > $@.$$$$.new \
		&& if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	rm -rf $@ $(SYNTH_DIR)/stages
	@start=$$(date +%s); \
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(BUILD)/cells $(SYNTH_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }; \
	printf '%-22s %8d\n' "runtime (s)" $$(( $$(date +%s) - start )) >> $(SYNTH_DIR)/achillea_fme.summary.rpt; \
	grep -E 'FLOW-04[02]' $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/achillea_fme.summary.rpt
	@cat $(SYNTH_DIR)/achillea_fme.summary.rpt
	tclsh scripts/audit_cells.tcl $(BUILD)/cells $@ > $(SYNTH_DIR)/audit.rpt || { cat $(SYNTH_DIR)/audit.rpt; rm -f $@; exit 1; }

synth-force:

.PHONY: synth synth-force
