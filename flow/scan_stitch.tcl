# =============================================================================
# scan_stitch.tcl   Scan chains stitched by location after placement
# =============================================================================

set input_stage place
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

proc plain_name {name} {
    string map {\\ "" / .} $name
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Clock port behind a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Removes a net that drives nothing, with the tie or buffers that drive it
proc drop_unused_net {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return
            }
        }
        set driver [driver_of $net]
        set next NULL
        if {$driver ne "NULL"} {
            set master [[$driver getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                set next [[$driver findITerm A] getNet]
            } elseif {![string match TIE* $master]} {
                error "scan_stitch: [$net getName] is driven by $master, where a tie was expected"
            }
            $driver setDoNotTouch 0
            odb::dbInst_destroy $driver
        }
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
        set net $next
    }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "scan_link_[plain_name [$inst getName]]"]
    }
    $iterm getNet
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    $bterm getNet
}

proc port_y {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    error "scan_stitch: port $name has no pin"
}

# -----------------------------------------------------------------------------
# Timing before stitching
# -----------------------------------------------------------------------------

proc slack_figures {} {
    estimate_parasitics -placement
    list [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
        [worst_slack -min -corner ss] [worst_slack -min -corner ff]
}

set timing_before [slack_figures]

# -----------------------------------------------------------------------------
# Flops by clock domain
# -----------------------------------------------------------------------------

set chain_total 0
foreach {clock count} $scan_domains {
    set flops($clock) {}
    incr chain_total $count
}
set port_count [llength [lmap bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} continue
    set bterm
}]]
if {$port_count != $chain_total} {
    error "scan_stitch: $port_count scan_in ports, while scan_domains asks for $chain_total chains"
}

set strays {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port $inst]
    if {![info exists flops($clock)]} {
        lappend strays "[plain_name [$inst getName]] on '$clock'"
        continue
    }
    lappend flops($clock) $inst
}
if {[llength $strays] > 0} {
    error "scan_stitch: [llength $strays] scan flops outside the scan clocks, such as [join [lrange $strays 0 2] {; }]"
}

# -----------------------------------------------------------------------------
# Bands per domain
# -----------------------------------------------------------------------------

# Each domain is sorted by height and cut into bands of equal count, one per
# chain. A chain runs west along the lower half of its band and back east
# along the upper half, so both of its ends lie near the scan pins on the
# east edge and each link reaches only the next flop in its row.
proc flop_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Neither a synchronizer's first stage nor a flop that drives a port may end
# a chain
proc usable_end {inst} {
    if {[regexp $::scan_sync_first [plain_name [$inst getName]]]} {
        return 0
    }
    set net [[$inst findITerm QN] getNet]
    expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}
}

set chains {}
set first_chain 0
foreach {clock count} $scan_domains {
    set total [llength $flops($clock)]
    set length [expr {($total + $count - 1) / $count}]
    if {$total == 0 || $length > $scan_chain_max} {
        error "scan_stitch: $total $clock flops do not fit $count chains of at most $scan_chain_max"
    }

    set placed [lsort -integer -index 2 [lmap inst $flops($clock) {
        concat $inst [flop_center $inst]
    }]]
    set pieces {}
    set start 0
    for {set piece 0} {$piece < $count} {incr piece} {
        set size [expr {$total / $count + ($piece < $total % $count)}]
        set band [lrange $placed $start [expr {$start + $size - 1}]]
        incr start $size
        set half [expr {$size / 2}]
        set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set upper [lsort -integer -index 1 [lrange $band $half end]]
        set members [lmap entry [concat $lower $upper] {lindex $entry 0}]

        set end [expr {[llength $members] - 1}]
        for {set swap $end} {$swap >= 0 && ![usable_end [lindex $members $swap]]} {incr swap -1} {}
        if {$swap < 0} {
            error "scan_stitch: no flop of a $clock piece can end a chain"
        }
        if {$swap != $end} {
            set last [lindex $members $swap]
            lset members $swap [lindex $members $end]
            lset members $end $last
        }

        lappend pieces [list [lindex $band $half 2] $members]
    }

    # Pieces go to the scan ports of their domain in the order of height, so
    # that the port wires cross as little as they can
    set numbers {}
    for {set chain $first_chain} {$chain < $first_chain + $count} {incr chain} {
        lappend numbers [list [expr {[port_y "scan_in\[$chain\]"] + [port_y "scan_out\[$chain\]"]}] $chain]
    }
    foreach piece [lsort -real -index 0 $pieces] number [lsort -real -index 0 $numbers] {
        lappend chains [list [lindex $number 1] $clock [lindex $piece 1]]
    }
    incr first_chain $count
}
set chains [lsort -integer -index 0 $chains]

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

