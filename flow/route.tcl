# =============================================================================
# route.tcl   Global and detailed routing with antenna check
# =============================================================================

set input_stage cts
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment

# Overflow left at the channel mouths is reported and left to detailed routing
set congestion_report $results_dir/route_congestion.rpt
file delete $congestion_report
global_route -allow_congestion -verbose -congestion_report_file $congestion_report

# -----------------------------------------------------------------------------
# Antennas on the global routes
# -----------------------------------------------------------------------------

# The kit's technology LEF holds no antenna rules, so the count is expected to
# be zero. Should rules appear, jumpers cure what they can, because the cell
# library has no diode.
set antenna_global [check_antennas -report_file $results_dir/route_antenna_global.rpt]
puts "route: $antenna_global antenna violations on the global routes"
if {$antenna_global > 0} {
    repair_antennas -jumper_only
}

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

# Signals stay on M2 and above. M1 carries only the wiring inside the cells
# and the short pin accesses that the router drops below its bottom layer.
set router_drc_report $results_dir/route_drc.rpt
detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $router_drc_report \
    -verbose 1

set antenna_detail [check_antennas -report_file $results_dir/route_antenna.rpt]
set router_violations [drt::detailed_route_num_drvs]

write_stage route

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Each overflowing gcell edge is one entry of the congestion report
set overflow_edges 0
if {[file exists $congestion_report]} {
    set channel [open $congestion_report r]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr overflow_edges
        }
    }
    close $channel
}

# Signal wire length from the routed wires
set dbu [$block getDbUnitsPerMicron]
set wire_total 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set wire_total [expr {$wire_total + [$wire getLength]}]
    }
}
set unrouted [unrouted_nets]

set channel [open $results_dir/route_summary.rpt w]
puts $channel "Routing on $min_routing_layer to $max_routing_layer, capacity adjustment $routing_layer_adjustment"
puts $channel ""
puts $channel [format "%-36s %12s" item value]
puts $channel [format "%-36s %12d" "global overflow, gcell edges" $overflow_edges]
puts $channel [format "%-36s %12d" "antenna violations, global routes" $antenna_global]
puts $channel [format "%-36s %12d" "antenna violations, detailed routes" $antenna_detail]
puts $channel [format "%-36s %12d" "router violations" $router_violations]
puts $channel [format "%-36s %12.0f" "signal wire length (um)" [expr {$wire_total / double($dbu)}]]
puts $channel [format "%-36s %12d" "signal nets without wires" [llength $unrouted]]
foreach name [lrange $unrouted 0 19] {
    puts $channel "  $name"
}
close $channel
