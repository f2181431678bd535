# =============================================================================
# check_model.tcl   Timing model arcs against the routed block
# =============================================================================
#
# Usage: tclsh scripts/check_model.tcl MODEL_TIMING LAYOUT_TIMING OUTPUT_LOADS [...]
#
# Each triple belongs to one corner: the port timing from the model and from
# the routed netlist with its SPEF, as scripts/port_timing.tcl writes it, and
# OpenROAD's slacks on the routed block with every output at the model's
# max_capacitance, as flow/output_loads.tcl writes them.

if {[llength $argv] == 0 || [llength $argv] % 3 != 0} {
    puts stderr "usage: tclsh scripts/check_model.tcl MODEL_TIMING LAYOUT_TIMING OUTPUT_LOADS \[...\]"
    exit 2
}

set failures 0
set checks 0

# An arc must agree within 5 ps or 2% of its value, whichever is larger
set tolerance_ps    5.0
set tolerance_share 0.02

# Flat timing reads hold 4 to 6 ps worse than a block alone, so the hold
# figures are also given with the larger amount taken off
set flat_hold_loss  6.0

# rst_n has no hold check, because it may change at any time
set no_hold_groups  {reset}

# A model's port limit may exceed the layout's figure by 0.02 ps or fF, twice
# the step at which the layout's search stops, which also covers the 0.001
# fF stub wire at each port of the check's top
set limit_tolerance 0.02

proc verdict {name passed text} {
    incr ::checks
    if {$passed} {
        puts [format "PASS  %-24s %s" $name $text]
    } else {
        puts [format "FAIL  %-24s %s" $name $text]
        incr ::failures
    }
}

proc figure {value} {
    format %.1f $value
}

