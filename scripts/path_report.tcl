# =============================================================================
# path_report.tcl   Worst setup and hold paths by group
# =============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow views.tcl]
source [file join $root scripts spef_guard.tcl]

proc fail {message} {
    puts "path_report: $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach variable {PATHS_DEF PATHS_SPEF PATHS_CORNER PATHS_DIR PATHS_SEQ_DIR PLATFORM_DIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
foreach variable {PATHS_DEF PATHS_SPEF} {
    if {![file readable $::env($variable)]} {
        fail "$variable names no readable file: $::env($variable)"
    }
}

set corner [string toupper $::env(PATHS_CORNER)]
if {$corner ni {SS FF TT}} {
    fail "PATHS_CORNER is $::env(PATHS_CORNER), not one of SS, FF, TT"
}

set mode func
if {[info exists ::env(PATHS_MODE)]} {
    set mode $::env(PATHS_MODE)
}
if {$mode ni {func shift}} {
    fail "PATHS_MODE is $mode, not one of func, shift"
}
set sdc_file $root/constraints/achillea_fme_$mode.sdc

set path_count 10
if {[info exists ::env(PATHS_COUNT)]} {
    if {![string is integer -strict $::env(PATHS_COUNT)] || $::env(PATHS_COUNT) < 1} {
        fail "PATHS_COUNT is not a positive integer: $::env(PATHS_COUNT)"
    }
    set path_count $::env(PATHS_COUNT)
}

set out_dir $::env(PATHS_DIR)
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Liberty of the one corner
# -----------------------------------------------------------------------------

# One corner a session, as sign-off times it. The sequential libraries are
# the flow's copies without the clock gates' conditional arc, which would
# leave the gated registers untimed in shift.
set platform_dir $::env(PLATFORM_DIR)
foreach file [corner_liberty_files $platform_dir $corner $::env(PATHS_SEQ_DIR)] {
    read_liberty $file
}

# -----------------------------------------------------------------------------
# Layout, constraints and parasitics
# -----------------------------------------------------------------------------

read_layout_def $platform_dir $::env(PATHS_DEF)

# The SDC takes its port reference pins from the clock arrivals as it is read,
# so the wires must be annotated first. Its port loads are timed only once
# the SPEF is read again.
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(PATHS_SPEF)

# Every driver with a load must be annotated, or the SPEF is not this layout's
if {[catch {loaded_unannotated_drivers} loaded]} {
    fail $loaded
}
if {$loaded ne ""} {
    fail "the SPEF leaves loaded nets unannotated: $loaded"
}

# -----------------------------------------------------------------------------
# Start and end sets
# -----------------------------------------------------------------------------

set memories [get_cells -filter is_memory]
set gates    [get_cells -filter is_clock_gate]
set registers {}
foreach cell [all_registers] {
    if {![get_property $cell is_memory]} {
        lappend registers $cell
    }
}
if {[llength $memories] != 32 || [llength $registers] == 0} {
    fail "[llength $memories] macros and [llength $registers] registers found, 32 macros expected"
}
set capture_cells [concat $registers $gates]
set data_inputs   [all_inputs -no_clocks]

# A path is listed in the first group below whose start and end it fits
set groups {
    crossing     "crossing bounds (set_max_delay, clk and hclk)"
    input        "input (from a port)"
    output       "output (to a port)"
    to_macro     "register to macro (capture at a macro pin)"
    to_gate      "register to clock gate enable"
    from_macro   "macro to register (launch at a macro)"
    register     "register to register"
}
set group_queries [dict create \
    crossing   [list [list -from [get_clocks clk] -to [get_clocks hclk]] \
                     [list -from [get_clocks hclk] -to [get_clocks clk]]] \
    input      [list [list -from $data_inputs]] \
    output     [list [list -to [all_outputs]]] \
    to_macro   [list [list -from [concat $registers $memories] -to $memories]] \
    to_gate    [list [list -from $registers -to $gates]] \
    from_macro [list [list -from $memories -to $capture_cells]] \
    register   [list [list -from $registers -to $capture_cells]]]

proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} {
        return macro
    }
    if {[get_property $cell is_clock_gate]} {
        return gate
    }
    return register
}

