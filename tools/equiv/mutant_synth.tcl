# =============================================================================
# mutant_synth.tcl   Synthesis of one unit for a mutant proof
# =============================================================================
#
# Usage: gatesyn tools/equiv/mutant_synth.tcl OUT_DIR TOP THREADS SOURCE...

set sources [lassign $argv out_dir top threads]
set kit $::env(FLOW_HOME)/platforms/asap7

set_thread_count $threads

# Libraries
set cell_libraries {}
foreach flavour {LVT RVT SLVT} {
    foreach family {SIMPLE INVBUF AO OA SEQ} {
        lappend cell_libraries {*}[glob $kit/lib/NLDM/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*]
    }
}
read_liberty {*}$cell_libraries
read_liberty $kit/lib/NLDM/fakeram_256x64.lib \
             $kit/lib/NLDM/fakeram7_128x64.lib \
             $kit/lib/NLDM/fakeregfile_64x64.lib

set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

# Design
read_rtl -top $top {*}$sources

# Registers as in the release synthesis, so that they pair by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A unit has no constraints of its own, so one clk period stands in. The
# rewrites that are hardest to prove are left out.
file mkdir $out_dir
synthesize -period 714 -provable -stages $out_dir/stages
write_netlist $out_dir/net.v
