# =============================================================================
# cts.tcl   Clock trees, timing repair and legalization
# =============================================================================

set input_stage place
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Tree settings
# -----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# and above at about 19
set_wire_rc -clock -layer M5

set clock_buffers {
    BUFx4_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L
}
set clock_root_buffer   BUFx24_ASAP7_75t_L
set clock_max_skew      40
set clock_cluster_size  24
set clock_cluster_span  40

# -----------------------------------------------------------------------------
# Macro clock pins held out of the tree
# -----------------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own and clock them
# well ahead of the registers. Their pins are taken off clk here and joined to
# leaves of the register tree once it is built.
set clock_net [$block findNet clk]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
    }
}
foreach iterm $macro_clock_pins {
    $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins held out of the tree"

# -----------------------------------------------------------------------------
# Clock tree synthesis
# -----------------------------------------------------------------------------

clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_span \
    -max_skew $clock_max_skew \
    -apply_ndr none \
    -no_inverters

# -----------------------------------------------------------------------------
# Macro clock pins joined to the register tree
# -----------------------------------------------------------------------------

proc is_tree_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[lsearch -exact $::clock_buffers $master] >= 0 || $master eq $::clock_root_buffer}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Leaves of the ungated tree are the nets that feed register clock pins
# without a clock gate on the way
set leaf_nets {}
set pending [list $clock_net]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_tree_buffer $inst]} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend pending $next
            }
        } elseif {![string match ICG* [[$inst getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks > 0} {
        lappend leaf_nets $net
    }
}
puts "cts: [llength $leaf_nets] leaf nets on the ungated clk tree"

# Each macro pin gets a buffer of its own beside it, fed from the net that
# feeds the nearest leaf buffer, so it sits at the depth of the registers
# without a long leaf wire
set macro_buffer BUFx4_ASAP7_75t_L
set macro_buffer_master [[ord::get_db] findMaster $macro_buffer]
set dbu [$block getDbUnitsPerMicron]
set macro_index 0
foreach iterm $macro_clock_pins {
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best_driver NULL
    set best_distance 0
    foreach net $leaf_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $net eq $clock_net} {
            continue
        }
        set origin [[$driver getInst] getLocation]
        set distance [expr {abs([lindex $origin 0] - $pin_x) + abs([lindex $origin 1] - $pin_y)}]
        if {$best_driver eq "NULL" || $distance < $best_distance} {
            set best_driver [$driver getInst]
            set best_distance $distance
        }
    }
    if {$best_driver eq "NULL"} {
        error "cts: no leaf buffer found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set feed NULL
    foreach driver_pin [$best_driver getITerms] {
        if {[$driver_pin isInputSignal]} {
            set feed [$driver_pin getNet]
        }
    }

    set name clock_macro_[incr macro_index]
    set buffer [odb::dbInst_create $block $macro_buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} {
            $buffer_pin connect $feed
        } elseif {[$buffer_pin isOutputSignal]} {
            $buffer_pin connect $net
        }
    }
    $iterm connect $net

    # Beside the pin, outside the macro's own edge
    set macro_box [[$iterm getInst] getBBox]
    set buffer_x $pin_x
    if {$pin_x <= [$macro_box xMin]} {
        set buffer_x [expr {[$macro_box xMin] - 2 * $dbu}]
    } elseif {$pin_x >= [$macro_box xMax]} {
        set buffer_x [expr {[$macro_box xMax] + $dbu}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %-60s from %-30s %6.1f um" \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$feed getName] \
        [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# -----------------------------------------------------------------------------
# Trunk rule
# -----------------------------------------------------------------------------

# Nets of the tree that reach no clock pin of a register or macro form the
# trunk. They get double width and spacing on M6 and M7.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set reaches_sink 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![is_tree_buffer [$iterm getInst]]} {
            set reaches_sink 1
            break
        }
    }
    if {!$reaches_sink} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "cts: $trunk_nets trunk nets at double width and spacing"

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which the SDC
# finds once the tree exists
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

repair_design
repair_timing -setup

# The slow SRAM flavour of BUFx2 is the hold buffer, because no HB cell is on
# the approved list
unset_dont_use [get_lib_cells */BUFx2_ASAP7_75t_SRAM]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells */BUFx2_ASAP7_75t_SRAM]

detailed_placement
optimize_mirroring
check_placement -verbose

write_stage cts

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement

sta::redirect_file_begin $results_dir/cts_clock.rpt
report_cts
foreach corner {ss ff} {
    puts ""
    puts "Corner $corner"
    report_clock_latency -corner $corner -include_internal_latency
    report_clock_skew -corner $corner
    report_clock_skew -corner $corner -hold
}
sta::redirect_file_end

sta::redirect_file_begin $results_dir/cts_timing.rpt
puts [format "%-8s %-6s %10s %12s %10s" clock check "WNS (ps)" "TNS (ps)" failing]
foreach clock [all_clocks] {
    set group [get_name $clock]
    foreach {check corner delay} {setup ss max hold ss min hold ff min} {
        set worst [find_timing_paths -path_group $group -corner $corner -path_delay $delay -group_path_count 1]
        set failing [find_timing_paths -path_group $group -corner $corner -path_delay $delay \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $failing {
            set total [expr {$total + [get_property $path slack]}]
        }
        set slack none
        if {[llength $worst] > 0} {
            set slack [format %.1f [get_property [lindex $worst 0] slack]]
        }
        puts [format "%-8s %-6s %10s %12.1f %10d" $group "$check/$corner" $slack $total [llength $failing]]
    }
}
puts ""
report_checks -corner ss -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -corner ss -path_delay min -group_path_count 1
report_checks -corner ff -path_delay min -group_path_count 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

sta::redirect_file_begin $results_dir/cts_utilization.rpt
report_design_area
sta::redirect_file_end
