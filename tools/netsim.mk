# =============================================================================
# netsim.mk   Netlist simulations on poppy
# =============================================================================

NETLIST        ?= $(BUILD)/layout/final.v
CHAINS         ?= $(BUILD)/layout/scan_chains.rpt
NETSIM_DIR     := $(BUILD)/netsim
NETSIM_THREADS ?= 2
NETSIM_CELLS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_MACROS   = $(abspath $(sort $(wildcard model/macros/*.sv)))
BAD_CHAIN      ?= 7

# Four-state run from X. The kit models run with -nospecify, and the flops
# get their delay from the wrappers that prepare_netlist.tcl writes.
NETSIM_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads $(NETSIM_THREADS) \
	-f cells.f $(NETSIM_MACROS) netlist.v

# $(call netsim_run,DIR,NETLIST,BENCH,PLUSARGS) prepares DIR and simulates
# into DIR/sim.log. It passes when the bench ends with its PASS line.
netsim_tag = $(patsubst %_tb,%,$(1))
netsim_run = mkdir -p $(1) \
	&& tclsh tb/netlist/prepare_netlist.tcl $(2) $(NETSIM_CELLS) $(1) \
	&& cd $(1) && { \
	/usr/bin/time -f "$(call netsim_tag,$(3)): simulation took %e s, peak %M kB" \
		$(NETSIM_SIM) $(CURDIR)/tb/netlist/$(3).sv --top $(3) $(4) > sim.log 2>&1; \
	status=$$?; \
	grep -E '^(chain |$(call netsim_tag,$(3)):|ERROR|FATAL)' sim.log; \
	test $$status -eq 0 && grep -q '^$(call netsim_tag,$(3)): PASS$$' sim.log; }

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------

scan-shift: $(NETLIST) $(CHAINS)
	@$(call netsim_run,$(NETSIM_DIR)/shift,$(NETLIST),scan_shift_tb,+chains=$(abspath $(CHAINS))) \
		|| { echo "scan-shift: FAIL, see $(NETSIM_DIR)/shift/sim.log"; exit 1; }

# The shift must fail on a netlist whose chain BAD_CHAIN is cut to two flops
scan-shift-bad: $(NETLIST) $(CHAINS)
	@mkdir -p $(NETSIM_DIR)/shift_bad
	@tclsh tests/cases/netlist_chain_shortened.tcl $(NETLIST) $(CHAINS) $(BAD_CHAIN) $(NETSIM_DIR)/shift_bad/broken.v
	@if ( $(call netsim_run,$(NETSIM_DIR)/shift_bad,$(abspath $(NETSIM_DIR)/shift_bad/broken.v),scan_shift_tb,+chains=$(abspath $(CHAINS))) ) \
		> $(NETSIM_DIR)/shift_bad/check.log 2>&1; then \
		cat $(NETSIM_DIR)/shift_bad/check.log; echo "scan-shift-bad: the broken chain passed"; exit 1; fi
	@grep -E '^chain +$(BAD_CHAIN) .* FAIL  measured length 2 ' $(NETSIM_DIR)/shift_bad/check.log \
		&& grep -q ' 1 failed,' $(NETSIM_DIR)/shift_bad/check.log \
		|| { cat $(NETSIM_DIR)/shift_bad/check.log; echo "scan-shift-bad: wrong failure"; exit 1; }
	@echo "scan-shift-bad: chain $(BAD_CHAIN) fails as it must"

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------

reset-x: $(NETLIST)
	@$(call netsim_run,$(NETSIM_DIR)/reset,$(NETLIST),reset_x_tb,) \
		|| { echo "reset-x: FAIL, see $(NETSIM_DIR)/reset/sim.log"; exit 1; }

# The reset check must fail on a netlist whose ahb_hresp flop never leaves X
reset-x-bad: $(NETLIST)
	@mkdir -p $(NETSIM_DIR)/reset_bad
	@tclsh tests/cases/netlist_output_unreset.tcl $(NETLIST) ahb_hresp $(NETSIM_DIR)/reset_bad/unreset.v
	@if ( $(call netsim_run,$(NETSIM_DIR)/reset_bad,$(abspath $(NETSIM_DIR)/reset_bad/unreset.v),reset_x_tb,) ) \
		> $(NETSIM_DIR)/reset_bad/check.log 2>&1; then \
		cat $(NETSIM_DIR)/reset_bad/check.log; echo "reset-x-bad: the unreset flop passed"; exit 1; fi
	@grep -E '^reset_x: idle +ahb_hresp +is x' $(NETSIM_DIR)/reset_bad/check.log | tail -n 1 \
		&& ! grep -E '^reset_x: .* (ref_ready|org_ready|desc_ready|res_valid|ahb_hreadyout) +is ' $(NETSIM_DIR)/reset_bad/check.log \
		|| { cat $(NETSIM_DIR)/reset_bad/check.log; echo "reset-x-bad: wrong failure"; exit 1; }
	@echo "reset-x-bad: the unreset ahb_hresp fails as it must"

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad
