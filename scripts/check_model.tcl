# =============================================================================
# check_model.tcl   Timing model arcs against the routed block
# =============================================================================
#
# Usage: tclsh scripts/check_model.tcl MODEL_TIMING LAYOUT_TIMING [...]
#
# Each pair is the port timing of one corner, from the model and from the
# routed netlist with its SPEF, as scripts/port_timing.tcl writes it.

if {[llength $argv] == 0 || [llength $argv] % 2 != 0} {
    puts stderr "usage: tclsh scripts/check_model.tcl MODEL_TIMING LAYOUT_TIMING \[...\]"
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

# Header and rows of one port timing file, or an empty list after a FAIL.
# Rows are {port {group direction clock first second}}.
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
    return [list $header $rows]
}

# -----------------------------------------------------------------------------
# Each corner
# -----------------------------------------------------------------------------

foreach {model_path layout_path} $argv {
    set model  [read_timing $model_path]
    set layout [read_timing $layout_path]
    if {[llength $model] == 0 || [llength $layout] == 0} {
        continue
    }
    lassign $model model_header model_rows
    lassign $layout layout_header layout_rows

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
