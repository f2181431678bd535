# =============================================================================
# eco_timing.tcl   Routed ECO timing of one mode at one corner
# =============================================================================

source [file join [file dirname [info script]] .. flow views.tcl]

set platform_dir $::env(PLATFORM_DIR)
set timing_dir   $::env(TIMING_DIR)
set mode         $::env(TIMING_MODE)
set corner       $::env(TIMING_CORNER)
set_thread_count $::env(NUM_CORES)
file mkdir $timing_dir

# One corner a session, in OpenROAD's timer, as the release 1.1 table
set corner_tags {ss SS tt TT ff FF}
if {![dict exists $corner_tags $corner]} {
    error "eco_timing: TIMING_CORNER is $corner, not one of [dict keys $corner_tags]"
}
foreach file [corner_liberty_files $platform_dir [dict get $corner_tags $corner] $::env(TIMING_SEQ_DIR)] {
    read_liberty $file
}

read_layout_def $platform_dir $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)

# The mode's SDC first, then the ECO's, after the parasitics because the
# port budgets count from the mean clock arrival at the registers
set ::clock_tree_built 1
foreach sdc_file $::env(TIMING_SDC) {
    read_sdc $sdc_file
}

# -----------------------------------------------------------------------------
# Slack table
# -----------------------------------------------------------------------------

# The clock groups, then the paths under a maximum delay (rst_n and the
# crossings), which the timer keeps in a group of their own
set groups {}
foreach clock [all_clocks] {
    lappend groups [get_name $clock] [get_name $clock]
}
lappend groups max_delay "path delay"

set report [open $timing_dir/timing_${mode}_$corner.rpt w]
foreach {label group} $groups {
    foreach {check delay} {setup max hold min} {
        # A search frees the paths of the one before, so each is read at once
        set slack none
        set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
        if {[llength $worst] > 0} {
            set slack [format %.1f [get_property [lindex $worst 0] slack]]
        }
        set failing [find_timing_paths -path_group [list $group] -path_delay $delay \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $failing {
            set total [expr {$total + [get_property $path slack]}]
        }
        puts $report [format "%-10s %-6s %-9s %10s %12.1f %10d" $label $mode "$check/$corner" $slack $total [llength $failing]]
    }
}
close $report

sta::redirect_file_begin $timing_dir/paths_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# -----------------------------------------------------------------------------
# Crossings of the ECO
# -----------------------------------------------------------------------------

# Each crossing must be bounded by a maximum delay with positive slack, and
# must have no hold check
set crossings {
    u_ctrl.u_ahb.hold_send   u_ctrl.u_hold_sync.meta
    u_ctrl.status_clk[2]     u_ctrl.u_status_sync.meta[2]
    u_ctrl.status_clk[3]     u_ctrl.u_status_sync.meta[3]
}

set verdicts {}
set failures 0
sta::redirect_file_begin $timing_dir/crossing_paths_${mode}_$corner.rpt
foreach {source target} $crossings {
    set from [get_pins -quiet "$source*/CLK"]
    set to   [get_pins -quiet "$target*/D"]
    if {[llength $from] != 1 || [llength $to] != 1} {
        lappend verdicts [format "FAIL  %-24s %-30s %s" $source $target \
            "[llength $from] source and [llength $to] target pins match"]
        incr failures
        continue
    }

    # A search frees the paths of the one before, so each is read at once
    set late [find_timing_paths -from $from -to $to -path_delay max -unconstrained]
    set found [llength $late]
    if {$found > 0} {
        set path [lindex $late 0]
        set unconstrained [$path is_unconstrained]
        set bounded [$path is_path_delay]
        set arrival [expr {[$path data_arrival_time] * 1e12}]
        set required [expr {[$path data_required_time] * 1e12}]
        set slack [get_property $path slack]
    }
    set hold_checks [llength [find_timing_paths -from $from -to $to -path_delay min]]
    report_checks -from $from -to $to -path_delay max -unconstrained -format full_clock_expanded -fields {slew cap}

    if {$found == 0} {
        set text "no path"
    } elseif {$unconstrained} {
        set text "unconstrained"
    } elseif {!$bounded} {
        set text "timed as a clock to clock check, not bounded by a maximum delay"
    } else {
        set text [format "arrival %6.1f ps  required %6.1f ps  slack %6.1f ps" $arrival $required $slack]
        if {$slack < 0} {
            append text "  negative slack"
        } elseif {$hold_checks > 0} {
            append text "  has a hold check"
        } else {
            lappend verdicts [format "PASS  %-24s %-30s %s" $source $target $text]
            continue
        }
    }
    lappend verdicts [format "FAIL  %-24s %-30s %s" $source $target $text]
    incr failures
}
sta::redirect_file_end

set report [open $timing_dir/crossings_${mode}_$corner.rpt w]
puts $report "Crossings of the ECO, $mode at $corner"
puts $report ""
puts $report [join $verdicts \n]
puts $report "[expr {[llength $crossings] / 2}] crossings, $failures failed"
close $report
