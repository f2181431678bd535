# =============================================================================
# port_limits.tcl   Model slew and load limits tried on the routed block
# =============================================================================

source [file join [file dirname [info script]] .. .. flow views.tcl]

set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(TOP_CORNER)
set model_file   $::env(TOP_MODEL_LIB)
set output_file  $::env(TOP_LIMITS)
set uniform_load [expr {[info exists ::env(TOP_LIMITS_LOAD)] ? $::env(TOP_LIMITS_LOAD) : ""}]
set_thread_count $::env(NUM_CORES)

set corner_tags {ss SS ff FF}
if {![dict exists $corner_tags $corner]} {
    error "port_limits: TOP_CORNER is $corner, not one of [dict keys $corner_tags]"
}
if {$uniform_load ne "" && ![string is double -strict $uniform_load]} {
    error "port_limits: TOP_LIMITS_LOAD is $uniform_load, not a load in fF"
}

# -----------------------------------------------------------------------------
# Model limits
# -----------------------------------------------------------------------------

# Port, direction, max_transition and max_capacitance of each model pin
set limits {}
set channel [open $model_file r]
set port ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> port]} {
        dict set limits $port {direction - transition - capacitance -}
    } elseif {$port ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> value]} {
        dict set limits $port direction $value
    } elseif {$port ne "" && [regexp {^\s*max_transition\s*:\s*([\d.]+)} $line -> value]} {
        dict set limits $port transition $value
    } elseif {$port ne "" && [regexp {^\s*max_capacitance\s*:\s*([\d.]+)} $line -> value]} {
        dict set limits $port capacitance $value
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
        set port ""
    }
}
close $channel
if {[dict size $limits] == 0} {
    error "port_limits: no pins in $model_file"
}

# -----------------------------------------------------------------------------
# Routed block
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
read_verilog $::env(TOP_BLOCK_NETLIST)
link_design achillea_fme
read_spef $::env(TOP_BLOCK_SPEF)

# Model limits by port
set unlimited {}
set model_loads {}
set model_slews {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $limits $name]} {
        error "port_limits: port $name is not in the model"
    }
    set direction [dict get $limits $name direction]
    if {$direction eq "input"} {
        set value [dict get $limits $name transition]
        if {$value eq "-"} {
            lappend unlimited $name
            continue
        }
        dict set model_slews $name $value
    } else {
        set value [dict get $limits $name capacitance]
        if {$value eq "-"} {
            lappend unlimited $name
            continue
        }
        dict set model_loads $name $value
    }
}

# -----------------------------------------------------------------------------
# Checks at the model's limits
# -----------------------------------------------------------------------------

# Driver pins of the output ports and load pins of the input ports
set output_drivers {}
set input_loads {}
foreach port [get_ports *] {
    set net [get_nets [get_full_name $port]]
    if {[get_property $port direction] eq "output"} {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set output_drivers [get_full_name $pin] [get_full_name $port]
        }
    } else {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            dict set input_loads [get_full_name $pin] [get_full_name $port]
        }
    }
}

# Slew and load violations by pin, as {pin kind slack}. A slack within half
# a unit of zero (ps or fF) is a pin at its limit, not over it.
proc violations {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -verbose
    set text [sta::redirect_string_end]
    set found {}
    set kind ""
    set pin ""
    foreach line [split $text "\n"] {
        if {[regexp {^max (slew|capacitance)$} $line -> kind]} {
            continue
        }
        if {[regexp {^Pin (\S+)} $line -> pin]} {
            continue
        }
        if {[regexp {^Slack\s+(-?[\d.]+)} $line -> slack] && $slack < -0.5} {
            lappend found [list $pin $kind $slack]
        }
    }
    return $found
}

proc count_on {pins found} {
    set count 0
    foreach entry $found {
        if {[dict exists $pins [lindex $entry 0]]} {
            incr count
        }
    }
    return $count
}

# -----------------------------------------------------------------------------
# Checks at the model's limits
# -----------------------------------------------------------------------------

# Each input is driven at the model's slew limit and each output loaded with
# the model's load limit, or with TOP_LIMITS_LOAD, so that the block's own
# cells judge both. The loads are set once in a session, because the timer
# was seen to keep its old slews when a load changed after timing.
dict for {name value} $model_slews {
    set_input_transition $value [get_ports $name]
}
dict for {name value} $model_loads {
    if {$uniform_load ne ""} {
        set value $uniform_load
    }
    set_load $value [get_ports $name]
}

set report [file rootname $output_file].rpt
sta::redirect_file_begin $report
report_check_types -max_slew -max_capacitance -violators -verbose
sta::redirect_file_end

set found [violations]
set worst {slew 0.0 capacitance 0.0}
foreach entry $found {
    lassign $entry pin kind slack
    if {[dict exists $output_drivers $pin]} {
        dict set worst $kind [expr {min([dict get $worst $kind], $slack)}]
    }
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

proc range {values} {
    if {[llength $values] == 0} {
        return "-"
    }
    set sorted [lsort -real $values]
    if {[lindex $sorted 0] == [lindex $sorted end]} {
        return [format %.1f [lindex $sorted 0]]
    }
    return [format "%.1f to %.1f" [lindex $sorted 0] [lindex $sorted end]]
}

set loads [expr {$uniform_load ne "" ? $uniform_load : [range [dict values $model_loads]]}]
set channel [open $output_file w]
puts $channel [format "%-5s %-40s %s" $corner "input slew, the model's limit (ps)" [range [dict values $model_slews]]]
puts $channel [format "%-5s %-40s %d" $corner "inputs over a limit there" [count_on $input_loads $found]]
puts $channel [format "%-5s %-40s %s" $corner "output load (fF)" $loads]
puts $channel [format "%-5s %-40s %d" $corner "outputs over a limit there" [count_on $output_drivers $found]]
puts $channel [format "%-5s %-40s %.2f" $corner "worst output load slack (fF)" [dict get $worst capacitance]]
puts $channel [format "%-5s %-40s %.2f" $corner "worst output slew slack (ps)" [dict get $worst slew]]
puts $channel [format "%-5s %-40s %s" $corner "ports without a model limit" [join $unlimited { }]]
close $channel
puts "port_limits: $corner written to $output_file"
