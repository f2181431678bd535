# =============================================================================
# synth.tcl   Synthesis of achillea_fme at the slow corner
# =============================================================================
#
# Usage: gatesyn tools/synth.tcl OUT_DIR CELLS_DIR THREADS

lassign $argv out_dir cells_dir threads
set top achillea_fme
set kit $::env(FLOW_HOME)/platforms/asap7

set_thread_count $threads

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Cells first, since the first library sets the units (ps and fF), then macros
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

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
         $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
         $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef \
         $kit/lef/fakeram7_128x64.lef \
         $kit/lef/fakeregfile_64x64.lef

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

# Cells off the approved list
set channel [open $cells_dir/dont_use.txt r]
set_dont_use -quiet [split [string trim [read $channel]] \n]
close $channel

# Flops only where a scan twin exists (DFFHQN to SDFH), and no latches
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Source list from design.json, whose "files" key comes first
set channel [open design.json r]
set design [read $channel]
close $channel
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list]} {
    error "design.json has no file list"
}
set sources {}
foreach {match path} [regexp -all -inline {"([^"]+)"} $file_list] {
    lappend sources $path
}

read_rtl -top $top {*}$sources

# Registers keep their names and polarity, for the checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/achillea_fme_func.sdc

# Port budgets count from the mean clock arrival at the registers. A zero
# latency says so; the estimate of the tree would otherwise shift them.
set_clock_latency 0 [all_clocks]

# Synthesis takes 10% more late cell derate than sign-off, which leaves room
# for what placement and the clock tree lose. With 5% the placed design
# missed by 41 ps on ripple adders that synthesis had sized to the estimate.
set_timing_derate -late 1.15 -cell_delay

# SLVT cells count 15% larger than their LVT twins, which keeps SLVT to the
# paths that need it and well under the 28% cap.
set_layout_estimate -figures {leak_price 0.15}

# -----------------------------------------------------------------------------
# Synthesis and reports
# -----------------------------------------------------------------------------

file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results                  > $out_dir/$top.results.rpt
report_cell_usage -flat         > $out_dir/$top.cells.rpt
report_estimate -path_count 4   > $out_dir/$top.estimate.rpt
report_checks -from [get_clocks clk]  -to [get_clocks clk]  -path_count 10 > $out_dir/$top.clk.rpt
report_checks -from [get_clocks hclk] -to [get_clocks hclk] -path_count 10 > $out_dir/$top.hclk.rpt

# Instance counts by kind
set count [dict create flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 macros 0 logic 0 SLVT_cells 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        dict incr count macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[string match *_SL $master]} {
        dict incr count SLVT_cells
    }
    if {[string match DFF* $master]} {
        dict incr count flops
    } elseif {[string match ICG* $master]} {
        dict incr count clock_gates
    } elseif {[string match TIE* $master]} {
        dict incr count ties
    } elseif {[get_property $cell is_buffer]} {
        dict incr count buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr count inverters
    } else {
        dict incr count logic
    }
}
set standard [expr {[llength [get_cells *]] - [dict get $count macros]}]
set channel [open $out_dir/$top.summary.rpt w]
puts $channel [format "%-22s %8d" "standard cells" $standard]
dict for {kind number} $count {
    puts $channel [format "%-22s %8d" [string map {_ " "} $kind] $number]
}
puts $channel [format "%-22s %8.1f%%" "SLVT share" [expr {100.0 * [dict get $count SLVT_cells] / $standard}]]
puts $channel [format "%-22s %8.1f" "cell area (um2)" $cell_area]
puts $channel [format "%-22s %8.1f" "macro area (um2)" $macro_area]
close $channel
