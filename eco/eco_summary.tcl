# =============================================================================
# eco_summary.tcl   Routing, supply and instance counts of the ECO layout
# =============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow views.tcl]

set platform_dir $::env(PLATFORM_DIR)
set summary_dir  $::env(SUMMARY_DIR)
set_thread_count $::env(NUM_CORES)
file mkdir $summary_dir

read_layout_def $platform_dir $::env(SUMMARY_DEF)
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# -----------------------------------------------------------------------------
# Router check
# -----------------------------------------------------------------------------

detailed_route -check_only -output_drc $summary_dir/drc.rpt
set router_violations [drt::detailed_route_num_drvs]

# -----------------------------------------------------------------------------
# Unrouted nets and supplies
# -----------------------------------------------------------------------------

set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        lappend unrouted [$net getName]
    }
}

set grid_faults 0
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -error_file $summary_dir/grid_$net.rpt} message]} {
        puts "eco_summary: grid check of $net failed: $message"
        incr grid_faults
    }
}

# -----------------------------------------------------------------------------
# Instances by kind
# -----------------------------------------------------------------------------

set counts [dict create macro 0 tap 0 fill 0 decap 0 logic 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macro
    } elseif {[string match TAPCELL* $name]} {
        dict incr counts tap
    } elseif {[string match FILLER* $name]} {
        dict incr counts fill
    } elseif {[string match DECAP* $name]} {
        dict incr counts decap
    } else {
        dict incr counts logic
    }
}

# Same items and names as the release 1.1 summary, which the layout check reads
set channel [open $summary_dir/final_summary.rpt w]
puts $channel [format "%-28s %10s" item value]
dict for {kind count} $counts {
    puts $channel [format "%-28s %10d" "$kind instances" $count]
}
puts $channel [format "%-28s %10d" "router violations" $router_violations]
puts $channel [format "%-28s %10d" "signal nets without wires" [llength $unrouted]]
puts $channel [format "%-28s %10d" "supply nets failing check" $grid_faults]
close $channel

if {[llength $unrouted] > 0} {
    puts "eco_summary: unrouted nets, first [lrange $unrouted 0 9]"
}
