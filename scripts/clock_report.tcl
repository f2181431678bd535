# =============================================================================
# clock_report.tcl   Clock skew and insertion delay at three corners
# =============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]

# Limits of the specification for clk, in ps
set judged_clock   clk
set max_skew       60.0
set max_insertion  380.0

set failures 0
set checks   0

proc result {ok item message} {
    incr ::checks
    if {$ok} {
        puts [format "PASS  %-22s %s" $item $message]
    } else {
        incr ::failures
        puts [format "FAIL  %-22s %s" $item $message]
    }
}

proc finish {} {
    puts "[expr {$::checks - $::failures}] passed, $::failures failed"
    exit [expr {$::failures > 0 || $::checks == 0 ? 1 : 0}]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach variable {CLOCK_DEF PLATFORM_DIR TMPDIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        result 0 inputs "$variable is not set"
        finish
    }
}
set def_file $::env(CLOCK_DEF)
if {![file readable $def_file]} {
    result 0 inputs "no layout at $def_file"
    finish
}

set sdc_file $root/constraints/achillea_fme_func.sdc
if {[info exists ::env(CLOCK_SDC)]} {
    set sdc_file $::env(CLOCK_SDC)
}

# Tighter limits for a trial of the check itself
foreach {variable name} {CLOCK_MAX_SKEW max_skew CLOCK_MAX_INSERTION max_insertion} {
    if {[info exists ::env($variable)]} {
        if {![string is double -strict $::env($variable)]} {
            result 0 inputs "$variable is not a number: $::env($variable)"
            finish
        }
        set $name $::env($variable)
    }
}

# -----------------------------------------------------------------------------
# Libraries at SS, FF and TT
# -----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set corners      {ss SS ff FF tt TT}
set macros       {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL SRAM} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
}

define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
    foreach flavor {RVT LVT SLVT SRAM} {
        foreach file [list \
                asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz \
                asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
                asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz \
                asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz \
                asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib] {
            read_liberty -corner $corner $lib_dir/$file
        }
    }

    # The macros have a typical view only, which every corner shares
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# -----------------------------------------------------------------------------
# Layout, constraints and wires
# -----------------------------------------------------------------------------

read_def $def_file

# The timer passes no edge through a clock gate whose enable or test enable
# is tied high, so the ties are taken off the always-enabled gates before
# timing. Their clock arcs stay as they are.
set always_enabled 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set tied 0
    foreach pin {ENA SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
                [$inst findITerm $pin] disconnect
                set tied 1
            }
        }
    }
    incr always_enabled $tied
}
puts "$always_enabled always-enabled clock gates"

set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# A routed layout is extracted with the platform's rules and the result read
# at each corner. A placed one is estimated with clock wires on M5, as the
# clock tree stage estimates it.
if {$routed} {
    set spef_file [file join $::env(TMPDIR) clock_report_[pid].spef]
    define_process_corner -ext_model_index 0 X
    if {[catch {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef_file
        foreach corner [dict keys $corners] {
            read_spef -corner $corner $spef_file
        }
    } message]} {
        result 0 parasitics "extraction failed: $message"
        finish
    }
    file delete $spef_file
    puts "Parasitics extracted from the routed wires"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "Parasitics estimated from the placement"
}
sta::worst_slack_cmd max

# -----------------------------------------------------------------------------
# Clock pins of registers and macros
# -----------------------------------------------------------------------------

# Input pins that Liberty marks as clocks, on every cell that sends no clock
# on, so clock gates and tree buffers are left out
set clock_ports {}
foreach lib_pin [get_lib_pins */*/*] {
    if {[get_property $lib_pin direction] eq "input" && [get_property $lib_pin is_clock]} {
        dict lappend clock_ports [get_name [get_property $lib_pin lib_cell]] [get_name $lib_pin]
    }
}

set sinks {}
foreach inst [get_cells *] {
    set cell_name [get_property $inst ref_name]
    if {![dict exists $clock_ports $cell_name]} {
        continue
    }
    set forwards 0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            set forwards 1
        }
    }
    if {$forwards} {
        continue
    }
    foreach port [lsort -unique [dict get $clock_ports $cell_name]] {
        set pin [$inst find_pin $port]
        if {$pin ne "NULL"} {
            lappend sinks $pin
        }
    }
}

# Latency of the rising edge at each pin, by clock and corner, midway between
# its early and late arrival so that the derates cancel
proc pin_latencies {pin} {
    set found {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
                dict lappend found $clock $corner [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    set latencies {}
    dict for {clock entries} $found {
        set times {}
        foreach {corner time} $entries {
            dict lappend times $corner $time
        }
        dict for {corner values} $times {
            set early [tcl::mathfunc::min {*}$values]
            set late  [tcl::mathfunc::max {*}$values]
            dict set latencies $clock $corner [expr {($early + $late) / 2.0}]
        }
    }
    return $latencies
}

set unclocked {}
set by_clock  {}
foreach pin $sinks {
    set latencies [pin_latencies $pin]
    if {[dict size $latencies] == 0} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict for {clock corner_times} $latencies {
        dict for {corner time} $corner_times {
            dict lappend by_clock [list $clock $corner] [list $time [get_full_name $pin]]
        }
    }
}

result [expr {[llength $unclocked] == 0}] sinks:clocked \
    "[llength $sinks] register and macro clock pins, [llength $unclocked] without a clock [lrange $unclocked 0 4]"

# -----------------------------------------------------------------------------
# Skew and insertion delay
# -----------------------------------------------------------------------------

set clocks [lsort -unique [lmap key [dict keys $by_clock] {lindex $key 0}]]
if {$judged_clock ni $clocks} {
    result 0 $judged_clock:tree "no clock pin is reached by $judged_clock"
    finish
}

puts ""
puts [format "%-6s %-6s %7s %10s %10s %10s %10s  %s" \
    clock corner pins "min (ps)" "mean (ps)" "max (ps)" "skew (ps)" "latest pin"]
set figures {}
foreach clock $clocks {
    foreach corner [dict keys $corners] {
        if {![dict exists $by_clock [list $clock $corner]]} {
            continue
        }
        set ranked [lsort -real -index 0 [dict get $by_clock [list $clock $corner]]]
        set earliest [lindex $ranked 0 0]
        set latest   [lindex $ranked end 0]
        set total 0.0
        foreach entry $ranked {
            set total [expr {$total + [lindex $entry 0]}]
        }
        set mean [expr {$total / [llength $ranked]}]
        set skew [expr {$latest - $earliest}]
        dict set figures $clock $corner [list $latest $skew]
        puts [format "%-6s %-6s %7d %10.1f %10.1f %10.1f %10.1f  %s" $clock $corner [llength $ranked] \
            $earliest $mean $latest $skew [lindex $ranked end 1]]
    }
}
puts ""

foreach corner [dict keys $corners] {
    if {![dict exists $figures $judged_clock $corner]} {
        result 0 $judged_clock:$corner "no latency at this corner"
        continue
    }
    lassign [dict get $figures $judged_clock $corner] insertion skew
    result [expr {$skew <= $max_skew}] $judged_clock:skew:$corner \
        [format "%.1f ps against %.1f" $skew $max_skew]
    result [expr {$insertion <= $max_insertion}] $judged_clock:insertion:$corner \
        [format "%.1f ps against %.1f" $insertion $max_insertion]
}

finish