set tie_nets [dict create]
foreach chain $chains {
    lassign $chain number clock members

    set previous [port_net "scan_in\[$number\]"]
    foreach inst $members {
        set si [$inst findITerm SI]
        set tie_net [$si getNet]
        if {$tie_net ne "NULL"} {
            dict set tie_nets [$tie_net getName] $tie_net
            $tie_net setDoNotTouch 0
            $si disconnect
        }
        $si connect $previous
        set previous [output_net $inst QN]
    }

    # The port was tied low in synthesis, so its driver goes and the last
    # flop's net takes the port's name
    set out [port_net "scan_out\[$number\]"]
    foreach iterm [$out getITerms] {
        if {![$iterm isOutputSignal]} {
            error "scan_stitch: scan_out\[$number\] has loads"
        }
        set driver [$iterm getInst]
        set next NULL
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set next [[$driver findITerm A] getNet]
        } elseif {![string match TIE* $master]} {
            error "scan_stitch: scan_out\[$number\] is driven by $master, where a tie was expected"
        }
        $driver setDoNotTouch 0
        odb::dbInst_destroy $driver
        drop_unused_net $next
    }
    foreach iterm [$previous getITerms] {
        $iterm disconnect
        $iterm connect $out
    }
    odb::dbNet_destroy $previous
}

dict for {name net} $tie_nets {
    drop_unused_net $net
}

# -----------------------------------------------------------------------------
# Chain report
# -----------------------------------------------------------------------------

set channel [open $results_dir/scan_chains.rpt w]
puts $channel "# Scan chains of $design_name, stitched by location after placement"
puts $channel "# Instance names are those of scan_stitch.v without the escape"
puts $channel "# chain clock length first last"
foreach chain $chains {
    lassign $chain number clock members
    puts $channel [format "%d %s %d %s %s" $number $clock [llength $members] \
        [plain_name [[lindex $members 0] getName]] [plain_name [[lindex $members end] getName]]]
}
close $channel

foreach {clock count} $scan_domains {
    set lengths [lmap chain $chains {
        if {[lindex $chain 1] ne $clock} continue
        llength [lindex $chain 2]
    }]
    puts [format "scan_stitch: %-5s %6d flops in %2d chains of %d to %d" $clock \
        [llength $flops($clock)] $count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}
puts "scan_stitch: [dict size $tie_nets] tie nets released"

set link_total 0
set link_longest 0
foreach chain $chains {
    set previous ""
    foreach inst [lindex $chain 2] {
        lassign [flop_center $inst] x y
        if {$previous ne ""} {
            set link [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            incr link_total $link
            set link_longest [expr {max($link_longest, $link)}]
        }
        set previous [list $x $y]
    }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "scan_stitch: links %.0f um in all, longest %.1f um" \
    [expr {double($link_total) / $dbu}] [expr {double($link_longest) / $dbu}]]

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

# Every port gets a buffer of its own beside its pin, so that the block's
# input and output timing does not depend on what lies inside. The scan
# outputs are on their final nets only from here on.
buffer_ports -inputs -outputs

# Links that cross the macro columns are long enough to need buffers
estimate_parasitics -placement
repair_design_every_net

# Each link loads a functional net with the wire to the next flop's SI
repair_timing -setup

detailed_placement
check_placement -verbose

write_stage scan_stitch
write_verilog $results_dir/scan_stitch.v

# -----------------------------------------------------------------------------
# Timing after stitching
# -----------------------------------------------------------------------------

set timing_after [slack_figures]
set labels {"setup WNS at SS" "setup TNS at SS" "hold WNS at SS" "hold WNS at FF"}

set channel [open $results_dir/scan_stitch_timing.rpt w]
puts $channel "Placed timing before and after stitching, ideal clocks, in ps"
puts $channel ""
puts $channel [format "%-22s %10s %10s" figure before after]
foreach label $labels before $timing_before after $timing_after {
    puts $channel [format "%-22s %10.1f %10.1f" $label $before $after]
}
close $channel

foreach label $labels before $timing_before after $timing_after {
    puts [format "scan_stitch: %-16s %8.1f ps before, %8.1f ps after" $label $before $after]
}
