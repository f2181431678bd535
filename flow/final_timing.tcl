# =============================================================================
# final_timing.tcl   Routed timing of one mode at one corner
# =============================================================================

source [file join [file dirname [info script]] views.tcl]

set platform_dir $::env(PLATFORM_DIR)
set results_dir  $::env(RESULTS_DIR)
set mode         $::env(TIMING_MODE)
set corner       $::env(TIMING_CORNER)
set_thread_count $::env(NUM_CORES)

# One corner a session, as sign-off times them. OpenROAD's timer reads the
# routed DEF here, because the port budgets count from the register whose
# clock arrival is nearest the mean, and in the router's timer that choice
# fell on a register 10 ps early (hold 12 ps low on res_ready, run 13).
# The sequential libraries are copies whose clock gates pass the clock
# unconditionally (see the rule that writes them).
set corner_tags {ss SS tt TT ff FF}
if {![dict exists $corner_tags $corner]} {
    error "final_timing: TIMING_CORNER is $corner, not one of [dict keys $corner_tags]"
}
foreach file [corner_liberty_files $platform_dir [dict get $corner_tags $corner] $::env(TIMING_SEQ_DIR)] {
    read_liberty $file
}

read_layout_def $platform_dir $results_dir/final.def
read_spef $::env(TIMING_SPEF)

# The constraints come after the parasitics, because the port budgets count
# from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# -----------------------------------------------------------------------------
# Slack table
# -----------------------------------------------------------------------------

set report [open $results_dir/final_timing_${mode}_$corner.rpt w]
foreach clock [all_clocks] {
    set group [get_name $clock]
    foreach {check delay} {setup max hold min} {
        # A search frees the paths of the one before, so each is read at once
        set slack none
        set worst [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1]
        if {[llength $worst] > 0} {
            set slack [format %.1f [get_property [lindex $worst 0] slack]]
        }
        set failing [find_timing_paths -path_group $group -path_delay $delay \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $failing {
            set total [expr {$total + [get_property $path slack]}]
        }
        puts $report [format "%-8s %-6s %-9s %10s %12.1f %10d" $group $mode "$check/$corner" $slack $total [llength $failing]]
    }
}
close $report

sta::redirect_file_begin $results_dir/final_paths_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
