# =============================================================================
# port_limits.tcl   Slew and load limits of the block's ports
# =============================================================================

# -----------------------------------------------------------------------------
# Limits stated in a timing model
# -----------------------------------------------------------------------------

# Direction, max_transition and max_capacitance of each pin of a Liberty
# model, as {port {direction D transition T capacitance C}}, with - where the
# pin states none. Only attributes at the pin's own level count, so that a
# bus header or a timing group after the pin is not taken for it.
proc model_port_limits {path} {
    set names {direction direction max_transition transition max_capacitance capacitance}
    set channel [open $path r]
    set limits [dict create]
    set depth 0
    set pin ""
    set pin_depth 0
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
            set pin $name
            set pin_depth $depth
            dict set limits $pin {direction - transition - capacitance -}
        } elseif {$pin ne "" && $depth == $pin_depth + 1
                && [regexp {^\s*(direction|max_transition|max_capacitance)\s*:\s*([^;]+);} $line -> key value]} {
            set value [string trim $value]
            if {$key ne "direction" && ![string is double -strict $value]} {
                close $channel
                error "model_port_limits: $path line $number, $key of $pin is $value"
            }
            dict set limits $pin [dict get $names $key] $value
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$pin ne "" && $depth <= $pin_depth} {
            set pin ""
        }
    }
    close $channel
    if {$depth != 0 || [dict size $limits] == 0} {
        error "model_port_limits: $path holds no pins or unbalanced groups"
    }
    return $limits
}

# -----------------------------------------------------------------------------
# Port nets and their violations
# -----------------------------------------------------------------------------

# Port of every leaf pin on a port's net, the port itself included. In a top
# the block's nets lie under its instance, whose name is the prefix.
proc port_net_pins {ports {prefix ""}} {
    set pins [dict create]
    foreach port $ports {
        set name [get_full_name $port]
        dict set pins $name $name
        set net [get_nets -quiet $prefix$name]
        if {[llength $net] == 0} {
            error "port_net_pins: no net $prefix$name"
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            dict set pins [get_full_name $pin] $name
        }
    }
    return $pins
}

# Rows of a verbose slew and load report, as {pin kind slack}. Every line
# must be understood.
proc limit_report_rows {text} {
    set rows {}
    set kind ""
    set pin ""
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^max (slew|capacitance)$} $line -> kind]} {
            continue
        }
        if {[regexp {^Pin (\S+)( [\^v])?$} $line -> pin]} {
            continue
        }
        if {[regexp {^Slack\s+(-?[\d.]+)} $line -> slack]} {
            if {$pin eq "" || $kind eq ""} {
                error "limit_report_rows: a slack without its pin or kind"
            }
            lappend rows [list $pin $kind $slack]
            set pin ""
            continue
        }
        if {$line eq "" || [regexp {^-+$} $line] || [regexp {^\[(WARNING|INFO) } $line]
                || [regexp {^(max slew|slew|max capacitance|capacitance)\s+-?[\d.]+$} $line]} {
            continue
        }
        error "limit_report_rows: report line not understood: $line"
    }
    return $rows
}

# Pins over their slew or load limit, as {pin {kind slack}} with the worst
# slack of each pin
proc limit_violations {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -verbose -digits 3
    set found [dict create]
    foreach row [limit_report_rows [sta::redirect_string_end]] {
        lassign $row pin kind slack
        if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 1]} {
            dict set found $pin [list $kind $slack]
        }
    }
    return $found
}

# -----------------------------------------------------------------------------
# Largest setting that each port allows
# -----------------------------------------------------------------------------

# Port of each violating pin on a port net, with the pin and kind
proc failing_ports {net_pins} {
    set failed [dict create]
    dict for {pin entry} [limit_violations] {
        if {[dict exists $net_pins $pin]} {
            set name [dict get $net_pins $pin]
            if {![dict exists $failed $name]} {
                dict set failed $name [list $pin [lindex $entry 0]]
            }
        }
    }
    return $failed
}

# The largest value of a port setting (set_load or set_input_transition) at
# which no pin of the port's net goes over its slew or load limit, found for
# every port at once by halving from upper down to the resolution. Returns
# {port {value pin kind}}: a value that passed, and the pin and limit that
# failed just above it, or - - where upper itself passed.
#
# The settings change after each timing update, which the router's timer
# follows. OpenROAD 26Q2 was seen to keep the slews and reduced parasitics of
# its first update after set_load (scan_out[27] at SS read 61 ps at 32 fF,
# its slew at 4 fF), so there each load needs a session of its own.
proc largest_passing {setting names net_pins upper resolution} {
    foreach name $names {
        $setting $upper [get_ports $name]
    }
    set failed [failing_ports $net_pins]
    set bounds [dict create]
    set result [dict create]
    foreach name $names {
        if {[dict exists $failed $name]} {
            dict set bounds $name [list 0.0 $upper {*}[dict get $failed $name]]
            $setting 0.0 [get_ports $name]
        } else {
            dict set result $name [list $upper - -]
        }
    }

    set failed [failing_ports $net_pins]
    dict for {name bound} $bounds {
        if {[dict exists $failed $name]} {
            dict set result $name [list 0.0 {*}[dict get $failed $name]]
            dict unset bounds $name
        }
    }

    while {[dict size $bounds] > 0} {
        dict for {name bound} $bounds {
            lassign $bound low high
            $setting [expr {($low + $high) / 2.0}] [get_ports $name]
        }
        set failed [failing_ports $net_pins]
        dict for {name bound} $bounds {
            lassign $bound low high pin kind
            set middle [expr {($low + $high) / 2.0}]
            if {[dict exists $failed $name]} {
                set bound [list $low $middle {*}[dict get $failed $name]]
            } else {
                set bound [list $middle $high $pin $kind]
            }
            if {[lindex $bound 1] - [lindex $bound 0] > $resolution} {
                dict set bounds $name $bound
            } else {
                dict set result $name [list [lindex $bound 0] [lindex $bound 2] [lindex $bound 3]]
                dict unset bounds $name
                $setting [lindex $bound 0] [get_ports $name]
            }
        }
    }

    # Every port at its value at once must pass, because a top loads them
    # all together
    foreach name $names {
        $setting [lindex [dict get $result $name] 0] [get_ports $name]
    }
    set failed [failing_ports $net_pins]
    foreach name $names {
        if {[dict exists $failed $name] && [lindex [dict get $result $name] 0] > 0.0} {
            error "largest_passing: $name fails at [lindex [dict get $result $name] 0] with every port at its value"
        }
    }
    return $result
}

# Worst slew slack (ps) and load slack (fF) on each port's net, with the pin
# of each, as {port {slew_slack slew_pin load_slack load_pin}}
proc net_limit_slacks {names} {
    set slacks [dict create]
    foreach name $names {
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -net [get_nets $name] -verbose -digits 3
        set worst [dict create slew {- -} capacitance {- -}]
        foreach row [limit_report_rows [sta::redirect_string_end]] {
            lassign $row pin kind slack
            dict set worst $kind [list $slack $pin]
        }
        if {"-" in [list [lindex [dict get $worst slew] 0] [lindex [dict get $worst capacitance] 0]]} {
            error "net_limit_slacks: no slew or load check on the net of $name"
        }
        dict set slacks $name [concat [dict get $worst slew] [dict get $worst capacitance]]
    }
    return $slacks
}
