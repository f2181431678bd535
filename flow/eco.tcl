# =============================================================================
# eco.tcl   Timing on extracted wires, repair and reroute
# =============================================================================

set ::clock_tree_built 1
set input_stage route
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

# The routed layout comes with sign-off's extraction of it, made from its
# DEF. Repaired nets take the router's estimate from here on.
foreach corner {ss ff} {
    read_spef -corner $corner $::env(ROUTE_SPEF)
}
lassign [timing_summary "Routed timing, sign-off extraction"] missed routed_summary
puts $routed_summary

set report [open $results_dir/eco_timing.rpt w]
puts $report $routed_summary
close $report
write_paths $results_dir/route_paths.rpt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Design repair runs with margins even where timing is met, because the
# first routed layout passed the flow's slew check and missed sign-off's on
# 29 pins by up to 12 ps
global_route -start_incremental

repair_design_every_net
repair_timing -setup

# The slow SRAM flavour of BUFx2 is the hold buffer, because no HB cell is on
# the approved list
unset_dont_use [get_lib_cells */BUFx2_ASAP7_75t_SRAM]
repair_timing -hold -hold_margin $eco_hold_margin

# Hold repair leaves a few endpoints under its margin in each round
# (RSZ-0064). Each such endpoint with setup slack to spare gets a chain of
# hold buffers before its pin, one more than every 15 ps that it lacks, at
# most three. A single buffer gained only 3.5 ps at a register file pin,
# because it also took the long wire off the driver.
set hold_left {}
foreach corner {ss ff} {
    foreach path [find_timing_paths -corner $corner -path_delay min -slack_max $eco_hold_margin \
            -group_path_count 200 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[string first / [get_full_name $pin]] < 0} {
            continue
        }
        set setup [find_timing_paths -to $pin -corner ss -path_delay max]
        if {[llength $setup] == 0 || [get_property [lindex $setup 0] slack] <= $hold_setup_reserve} {
            continue
        }
        set count [expr {min(3, 1 + int(ceil(($eco_hold_margin - [get_property $path slack]) / 15.0)))}]
        if {![dict exists $hold_left [get_full_name $pin]] || [dict get $hold_left [get_full_name $pin] count] < $count} {
            dict set hold_left [get_full_name $pin] [dict create pin $pin count $count]
        }
    }
}
set hold_buffers 0
dict for {name entry} $hold_left {
    for {set i 0} {$i < [dict get $entry count]} {incr i} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SRAM -load_pins [dict get $entry pin] \
            -buffer_name hold_pin -net_name hold_pin
        incr hold_buffers
    }
}
puts "eco: [dict size $hold_left] endpoints under the hold margin got $hold_buffers buffers at their pins"
set_dont_use [get_lib_cells */BUFx2_ASAP7_75t_SRAM]

# -----------------------------------------------------------------------------
# Hold buffers on late paths
# -----------------------------------------------------------------------------

# Hold buffers placed after the clock tree, on estimated wires, can outlast
# their need once the routed arrivals are known. Where an endpoint is still
# within the setup margin at SS, one hold buffer on its path comes out if the
# worst hold path through the buffer keeps the hold margin at each corner,
# with the buffer's delay on that path and a fifth more for the rerouted net
# taken off.
proc hold_without {buffer corner} {
    set output [get_full_name [get_pins $buffer/Y]]
    set input  [get_full_name [get_pins $buffer/A]]
    set paths [find_timing_paths -through [get_pins $output] -corner $corner -path_delay min]
    if {[llength $paths] == 0} {
        return 1e9
    }
    set path [lindex $paths 0]
    set arrivals {}
    foreach point [get_property $path points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    if {![dict exists $arrivals $input] || ![dict exists $arrivals $output]} {
        return -1e9
    }
    set delay [expr {[dict get $arrivals $output] - [dict get $arrivals $input]}]
    expr {[get_property $path slack] - 1.2 * $delay}
}

set removed_buffers {}
set merged_nets {}
foreach path [find_timing_paths -corner ss -path_delay max -slack_max $eco_setup_margin \
        -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {[get_property $inst ref_name] ne "BUFx2_ASAP7_75t_SRAM" || $name in $removed_buffers} {
            continue
        }
        if {[hold_without $name ss] < $eco_hold_margin || [hold_without $name ff] < $eco_hold_margin} {
            continue
        }
        set input [get_pins $name/A]
        lappend merged_nets [get_full_name [get_nets -of_objects $input]] [get_full_name [get_nets -of_objects $pin]]
        lappend removed_buffers $name
        remove_buffers $inst
        break
    }
}
puts "eco: [llength $removed_buffers] hold buffers taken off paths within the setup margin"

# Only new and resized cells may move in legalization
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Extraction drops the router's patches from the database in memory, so an
# unchanged layout is passed on as the routed files themselves
if {[llength $changed] == 0 && [llength $removed_buffers] == 0} {
    puts "eco: nothing to repair on extracted wires, routed layout kept"
    file copy -force $results_dir/route.odb $results_dir/eco.odb
    file copy -force $results_dir/route.def $results_dir/eco.def
    exit
}

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] cells added, resized or moved"

# Nets on changed cells are routed again
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
foreach name [lsort -unique $merged_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: wires of $rerouted nets removed for rerouting"

global_route -end_incremental -allow_congestion

detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $results_dir/eco_drc.rpt \
    -verbose 1

check_placement -verbose

write_stage eco

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Timing after repair is read on the final layout, with sign-off's extraction
set report [open $results_dir/eco_timing.rpt a]
puts $report ""
puts $report "[llength $changed] cells added, resized or moved, $rerouted nets rerouted"
puts $report "$hold_buffers hold buffers at [dict size $hold_left] endpoints under the margin after repair"
puts $report "[drt::detailed_route_num_drvs] router violations after rerouting"
close $report
