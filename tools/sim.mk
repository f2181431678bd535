# =============================================================================
# sim.mk   Simulator commands
# =============================================================================

SIM       ?= poppy
SIM_SEED  ?= 1

# four-state run of one bench test: make sim TEST=workload
sim: $(BUILD)/sim/files.f
	cd $(BUILD)/sim && $(SIM) sim -f files.f --top achillea_fme_tb --seed $(SIM_SEED) +test=$(TEST)

$(BUILD)/sim/files.f: design.json scripts/file_list.tcl
	mkdir -p $(BUILD)/sim
	tclsh scripts/file_list.tcl design.json $(CURDIR) > $@

.PHONY: sim
