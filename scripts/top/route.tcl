# =============================================================================
# route.tcl   Trial top: global and detailed routing of the top nets
# =============================================================================

set top_dir $::env(TOP_DIR)
set_thread_count $::env(NUM_CORES)

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TOP_BLOCK_LEF)
read_def $top_dir/pdn.def

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Signals keep to M2 to M7, as in the block
set_routing_layers -signal M2-M7

global_route -verbose -congestion_report_file $top_dir/route_congestion.rpt

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $top_dir/route_drc.rpt \
    -verbose 1

set violations [drt::detailed_route_num_drvs]

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

set channel [open $top_dir/route_summary.rpt w]
puts $channel [format "%-36s %8d" "router violations" $violations]
puts $channel [format "%-36s %8d" "signal nets without wires" [llength $unrouted]]
foreach name [lrange [lsort -dictionary $unrouted] 0 19] {
    puts $channel "  $name"
}
close $channel

write_db  $top_dir/route.odb
write_def $top_dir/route.def