# Header, rows and limits of one port timing file, or an empty list after a
# FAIL. Rows are {port {group direction clock first second}}, limits are
# {port {direction value}}.
proc read_timing {path} {
    set name files:[file tail $path]
    if {![file readable $path]} {
        verdict $name 0 "missing $path"
        return {}
    }
    set channel [open $path r]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel

    set header [dict create]
    set rows [dict create]
    set limits [dict create]
    set number 0
    foreach line $lines {
        incr number
        set fields [split $line \t]
        set understood 0
        if {[regexp {^# port_timing (model|layout) (\w+)$} $line -> kind corner]} {
            dict set header kind $kind
            dict set header corner $corner
            set understood 1
        } elseif {[regexp {^# hold_uncertainty (\S+)$} $line -> value]} {
            dict set header hold_uncertainty $value
            set understood [string is double -strict $value]
        } elseif {[regexp {^# latency (\w+) (\S+) (\d+)$} $line -> clock value count]} {
            dict set header latency $clock $value
            set understood [string is double -strict $value]
        } elseif {[llength $fields] == 6} {
            lassign $fields group port direction clock first second
            set understood [expr {$direction in {input output} && ![dict exists $rows $port]}]
            foreach value [list $first $second] {
                if {$value ne "-" && ![string is double -strict $value]} {
                    set understood 0
                }
            }
            dict set rows $port [list $group $direction $clock $first $second]
        } elseif {[llength $fields] == 4 && [lindex $fields 0] eq "limit"} {
            lassign $fields - port direction value
            set understood [expr {$direction in {input output} && ![dict exists $limits $port]
                && ($value eq "-" || [string is double -strict $value])}]
            dict set limits $port [list $direction $value]
        }
        if {!$understood} {
            verdict $name 0 "line $number not understood: $line"
            return {}
        }
    }
    if {![dict exists $header kind] || ![dict exists $header hold_uncertainty] || [dict size $rows] == 0} {
        verdict $name 0 "no header or no ports in $path"
        return {}
    }
    return [list $header $rows $limits]
}

# Loads and slacks of one OpenROAD result, as {port {load slew_slack
# slew_pin load_slack load_pin}}, or an empty list after a FAIL
proc read_loads {path corner} {
    set name files:[file tail $path]
    if {![file readable $path]} {
        verdict $name 0 "missing $path"
        return {}
    }
    set channel [open $path r]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines 0] ne "# output_loads verify $corner"} {
        verdict $name 0 "$path holds no OpenROAD loads at $corner"
        return {}
    }
    set rows [dict create]
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        lassign $fields port load slew_slack slew_pin load_slack load_pin
        if {[llength $fields] != 6 || [dict exists $rows $port]
                || ![string is double -strict $load] || ![string is double -strict $slew_slack]
                || ![string is double -strict $load_slack]} {
            verdict $name 0 "line $number not understood: $line"
            return {}
        }
        dict set rows $port [lrange $fields 1 end]
    }
    if {[dict size $rows] == 0} {
        verdict $name 0 "no outputs in $path"
    }
    return $rows
}

# -----------------------------------------------------------------------------
# Each corner
# -----------------------------------------------------------------------------

foreach {model_path layout_path loads_path} $argv {
    set model  [read_timing $model_path]
    set layout [read_timing $layout_path]
    if {[llength $model] == 0 || [llength $layout] == 0} {
        continue
    }
    lassign $model model_header model_rows model_limits
    lassign $layout layout_header layout_rows layout_limits

    set corner [dict get $model_header corner]
    if {[dict get $model_header kind] ne "model" || [dict get $layout_header kind] ne "layout"
            || [dict get $layout_header corner] ne $corner} {
        verdict files:$corner 0 "$model_path and $layout_path are not the model and layout timing of one corner"
        continue
    }

    # Ports, directions, clocks and groups
    set differing {}
    foreach port [lsort -unique [concat [dict keys $model_rows] [dict keys $layout_rows]]] {
        if {![dict exists $model_rows $port]} {
            lappend differing "$port (layout only)"
        } elseif {![dict exists $layout_rows $port]} {
            lappend differing "$port (model only)"
        } elseif {[lrange [dict get $model_rows $port] 0 2] ne [lrange [dict get $layout_rows $port] 0 2]} {
            lappend differing "$port (group, direction or clock)"
        }
    }
    if {[llength $differing] == 0} {
        verdict $corner:ports 1 "[dict size $model_rows] ports alike on both sides"
    } else {
        verdict $corner:ports 0 "[llength $differing] ports differ, first [lrange $differing 0 2]"
        continue
    }

    # An input has its setup and hold requirement at the pin, an output its
    # late and early arrival. Each group and quantity keeps the port whose
    # difference comes nearest to, or goes furthest past, what is allowed.
    set results [dict create]
    dict for {port row} $model_rows {
        lassign $row group direction clock model_first model_second
        lassign [dict get $layout_rows $port] - - - layout_first layout_second
        if {$group eq "-"} {
            continue
        }
        set quantities [expr {$direction eq "input" ? {setup hold} : {late early}}]
        foreach quantity $quantities model_value [list $model_first $model_second] layout_value [list $layout_first $layout_second] {
            set key $group:$quantity
            if {![dict exists $results $key]} {
                dict set results $key {ports 0 timed 0 ratio -1 worst {} one_sided {}}
            }
            set result [dict get $results $key]
            dict incr result ports
            if {$model_value eq "-" && $layout_value eq "-"} {
                # no arc on either side
            } elseif {$model_value eq "-" || $layout_value eq "-"} {
                dict lappend result one_sided "$port (model $model_value, layout $layout_value)"
            } else {
                dict incr result timed
                set difference [expr {$model_value - $layout_value}]
                set allowed [expr {max($tolerance_ps, $tolerance_share * abs($layout_value))}]
                set ratio [expr {abs($difference) / $allowed}]
                if {$ratio > [dict get $result ratio]} {
                    dict set result ratio $ratio
                    dict set result worst [list $port $model_value $layout_value $difference $allowed]
                }
            }
            dict set results $key $result
        }
    }

    foreach key [lsort [dict keys $results]] {
        lassign [split $key :] group quantity
        set result [dict get $results $key]
        set name $corner:$key
        set ports [dict get $result ports]
        set timed [dict get $result timed]
        set one_sided [dict get $result one_sided]

        if {[llength $one_sided] > 0} {
            verdict $name 0 "arc on one side only at [llength $one_sided] ports, first [lindex $one_sided 0]"
            continue
        }
        if {$timed == 0} {
            if {$quantity eq "hold" && $group in $no_hold_groups} {
                verdict $name 1 "no hold arc on either side, as constrained"
            } else {
                verdict $name 0 "no arc on either side at any of $ports ports"
            }
            continue
        }

        lassign [dict get $result worst] port model_value layout_value difference allowed
        set text "$timed ports, largest difference [figure $difference] ps at $port"
        append text " (model [figure $model_value], layout [figure $layout_value], allowed [figure $allowed])"
        if {$timed < $ports} {
            append text ", [expr {$ports - $timed}] without arcs on both sides"
        }
        if {[dict get $result ratio] <= 1.0} {
            verdict $name 1 $text
        } elseif {$difference > 0} {
            verdict $name 0 "$text, the model reads later"
        } else {
            verdict $name 0 "$text, the model reads earlier"
        }
    }

    # Load limits of the outputs and slew limits of the inputs in the router's
    # timer. The model must not allow more than the layout, nor state no limit
    # where the layout has one. An input that loads no cell has no figure in
    # the layout.
    if {[dict size $model_limits] == 0 || [dict size $layout_limits] == 0} {
        verdict $corner:limits 0 "no port limits in [expr {[dict size $model_limits] == 0 ? $model_path : $layout_path}]"
    } else {
        foreach {direction name unit} {output output_load fF input input_slew ps} {
            set ports 0
            set limited 0
            set values {}
            set unlimited {}
            set over {}
            set worst {}
            foreach port [lsort -dictionary -unique [concat [dict keys $model_limits] [dict keys $layout_limits]]] {
                set model_entry  [expr {[dict exists $model_limits $port] ? [dict get $model_limits $port] : {- none}}]
                set layout_entry [expr {[dict exists $layout_limits $port] ? [dict get $layout_limits $port] : {- none}}]
                if {$direction ni [list [lindex $model_entry 0] [lindex $layout_entry 0]]} {
                    continue
                }
                incr ports
                lassign $model_entry - model_value
                lassign $layout_entry - layout_value
                if {$layout_value eq "-"} {
                    continue
                }
                if {![string is double -strict $model_value] || ![string is double -strict $layout_value]} {
                    lappend unlimited "$port (model $model_value, layout $layout_value)"
                    continue
                }
                incr limited
                lappend values $model_value
                set excess [expr {$model_value - $layout_value}]
                set entry [list $port $model_value $layout_value $excess]
                if {$excess > $limit_tolerance} {
                    lappend over $entry
                }
                if {[llength $worst] == 0 || $excess > [lindex $worst 3]} {
                    set worst $entry
                }
            }

            set check $corner:$name
            if {[llength $unlimited] > 0} {
                verdict $check 0 "[llength $unlimited] of $ports ${direction}s with a limit on one side only, first [lindex $unlimited 0]"
                continue
            }
            if {$limited == 0} {
                verdict $check 0 "no $direction of $ports with a limit on both sides"
                continue
            }
            if {[llength $over] > 0} {
                lassign [lindex [lsort -real -decreasing -index 3 $over] 0] port model_value layout_value
                verdict $check 0 [format "%d of %d %ss over the layout's figure, first %s (model %.2f %s, layout %.3f %s, allowed %.2f)" \
                    [llength $over] $limited $direction $port $model_value $unit $layout_value $unit $limit_tolerance]
                continue
            }
            set sorted [lsort -real $values]
            lassign $worst port model_value layout_value excess
            set text [format "%d %ss, model %.2f to %.2f %s, largest excess %.3f %s at %s (model %.2f, layout %.3f, allowed %.2f)" \
                $limited $direction [lindex $sorted 0] [lindex $sorted end] $unit $excess $unit $port \
                $model_value $layout_value $limit_tolerance]
            if {$limited < $ports} {
                append text ", [expr {$ports - $limited}] without a limit in the layout"
            }
            verdict $check 1 $text
        }
    }

    # The model's load limits in OpenROAD, which sign-off runs. Its loads must
    # be the model's, and no output may go over a slew or load limit there.
    set loads [read_loads $loads_path $corner]
    if {[dict size $loads] > 0} {
        set check $corner:output_load_openroad
        set outputs {}
        dict for {port entry} $model_limits {
            if {[lindex $entry 0] eq "output"} {
                lappend outputs $port
            }
        }
        set outputs [lsort -dictionary $outputs]
        set mismatched {}
        set over {}
        set least_slew {}
        set least_load {}
        foreach port $outputs {
            set limit [lindex [dict get $model_limits $port] 1]
            if {![dict exists $loads $port] || ![string is double -strict $limit]
                    || abs([lindex [dict get $loads $port] 0] - $limit) > 0.0005} {
                lappend mismatched $port
                continue
            }
            lassign [dict get $loads $port] load slew_slack slew_pin load_slack load_pin
            if {$slew_slack < 0.0 || $load_slack < 0.0} {
                lappend over [list $port $load $slew_slack $slew_pin $load_slack $load_pin]
            }
            if {[llength $least_slew] == 0 || $slew_slack < [lindex $least_slew 1]} {
                set least_slew [list $port $slew_slack $slew_pin]
            }
            if {[llength $least_load] == 0 || $load_slack < [lindex $least_load 1]} {
                set least_load [list $port $load_slack $load_pin]
            }
        }
        if {[llength $mismatched] > 0 || [dict size $loads] != [llength $outputs]} {
            verdict $check 0 "[llength $mismatched] of [llength $outputs] outputs timed at another load than the model's, first [lindex $mismatched 0]"
        } elseif {[llength $over] > 0} {
            lassign [lindex [lsort -real -index 2 $over] 0] port load slew_slack slew_pin load_slack load_pin
            verdict $check 0 [format "%d of %d outputs over a limit at the model's load, first %s (%.2f fF, slew slack %.2f ps at %s, load slack %.2f fF)" \
                [llength $over] [llength $outputs] $port $load $slew_slack $slew_pin $load_slack]
        } else {
            verdict $check 1 [format "%d outputs at the model's load, least slew slack %.2f ps at %s (%s), least load slack %.2f fF at %s" \
                [llength $outputs] [lindex $least_slew 1] [lindex $least_slew 0] [lindex $least_slew 2] \
                [lindex $least_load 1] [lindex $least_load 0]]
        }
    }

    # Hold at the inputs at the fast corner, with the budgets counted from the
    # mean clock arrival at the flops as the specification counts them
    if {$corner ne "ff"} {
        continue
    }
    set uncertainty [dict get $layout_header hold_uncertainty]
    set worst [dict create]
    dict for {port row} $layout_rows {
        lassign $row group direction clock - layout_hold
        set model_hold [lindex [dict get $model_rows $port] 4]
        if {$direction ne "input" || $group eq "-" || $layout_hold eq "-" || $model_hold eq "-"} {
            continue
        }
        set requirement [expr {max($layout_hold, $model_hold)}]
        if {![dict exists $worst $group] || $requirement > [lindex [dict get $worst $group] 1]} {
            dict set worst $group [list $port $requirement $clock $layout_hold $model_hold]
        }
    }
    foreach group [lsort [dict keys $worst]] {
        lassign [dict get $worst $group] port - clock layout_hold model_hold
        set name $corner:hold:$group
        if {![dict exists $layout_header latency $clock]} {
            verdict $name 0 "no mean arrival of $clock in $layout_path"
            continue
        }
        set latency [dict get $layout_header latency $clock]
        set layout_slack [expr {$latency - $layout_hold - $uncertainty}]
        set model_slack  [expr {$latency - $model_hold - $uncertainty}]
        set kept [expr {min($layout_slack, $model_slack) - $flat_hold_loss}]
        puts [format "NOTE  %-24s hold slack %s ps at %s from the mean %s arrival of %s ps (layout %s, model %s), %s ps less %s ps" \
            $name [figure [expr {min($layout_slack, $model_slack)}]] $port $clock [figure $latency] \
            [figure $layout_slack] [figure $model_slack] [figure $kept] [figure $flat_hold_loss]]
    }
}

puts "$checks checks, $failures failed"
exit [expr {$failures > 0 || $checks == 0}]
