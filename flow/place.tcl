# =============================================================================
# place.tcl   Global and detailed placement with reports
# =============================================================================

set input_stage scan_swap
source [file join [file dirname [info script]] setup.tcl]

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
write_stage global_place

# The channel blockages shape global placement only. The legalizer would
# read them as hard and fail on the taps beneath them.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# -----------------------------------------------------------------------------
# Repair and detailed placement
# -----------------------------------------------------------------------------

# Slew, load and fanout repair, which also completes the scan enable tree
estimate_parasitics -placement
repair_design_every_net

# Setup repair sizes and buffers the long wires that global placement leaves
# between the lanes and the window, ahead of the repair after the tree
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

write_stage place

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement

sta::redirect_file_begin $results_dir/place_utilization.rpt
report_design_area
sta::redirect_file_end

sta::redirect_file_begin $results_dir/place_timing.rpt
puts "Placed timing at SS, ideal clocks, from the constraints in $::env(SDC_FILE)"
puts ""
puts [format "%-8s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock [all_clocks] {
    set group [get_name $clock]
    set worst [find_timing_paths -path_group $group -corner ss -path_delay max -group_path_count 1]
    set failing [find_timing_paths -path_group $group -corner ss -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
    }
    set slack none
    if {[llength $worst] > 0} {
        set slack [format %.1f [get_property [lindex $worst 0] slack]]
    }
    puts [format "%-8s %10s %12.1f %10d" $group $slack $total [llength $failing]]
}
puts ""
report_checks -corner ss -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -corner ss -path_delay min -group_path_count 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# Congestion estimate from a global route that is not kept
global_route -allow_congestion -verbose
