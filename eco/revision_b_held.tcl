# =============================================================================
# revision_b_held.tcl   Revision B nets routed with every other wire held
# =============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow views.tcl]

set platform_dir $::env(PLATFORM_DIR)
set eco_dir      $::env(REVB_RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

# The change before routing, read from DEF, because a session from the
# database is known to crash on nets turned special
read_layout_def $platform_dir $eco_dir/revision_b_patched.def
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set channel [open $eco_dir/revision_b_touched.txt r]
set touched {}
foreach name [split [string trim [read $channel]] "\n"] {
    if {[$block findNet $name] eq "NULL"} {
        error "revision B held: no net $name in the patched layout"
    }
    dict set touched $name 1
}
close $channel

# -----------------------------------------------------------------------------
# Held wires
# -----------------------------------------------------------------------------

# Every other routed signal net, clock nets included, becomes special with
# its shapes as special wires, which the router takes as fixed obstacles.
# Wire type FIXED and dont_touch do not stop the router from moving them.
set walk  [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held_nets   0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held_nets
}
puts "revision B held: $held_nets nets with $held_shapes shapes held as special wires"

# -----------------------------------------------------------------------------
# Routing of the touched nets alone
# -----------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment
global_route -allow_congestion

detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $eco_dir/revision_b_held_route_drc.rpt \
    -verbose 1

detailed_route -check_only -output_drc $eco_dir/revision_b_held_drc.rpt
set router_violations [drt::detailed_route_num_drvs]

write_def $eco_dir/revision_b_held_routed.def

# Layers of each routed net, length in um by metal
set channel [open $eco_dir/revision_b_held_nets.rpt w]
puts $channel "Nets routed with every other wire held: [dict size $touched], router violations $router_violations"
foreach name [lsort [dict keys $touched]] {
    set layers {}
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        $walk begin $wire
        while {[$walk next $shape]} {
            if {![$shape isVia]} {
                dict incr layers [[$shape getTechLayer] getName] [$shape getLength]
            }
        }
    }
    set words [lmap {layer length} [lsort -stride 2 -index 0 $layers] {format "%s %.3f" $layer [expr {$length / double($dbu)}]}]
    puts $channel [format "  %-36s %s" [string map {\\ ""} $name] [expr {$wire eq "NULL" ? "no wire" : [join $words ", "]}]]
}
close $channel