proc path_group {path} {
    set start [pin_kind [lindex [dict get $path points] 0 0]]
    set end   [pin_kind [lindex [dict get $path points] end 0]]
    set start_clock [dict get $path start_clock]
    set end_clock   [dict get $path end_clock]
    if {[dict get $path path_delay] && $start ne "port" && $start_clock ne "" && $end_clock ne ""
            && $start_clock ne $end_clock} {
        return crossing
    }
    if {$start eq "port"} {
        return input
    }
    if {$end eq "port"} {
        return output
    }
    if {$end eq "macro"} {
        return to_macro
    }
    if {$end eq "gate"} {
        return to_gate
    }
    if {$start eq "macro"} {
        return from_macro
    }
    return register
}

# -----------------------------------------------------------------------------
# Figures of one path
# -----------------------------------------------------------------------------

# Listed paths with input pins, load, slew and fanout
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 1 0 0 1 1 1 0 0
sta::set_report_path_digits 1

# A new search frees the paths of the last one, and a pin's arrival may start
# one, so all that is needed of a path is copied out at once
proc path_record {path_end} {
    sta::redirect_string_begin
    sta::report_path_ends [list $path_end]
    set text [sta::redirect_string_end]

    set points {}
    foreach point [get_property $path_end points] {
        lappend points [list [get_property $point pin] [get_property $point arrival]]
    }
    set first [lindex [get_property $path_end points] 0]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock   [get_property $path_end endpoint_clock]
    dict create \
        text        $text \
        slack       [get_property $path_end slack] \
        points      $points \
        tag         [$first tag] \
        arrival     [sta::time_sta_ui [$path_end data_arrival_time]] \
        capture     [sta::time_sta_ui [$path_end target_clk_delay]] \
        path_delay  [$path_end is_path_delay] \
        start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}] \
        end_clock   [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
}

# Latencies, data delay, cell count and the largest stage, in ps. A stage is
# a driver with the wire it drives, so the stages add up to the data delay.
proc path_figures {path delay} {
    set points [dict get $path points]
    lassign [lindex $points 0] start_pin start_time

    # set_max_delay -ignore_clock_latency takes the launch latency off the
    # data arrival, while the points keep their own arrivals
    set removed [expr {[lindex $points end 1] - [dict get $path arrival]}]
    set ignored [expr {$removed > 0.01}]

    if {[get_property $start_pin is_port]} {
        set launch 0.0
        set text [dict get $path text]
        if {[regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v] input external delay} $text -> increment time]} {
            set launch_edge 0.0
            regexp {(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text -> launch_edge
            set launch [expr {$time - $increment - $launch_edge}]
        }
        set clock_time $start_time
    } else {
        set clock_pin ""
        foreach edge [get_timing_edges -to $start_pin] {
            if {[get_property [get_property $edge from_pin] is_register_clock]} {
                set clock_pin [get_property $edge from_pin]
            }
        }
        if {$clock_pin eq ""} {
            fail "no clock pin drives [get_full_name $start_pin]"
        }
        regexp {^\S+ \S+ \S+ \S+ ([\^v])} [dict get $path tag] -> clock_edge
        set transition [expr {$clock_edge eq "^" ? "rise" : "fall"}]
        set launch [get_property $clock_pin arrival_${delay}_$transition]
        set clock_time $launch
    }

    set end_time [lindex $points end 1]
    set cells 0
    set largest 0.0
    set largest_cell ""
    for {set index 0} {$index < [llength $points] - 1} {incr index} {
        set pin [lindex $points $index 0]
        set port [get_property $pin is_port]
        if {$index > 0 && ($port || [get_property $pin direction] ne "output")} {
            continue
        }
        if {$index == 0} {
            set from $clock_time
        } else {
            set from [lindex $points [expr {$index - 1}] 1]
        }
        set to [lindex $points [expr {$index + 1}] 1]
        if {$port} {
            set cell_name "port"
        } else {
            set cell_name [get_property [get_cells -of_objects $pin] ref_name]
            if {$index > 0} {
                incr cells
            }
        }
        if {$to - $from > $largest} {
            set largest [expr {$to - $from}]
            set largest_cell $cell_name
        }
    }

    if {$ignored} {
        set launch_text  --
        set capture_text --
    } else {
        set launch_text  [format %.1f $launch]
        set capture_text [format %.1f [dict get $path capture]]
    }
    dict create \
        slack   [dict get $path slack] \
        data    [expr {$end_time - $clock_time}] \
        launch  $launch_text \
        capture $capture_text \
        cells   $cells \
        stage   $largest \
        cell    $largest_cell \
        start   [get_full_name $start_pin] \
        end     [get_full_name [lindex $points end 0]]
}

