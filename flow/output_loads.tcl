# =============================================================================
# output_loads.tcl   Output loads of the routed block at one corner
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] port_limits.tcl]

set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(VIEW_CORNER)
set mode         $::env(LOADS_MODE)
set model_file   $::env(LOADS_MODEL)
set result_file  $::env(LOADS_RESULT)
set_thread_count $::env(NUM_CORES)

set corner_tags {ss SS tt TT ff FF}
if {![dict exists $corner_tags $corner]} {
    error "output_loads: VIEW_CORNER is $corner, not one of [dict keys $corner_tags]"
}
if {$mode ni {search verify}} {
    error "output_loads: LOADS_MODE is $mode, not search or verify"
}

# -----------------------------------------------------------------------------
# Routed netlist and parasitics of the corner
# -----------------------------------------------------------------------------

foreach file [corner_liberty_files $platform_dir [dict get $corner_tags $corner]] {
    read_liberty $file
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL SRAM} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_verilog $::env(LOADS_NETLIST)
link_design $design_name

# The constraints go before the parasitics, because OpenROAD drops the port
# nets' parasitics when the constraints' set_load follows them
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(LOADS_SPEF)

# -----------------------------------------------------------------------------
# The model's slew limits
# -----------------------------------------------------------------------------

# Each output's slew is judged at the port by the model's max_transition and
# at its driver by the kit's. The inputs are driven at the model's
# max_transition, the worst slew that a top may bring.
set model [model_port_limits $model_file]
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $model $name]} {
        error "output_loads: port $name is not in $model_file"
    }
    set transition [dict get $model $name transition]
    if {[dict get $model $name direction] eq "output"} {
        if {$transition eq "-"} {
            error "output_loads: output $name has no max_transition in $model_file"
        }
        set_max_transition $transition $port
        lappend outputs $name
    } elseif {$transition ne "-"} {
        set_input_transition $transition $port
    }
}

set channel [open $result_file.part w]
puts $channel "# output_loads $mode $corner"

# -----------------------------------------------------------------------------
# Search: the largest load of each output, with its slope
# -----------------------------------------------------------------------------

# The search changes the loads between timing updates, so it needs a timer
# that follows them. The slope is that of the worse of the driver's and the
# port's slew over the last 1 fF below the load found.
if {$mode eq "search"} {
    set net_pins [port_net_pins [get_ports $outputs]]
    set found [largest_passing set_load $outputs $net_pins 1000.0 0.01]

    set slopes [dict create]
    foreach step {0.0 1.0} {
        foreach name $outputs {
            set_load [expr {max(0.0, [lindex [dict get $found $name] 0] - $step)}] [get_ports $name]
        }
        foreach name $outputs {
            set worst 0.0
            dict for {pin port} $net_pins {
                if {$port ne $name} {
                    continue
                }
                if {$pin eq $name} {
                    set object [get_ports $pin]
                } else {
                    set object [get_pins $pin]
                }
                set worst [expr {max($worst, [get_property $object slew_max])}]
            }
            dict lappend slopes $name $worst
        }
    }
    foreach name $outputs {
        lassign [dict get $found $name] value pin kind
        lassign [dict get $slopes $name] high low
        set value [format %.3f [expr {floor($value * 1000.0) / 1000.0}]]
        puts $channel [join [list $name $value [format %.3f [expr {$high - $low}]] $kind $pin] \t]
    }
}

# -----------------------------------------------------------------------------
# Verify: the slacks at given loads
# -----------------------------------------------------------------------------

# The loads are set once, before the first timing update, so that any timer
# reads them. They are the model's own max_capacitance, or those of a table
# of port and load. Rows give the load and the worst slew and load slack on
# the net.
if {$mode eq "verify"} {
    set loads [dict create]
    if {[info exists ::env(LOADS_TABLE)]} {
        set channel_in [open $::env(LOADS_TABLE) r]
        while {[gets $channel_in line] >= 0} {
            if {[string match "#*" $line] || $line eq ""} {
                continue
            }
            lassign [split $line \t] name value
            if {![string is double -strict $value]} {
                error "output_loads: line not understood in $::env(LOADS_TABLE): $line"
            }
            dict set loads $name $value
        }
        close $channel_in
    } else {
        foreach name $outputs {
            set value [dict get $model $name capacitance]
            if {$value ne "-"} {
                dict set loads $name $value
            }
        }
    }
    foreach name $outputs {
        if {![dict exists $loads $name]} {
            error "output_loads: no load for $name"
        }
        set_load [dict get $loads $name] [get_ports $name]
    }

    set slacks [net_limit_slacks $outputs]
    foreach name $outputs {
        lassign [dict get $slacks $name] slew_slack slew_pin load_slack load_pin
        puts $channel [join [list $name [dict get $loads $name] $slew_slack $slew_pin $load_slack $load_pin] \t]
    }
}

close $channel
file rename -force $result_file.part $result_file
puts "output_loads: $mode at $corner, [llength $outputs] outputs written to $result_file"
