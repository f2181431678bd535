# =============================================================================
# barrier_timing.tcl   Timing of the barrier's paths, one corner a session
# =============================================================================

source [file join [file dirname [info script]] timing_session.tcl]

set corner       $::env(TIMING_CORNER)
set report_file  $::env(TIMING_REPORT)
open_timing_session barrier_timing

# -----------------------------------------------------------------------------
# Slack table
# -----------------------------------------------------------------------------

proc worst_slack {paths} {
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    format %.1f $worst
}

set lines [list [format "%-36s %10s %12s %10s" "clock and check" "WNS (ps)" "TNS (ps)" failing]]
foreach clock [all_clocks] {
    set group [get_name $clock]
    foreach {check delay} {setup max hold min} {
        set slack [worst_slack [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1]]
        set failing [find_timing_paths -path_group $group -path_delay $delay \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $failing {
            set total [expr {$total + [get_property $path slack]}]
        }
        lappend lines [format "%-36s %10s %12.1f %10d" "$group $check/$corner" $slack $total [llength $failing]]
    }
}

# -----------------------------------------------------------------------------
# Paths of the change
# -----------------------------------------------------------------------------

# Each entry names a path group by its start and end points. Groups whose
# points are missing (the new flops before the change) read none.
proc points {patterns} {
    set found {}
    foreach pattern $patterns {
        lappend found {*}[get_pins -quiet $pattern]
    }
    return $found
}

set queue_ends {
    u_desc_queue.*/D
    u_desc_queue.u_store.*/ENA
    u_desc_queue.u_store.u_macro/*_in*
}
set groups [list \
    "take, from out_valid"           {u_desc_queue.out_valid*/CLK}        {u_seq.u_context.*/D} \
    "take, from desc_valid"          {u_seq.u_context.desc_valid*/CLK}    {u_seq.u_context.*/D} \
    "queue read, from out_valid"     {u_desc_queue.out_valid*/CLK}        $queue_ends \
    "queue read, from desc_valid"    {u_seq.u_context.desc_valid*/CLK}    $queue_ends \
    "table access, from idle_q"      {u_ctrl.u_table.idle_q*/CLK}         {u_ctrl.u_table.*/D} \
    "AHB response flops"             {*}                                  {u_ctrl.u_ahb.ahb_hreadyout*/D u_ctrl.u_ahb.ahb_hresp*/D u_ctrl.u_ahb.ahb_hrdata?0?$_*/D u_ctrl.u_ahb.ahb_hrdata?2?$_*/D} \
    "into the CONTROL flops"         {*}                                  {u_ctrl.u_ahb.control_phase*/D u_ctrl.u_ahb.hold*/D} \
    "into the status synchronizer"   {*}                                  {u_ctrl.u_status_sync.meta?2?*/D u_ctrl.u_status_sync.meta?3?*/D u_ctrl.u_status_sync.q?2?*/D u_ctrl.u_status_sync.q?3?*/D} \
    "into the hold synchronizer"     {*}                                  {u_ctrl.u_hold_sync.*/D} \
    "into status_clk\[2\] and \[3\]" {*}                                  {u_ctrl.status_clk?2?*/D u_ctrl.status_clk?3?*/D} \
    "into out_data\[55\]"            {*}                                  {u_desc_queue.out_data?55?*/D} \
    "from the start block flops"     {u_ctrl.status_clk?3?*/CLK u_ctrl.u_hold_sync.q*/CLK u_desc_queue.out_data?55?*/CLK} {*/D} \
]

lappend lines ""
lappend lines [format "%-36s %10s %10s" "path group" "setup (ps)" "hold (ps)"]
foreach {label starts ends} $groups {
    set to [points $ends]
    set arguments {}
    if {$starts ne "*"} {
        set from [points $starts]
        if {[llength $from] == 0} {
            lappend lines [format "%-36s %10s %10s" $label none none]
            continue
        }
        lappend arguments -from $from
    }
    if {[llength $to] == 0} {
        lappend lines [format "%-36s %10s %10s" $label none none]
        continue
    }
    lappend arguments -to $to
    set setup [worst_slack [find_timing_paths {*}$arguments -path_delay max -group_path_count 1]]
    set hold  [worst_slack [find_timing_paths {*}$arguments -path_delay min -group_path_count 1]]
    lappend lines [format "%-36s %10s %10s" $label $setup $hold]
}

set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel

# The take path in full, through the start gate after the change
sta::redirect_file_begin $::env(TIMING_PATHS)
report_checks -from [points {u_desc_queue.out_valid*/CLK}] -to [points {u_seq.u_context.*/D}] \
    -path_delay max -format full_clock_expanded
report_checks -from [points {u_seq.u_context.desc_valid*/CLK}] -to [points {u_seq.u_context.*/D}] \
    -path_delay max -format full_clock_expanded
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
