# =============================================================================
# model_limits.tcl   Output load limits written into one corner's model
# =============================================================================
#
# Usage: tclsh flow/model_limits.tcl
#
# ROUTER_TIMER and SIGNOFF_TIMER hold the command lines that run a timing
# script in the router and in OpenROAD, and the sessions read the other
# variables of flow/output_loads.tcl from the environment.

source [file join [file dirname [info script]] port_limits.tcl]

set design_name achillea_fme
set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(VIEW_CORNER)
set model_file  $handoff_dir/${design_name}_$corner.lib
set work_dir    $handoff_dir/limits_$corner
set script      [file join [file dirname [info script]] output_loads.tcl]

# Limits are written in steps of 0.1 fF, rounded down. OpenROAD gets at
# most this many rounds before the step gives up.
set load_step  0.1
set max_rounds 8

proc fail {message} {
    puts stderr "model_limits: $message"
    exit 1
}

# The small offset keeps a load of a whole number of steps, such as 58.6 fF,
# from dropping a step through binary rounding
proc step_below {value} {
    expr {max(0.0, floor($value / $::load_step + 1e-9) * $::load_step)}
}

# One timing session, whose log goes beside its result
proc session {timer mode result {table ""}} {
    set ::env(LOADS_MODE)   $mode
    set ::env(LOADS_RESULT) $result
    set ::env(LOADS_MODEL)  $::model_file
    set ::env(LOADS_NETLIST) $::handoff_dir/$::design_name.v
    set ::env(LOADS_SPEF)   $::handoff_dir/${::design_name}_$::corner.spef
    if {$table eq ""} {
        unset -nocomplain ::env(LOADS_TABLE)
    } else {
        set ::env(LOADS_TABLE) $table
    }
    file delete $result
    if {[catch {exec {*}$timer $::script > [file rootname $result].log 2>@1}] || ![file exists $result]} {
        fail "the $mode session for $result failed, see [file rootname $result].log"
    }
}

# Rows of a session's result, checked against its header
proc read_result {path mode} {
    set channel [open $path r]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines 0] ne "# output_loads $mode $::corner"} {
        fail "$path is not a $mode result at $::corner"
    }
    set numbers [expr {$mode eq "search" ? {1 2} : {1 2 4}}]
    set rows [dict create]
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        foreach index $numbers {
            if {![string is double -strict [lindex $fields $index]]} {
                fail "line not understood in $path: $line"
            }
        }
        dict set rows [lindex $fields 0] [lrange $fields 1 end]
    }
    return $rows
}

proc write_loads {path loads} {
    set channel [open $path w]
    puts $channel "# port\tload (fF)"
    dict for {name value} $loads {
        puts $channel "$name\t[format %.1f $value]"
    }
    close $channel
}

file mkdir $work_dir

# -----------------------------------------------------------------------------
# Largest loads in the router's timer
# -----------------------------------------------------------------------------

session $::env(ROUTER_TIMER) search $work_dir/search.tsv
set search [read_result $work_dir/search.tsv search]

# The model's max_capacitance as the writer gave it, which is the output
# buffer's own limit, is never exceeded
set written [model_port_limits $model_file]
set loads [dict create]
dict for {name row} $search {
    if {![dict exists $written $name] || [dict get $written $name capacitance] eq "-"} {
        fail "output $name has no max_capacitance in $model_file"
    }
    dict set loads $name [step_below [expr {min([lindex $row 0], [dict get $written $name capacitance])}]]
}

# -----------------------------------------------------------------------------
# The same loads in OpenROAD
# -----------------------------------------------------------------------------

# OpenROAD, which sign-off runs, reads some drivers' slews up to 9 ps higher
# than the router's timer at the same load, and it must be given each load
# before its first timing update. Every output that fails there is searched
# again between its highest passing and lowest failing load, one session a
# round: first lowered by the router's slope, then by interpolation. The
# margin of a load is the lesser of its load slack and its slew slack over
# the slope, in fF. A round with every output at its final load ends it.
proc margin {name row} {
    lassign $row - slew_slack - load_slack
    set slope [expr {max(0.1, [lindex [dict get $::search $name] 1])}]
    expr {min($slew_slack / $slope, $load_slack)}
}

