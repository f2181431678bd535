# =============================================================================
# cts.tcl   Clock trees, timing repair and legalization
# =============================================================================

set input_stage scan_stitch
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# and above at about 19
set_wire_rc -clock -layer M5

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc is_tree_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[lsearch -exact $::clock_buffers $master] >= 0 || $master eq $::clock_root_buffer}
}

proc macro_clock_pin {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return $iterm
        }
    }
    return NULL
}

# -----------------------------------------------------------------------------
# Macro gates beside their pins
# -----------------------------------------------------------------------------

# Each macro clock pin has a gate of its own from the RTL. The gate stands
# beside its pin, outside the nearer macro edge, and hangs on the trunk like
# the lane gates, so the tree builder balances it against the taps and their
# leaves. Fed from a leaf net instead, a gate clocked its macro 53 ps after
# the mean register.
set clock_net [$block findNet clk]
set macro_gates {}
set ungated_pins {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        error "cts: macro clock pin [$inst getName]/[[$iterm getMTerm] getName] has no gate"
    } elseif {[is_clock_gate $inst] && [macro_clock_pin $inst] ne "NULL"} {
        lappend macro_gates $inst
    } elseif {![is_clock_gate $inst]} {
        lappend ungated_pins $iterm
    }
}

set macro_gate_master [$db findMaster $macro_clock_gate]
foreach gate $macro_gates {
    set iterm [macro_clock_pin $gate]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set macro_box [[$iterm getInst] getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set gate_x [expr {[$macro_box xMin] - 2 * $dbu}]
    } else {
        set gate_x [expr {[$macro_box xMax] + $dbu}]
    }
    $gate swapMaster $macro_gate_master
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED
}
puts "cts: [llength $macro_gates] macro clock gates beside their pins"

# -----------------------------------------------------------------------------
# Buffers at the ungated taps
# -----------------------------------------------------------------------------

# Every register sees one cell between the trunk and its leaves. The lane,
# SATD, original tile and table registers have their gates from the RTL. The others are grouped by
# location (k-means, seeded from the points furthest from the clock pin and
# from each other) and each group hangs on a buffer. Always-enabled gates
# served here first, but their latches have no partner in the RTL, and the
# equivalence check of the routed netlist then ended without an answer.
set points {}
foreach iterm $ungated_pins {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list [microns $x] [microns $y]]
}

set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set seed [list [microns [$clock_pin_box xMin]] [microns [$clock_pin_box yMin]]]
set distances [lrepeat [llength $points] 1e30]
set centers {}
while {[llength $centers] < $clock_tap_groups} {
    lassign $seed seed_x seed_y
    set furthest 0
    set furthest_distance -1
    set updated {}
    set index 0
    foreach point $points distance $distances {
        lassign $point x y
        set distance [expr {min($distance, abs($x - $seed_x) + abs($y - $seed_y))}]
        lappend updated $distance
        if {$distance > $furthest_distance} {
            set furthest $index
            set furthest_distance $distance
        }
        incr index
    }
    set distances $updated
    set seed [lindex $points $furthest]
    lappend centers $seed
}

for {set pass 0} {$pass < 30} {incr pass} {
    set groups {}
    set sums [lrepeat $clock_tap_groups {0.0 0.0 0}]
    foreach point $points {
        lassign $point x y
        set nearest 0
        set nearest_distance 1e30
        set group 0
        foreach center $centers {
            lassign $center center_x center_y
            set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
            if {$distance < $nearest_distance} {
                set nearest $group
                set nearest_distance $distance
            }
            incr group
        }
        lappend groups $nearest
        lassign [lindex $sums $nearest] sum_x sum_y count
        lset sums $nearest [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
    }
    set moved {}
    foreach sum $sums center $centers {
        lassign $sum sum_x sum_y count
        if {$count > 0} {
            lappend moved [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        } else {
            lappend moved $center
        }
    }
    if {$moved eq $centers} {
        break
    }
    set centers $moved
}

set tap_master [$db findMaster $clock_tap_buffer]
set tap_nets {}
set group 0
foreach center $centers sum $sums {
    set name clock_tap_$group
    set tap [odb::dbInst_create $block $tap_master $name]
    set tapped [odb::dbNet_create $block ${name}_clk]
    $tapped setSigType CLOCK
    [$tap findITerm A] connect $clock_net
    [$tap findITerm Y] connect $tapped
    lappend tap_nets $tapped

    lassign $center x y
    $tap setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $tap setPlacementStatus PLACED
    puts [format "cts: %-14s at %6.1f %6.1f with %5d registers" $name \
        [lindex $center 0] [lindex $center 1] [lindex $sum 2]]
    incr group
}

foreach iterm $ungated_pins group $groups {
    $iterm disconnect
    $iterm connect [lindex $tap_nets $group]
}

# -----------------------------------------------------------------------------
# Register gates at their taps
# -----------------------------------------------------------------------------

# Placement leaves the register gates near their enable logic. Each moves to the
# middle of its own registers, where the trunk ends.
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst] || [lsearch -exact $macro_gates $inst] >= 0} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    puts [format "cts: %-44s at %6.1f %6.1f with %5d registers" [$inst getName] \
        [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]] $count]
}

global_connect
detailed_placement

# -----------------------------------------------------------------------------
# Clock tree synthesis
# -----------------------------------------------------------------------------

# Copies of the gates would break the one-to-one match of the gates with the
# RTL, so none are made
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_span \
    -distance_between_buffers $clock_buffer_reach \
    -max_skew $clock_max_skew \
    -apply_ndr none \
    -no_inverters \
    -no_gate_clones

# -----------------------------------------------------------------------------
# Trunk rule
# -----------------------------------------------------------------------------

# The rule goes on every clk net from the port through tree buffers, up to
# the gates' clock pins. The tap buffers are tree buffers too,
# so the ungated tree below them takes the rule as well (317 nets in run 13).
create_ndr -name clock_trunk -width "$clock_trunk_layers *2" -spacing "$clock_trunk_layers *2"
set trunk_nets {}
set pending [list $clock_net]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend trunk_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_tree_buffer $inst]} {
            lappend pending [output_net $inst]
        }
    }
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $trunk_nets] trunk nets at double width and spacing"

detailed_placement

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

repair_design_every_net
repair_timing -setup

# The slow SRAM flavour of BUFx2 is the hold buffer, because no HB cell is on
# the approved list
unset_dont_use [get_lib_cells */BUFx2_ASAP7_75t_SRAM]
repair_timing -hold -hold_margin $repair_hold_margin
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