# -----------------------------------------------------------------------------
# Worst paths by group
# -----------------------------------------------------------------------------

set table_file  $out_dir/worst_paths_${mode}_$corner.txt
set report_file $out_dir/worst_paths_${mode}_$corner.rpt
set table   [open $table_file w]
set reports [open $report_file w]

proc emit {line} {
    puts $line
    puts $::table $line
}

emit "Worst paths in $mode at $corner, [file tail $sdc_file], $path_count per group"
emit "Layout $::env(PATHS_DEF)"
emit "Parasitics $::env(PATHS_SPEF)"

foreach {check delay} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    emit ""
    emit [format "%s at %s: worst slack %.2f ps over every path" [string totitle $check] $corner $worst]

    set group_worst {}
    foreach {group title} $groups {
        set records {}
        foreach query [dict get $group_queries $group] {
            set path_ends [find_timing_paths {*}$query -path_delay $delay \
                -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint]
            lappend records {*}[lmap path_end $path_ends {path_record $path_end}]
        }
        set found {}
        foreach path $records {
            if {[path_group $path] eq $group} {
                lappend found [list [dict get $path slack] [path_figures $path $delay] [dict get $path text]]
            }
        }
        set found [lrange [lsort -real -index 0 $found] 0 [expr {$path_count - 1}]]

        emit ""
        emit "[string totitle $check] at $corner, $title"
        if {[llength $found] == 0} {
            emit "  no paths"
            continue
        }
        dict set group_worst $group [lindex $found 0 0]

        set rows {}
        foreach entry $found {
            lappend rows [lindex $entry 1]
            puts $reports [lindex $entry 2]
        }
        set start_width 5
        foreach row $rows {
            set start_width [expr {max($start_width, [string length [dict get $row start]])}]
        }
        emit [format "  %8s %8s %8s %8s %5s %8s  %-24s  %-*s  %s" \
            "slack" "data" "launch" "capture" "cells" "stage" "stage cell" $start_width start end]
        foreach row $rows {
            emit [format "  %8.1f %8.1f %8s %8s %5d %8.1f  %-24s  %-*s  %s" \
                [dict get $row slack] [dict get $row data] [dict get $row launch] [dict get $row capture] \
                [dict get $row cells] [dict get $row stage] [dict get $row cell] \
                $start_width [dict get $row start] [dict get $row end]]
        }
    }

    # The groups must hold the worst path of the check
    if {[dict size $group_worst] == 0} {
        fail "no $check paths at $corner"
    }
    set covered [tcl::mathfunc::min {*}[dict values $group_worst]]
    if {abs($covered - $worst) > 0.005} {
        fail [format "the worst %s path (%.2f ps) lies in no group, whose worst is %.2f ps" $check $worst $covered]
    }
}

close $table
close $reports
puts ""
puts "path_report: tables in $table_file, paths in $report_file"
exit 0