set bracket [dict create]
dict for {name load} $loads {
    dict set bracket $name {{} {} {} {}}
}
set lowered [dict create]
for {set round 1} {1} {incr round} {
    if {$round > $max_rounds} {
        fail "OpenROAD's loads not settled after $max_rounds rounds, see $work_dir"
    }
    write_loads $work_dir/loads_$round.tsv $loads
    session $::env(SIGNOFF_TIMER) verify $work_dir/verify_$round.tsv $work_dir/loads_$round.tsv
    set verify [read_result $work_dir/verify_$round.tsv verify]

    set final 1
    dict for {name row} $verify {
        set load [lindex $row 0]
        set margin [margin $name $row]
        lassign [dict get $bracket $name] pass pass_margin fail fail_margin
        if {$margin >= 0.0} {
            if {$pass eq "" || $load > $pass} {
                lassign [list $load $margin] pass pass_margin
            }
        } elseif {$fail eq "" || $load < $fail} {
            lassign [list $load $margin] fail fail_margin
            dict set lowered $name 1
        }
        dict set bracket $name [list $pass $pass_margin $fail $fail_margin]

        if {$fail eq ""} {
            set next $load
        } elseif {$pass eq ""} {
            set next [step_below [expr {min($load - $load_step, $load + $margin)}]]
        } elseif {$fail - $pass <= $load_step + 1e-9} {
            set next $pass
        } else {
            set next [step_below [expr {$pass + ($fail - $pass) * $pass_margin / ($pass_margin - $fail_margin)}]]
            set next [expr {min($fail - $load_step, max($pass + $load_step, $next))}]
        }
        if {abs($next - $load) > 1e-9 || $margin < 0.0} {
            set final 0
        }
        dict set loads $name $next
    }
    if {$final} {
        break
    }
}

# -----------------------------------------------------------------------------
# Model with the new limits
# -----------------------------------------------------------------------------

# Only the max_capacitance at an output pin's own level is replaced
set channel [open $model_file r]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set output {}
set replaced {}
set depth 0
set pin ""
set pin_depth 0
foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
        set pin [expr {[dict exists $loads $name] ? $name : ""}]
        set pin_depth $depth
    } elseif {$pin ne "" && $depth == $pin_depth + 1
            && [regexp {^(\s*max_capacitance\s*:\s*)[^;]+(;.*)$} $line -> head tail]} {
        set line $head[format %.5f [dict get $loads $pin]]$tail
        lappend replaced $pin
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$pin ne "" && $depth <= $pin_depth} {
        set pin ""
    }
    lappend output $line
}
if {[llength $replaced] != [dict size $loads] || [llength [lsort -unique $replaced]] != [dict size $loads]} {
    fail "[llength $replaced] max_capacitance lines replaced for [dict size $loads] outputs"
}

set channel [open $model_file.new w]
puts $channel [join $output \n]
close $channel
file rename -force $model_file.new $model_file

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

# Each output with its limit, the router's figure and what bound it there,
# and OpenROAD's slew and load slacks at the limit
set order [lsort -real -index 1 [lmap name [dict keys $loads] {list $name [dict get $loads $name]}]]
set channel [open $handoff_dir/${design_name}_$corner.limits.rpt w]
puts $channel "Output load limits at $corner from the routed netlist and SPEF, in order of the limit"
puts $channel ""
puts $channel [format "%-16s %9s %9s  %-11s %-22s %11s %11s" \
    port "limit fF" "router fF" "bound by" "at pin" "slack ps" "slack fF"]
foreach entry $order {
    set name [lindex $entry 0]
    lassign [dict get $search $name] found slope kind pin
    lassign [dict get $verify $name] - slew_slack slew_pin load_slack
    set bound $kind
    if {[dict exists $lowered $name]} {
        set bound OpenROAD
        set pin $slew_pin
    }
    puts $channel [format "%-16s %9.1f %9.3f  %-11s %-22s %11.2f %11.2f" \
        $name [dict get $loads $name] $found $bound $pin $slew_slack $load_slack]
}
close $channel

set lowest [lindex $order 0 0]
set bound_counts [dict create]
dict for {name row} $search {
    dict incr bound_counts [expr {[dict exists $lowered $name] ? "OpenROAD" : [lindex $row 2]}]
}
puts [format "model_limits: %s %d outputs, %.1f to %.1f fF, lowest %s; bound by %s" \
    $corner [dict size $loads] [dict get $loads $lowest] [lindex $order end 1] $lowest \
    [join [lmap {kind count} $bound_counts {string cat "$kind $count"}] ", "]]
