# =============================================================================
# tools.mk   Tool commands for synthesis, layout, simulation, equivalence
# =============================================================================

include tools/synth.mk
include tools/pnr.mk
include tools/top.mk
include tools/equiv.mk
include tools/sim.mk
include tools/netsim.mk

TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

# every tool the flow names must be installed
tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

.PHONY: tools-check

include tools/eco.mk
include tools/eco_bench.mk
include tools/eco_layout.mk
include tools/eco_views.mk
include tools/spare.mk
include tools/spare_plan.mk
include tools/revb_bench.mk
include tools/metal.mk
include tools/revision_b.mk
