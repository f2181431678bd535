# =============================================================================
# revision_b.tcl   Revision B as a metal-only change on the spare database
# =============================================================================

set ::clock_tree_built 1
set input_stage spare
source [file join [file dirname [info script]] .. flow setup.tcl]
read_sdc $::env(ECO_SDC)

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set eco_dir $::env(REVB_RESULTS_DIR)
file mkdir $eco_dir

proc plain {name} {
    string map {\\ ""} $name
}

proc signal_net {net} {
    expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# Routed length by layer, and via count by via, of a net's wire
set shape_walk [odb::new_dbWireShapeItr]
set shape      [odb::new_dbShape]
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    $::shape_walk begin $wire
    while {[$::shape_walk next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            dict incr layers [expr {$via eq "NULL" ? [[$::shape getVia] getName] : [$via getName]}]
        } else {
            dict incr layers [[$::shape getTechLayer] getName] [$::shape getLength]
        }
    }
    return [lsort -stride 2 -index 0 $layers]
}

proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set box [$wire getBBox]
    list [wire_layers $net] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# -----------------------------------------------------------------------------
# Start layout
# -----------------------------------------------------------------------------

set start_place  {}
set start_master {}
foreach inst [$block getInsts] {
    dict set start_place  [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    dict set start_master [$inst getName] [[$inst getMaster] getName]
}

set start_wires {}
foreach net [$block getNets] {
    if {[signal_net $net] && [$net getWire] ne "NULL"} {
        dict set start_wires [$net getName] [wire_signature $net]
    }
}
puts "revision B: start layout with [dict size $start_place] instances, [dict size $start_wires] routed signal nets"

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment
global_route -start_incremental

# -----------------------------------------------------------------------------
# Netlist change on the spares
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] revision_b_netlist.tcl]

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------

set rerouted {}
foreach name [lsort [dict keys $touched_nets]] {
    set net [$block findNet $name]
    if {![signal_net $net]} {
        continue
    }
    if {[regexp {^clknet_} $name]} {
        error "revision B: the change touched the clock net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
puts "revision B: [llength $rerouted] nets to route"

# The change before routing, for the trial that holds every other wire
write_def $eco_dir/revision_b_patched.def
set channel [open $eco_dir/revision_b_touched.txt w]
puts $channel [join $rerouted "\n"]
close $channel

global_route -end_incremental -allow_congestion

detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $eco_dir/revision_b_route_drc.rpt \
    -verbose 1

# The kit's technology LEF has no antenna rules, so none are expected
set antennas [check_antennas -report_file $eco_dir/revision_b_antenna.rpt]

detailed_route -check_only -output_drc $eco_dir/revision_b_drc.rpt
set router_violations [drt::detailed_route_num_drvs]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

write_db  $eco_dir/revision_b.odb
write_def $eco_dir/revision_b.def

set physical_masters {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $eco_dir/revision_b.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Start cells in other places, of other size or gone, and cells added
set moved   {}
set resized {}
set added   {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_place $name]} {
        lappend added [plain $name]
        continue
    }
    if {[dict get $start_place $name] ne [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
        lappend moved [plain $name]
    }
    if {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
        lappend resized [plain $name]
    }
}
set removed {}
dict for {name place} $start_place {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed [plain $name]
    }
}

# Signal wires that changed without a change of pins
set rewired {}
dict for {name signature} $start_wires {
    if {[dict exists $touched_nets $name]} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_signature $net] ne $signature} {
        lappend rewired $name
    }
}
set unrouted [unrouted_nets]

set channel [open $eco_dir/revision_b_summary.rpt w]
puts $channel [format "%-44s %8s" item value]
puts $channel [format "%-44s %8d" "spares used" [llength $used_spares]]
puts $channel [format "%-44s %8d" "spare flops used" [llength [lsearch -all -index 1 $used_spares flop]]]
puts $channel [format "%-44s %8.1f" "farthest spare from its anchor (um)" \
    [tcl::mathfunc::max {*}[lmap entry $used_spares {lindex $entry 5}]]]
puts $channel [format "%-44s %8d" "cells added" [llength $added]]
puts $channel [format "%-44s %8d" "cells removed" [llength $removed]]
puts $channel [format "%-44s %8d" "cells moved" [llength $moved]]
puts $channel [format "%-44s %8d" "cells resized" [llength $resized]]
puts $channel [format "%-44s %8d" "nets rerouted (pins changed or new)" [llength $rerouted]]
puts $channel [format "%-44s %8d" "other nets whose wires changed" [llength $rewired]]
puts $channel [format "%-44s %8d" "antenna violations" $antennas]
puts $channel [format "%-44s %8d" "router violations" $router_violations]
puts $channel [format "%-44s %8d" "signal nets without wires" [llength $unrouted]]
close $channel

# Each spare with the register or net it serves, and counts by kind and group
set by_kind  {}
set by_group {}
foreach entry $used_spares {
    dict incr by_kind [lindex $entry 1]
    dict incr by_group [lindex $entry 2]
}
set channel [open $eco_dir/revision_b_spares.rpt w]
puts $channel "Spares used: spare, kind, group, role, anchor cell, distance to the anchor (um)"
puts $channel ""
foreach entry $used_spares {
    lassign $entry spare kind group role anchor distance
    puts $channel [format "%-24s %-6s %-8s %-44s %-44s %6.1f" $spare $kind $group $role $anchor $distance]
}
puts $channel ""
puts $channel [format "%-8s %6s" kind count]
foreach kind [lsort [dict keys $by_kind]] {
    puts $channel [format "%-8s %6d" $kind [dict get $by_kind $kind]]
}
puts $channel ""
puts $channel [format "%-8s %6s" group count]
foreach group [lsort [dict keys $by_group]] {
    puts $channel [format "%-8s %6d" $group [dict get $by_group $group]]
}
close $channel

# The register that each used spare flop holds, for the equivalence check
set channel [open $eco_dir/revision_b_flops.txt w]
foreach entry $used_spares {
    if {[lindex $entry 1] eq "flop"} {
        puts $channel [format "%-24s %s" [lindex $entry 0] [lindex $entry 3]]
    }
}
close $channel

# Layers of each rerouted net before and after, length in um by metal and
# count by via
proc layer_text {layers} {
    set words {}
    foreach {layer amount} $layers {
        if {[string match VIA* $layer]} {
            lappend words "$layer x$amount"
        } else {
            lappend words [format "%s %.3f" $layer [expr {$amount / double($::dbu)}]]
        }
    }
    join $words ", "
}

set changed_layers 0
set channel [open $eco_dir/revision_b_nets.rpt w]
puts $channel "Nets rerouted: [llength $rerouted], layers before and after (um)"
foreach name $rerouted {
    set before [expr {[dict exists $start_wires $name] ? [lindex [dict get $start_wires $name] 0] : {}}]
    set after  [wire_layers [$block findNet $name]]
    set before_set [lsort [lsearch -all -inline -not -glob [dict keys $before] VIA*]]
    set after_set  [lsort [lsearch -all -inline -not -glob [dict keys $after] VIA*]]
    if {$before ne {} && $before_set ne $after_set} {
        incr changed_layers
    }
    puts $channel "  [plain $name]"
    puts $channel "      before: [expr {$before eq {} ? {new net} : [layer_text $before]}]"
    puts $channel "      after:  [layer_text $after]"
}
puts $channel ""
puts $channel "Rerouted start nets whose set of metal layers changed: $changed_layers"
puts $channel ""
puts $channel "Other nets whose wires the router changed: [llength $rewired]"
foreach name $rewired {
    set net [$block findNet $name]
    puts $channel "  [plain $name]"
    puts $channel "      before: [layer_text [lindex [dict get $start_wires $name] 0]]"
    puts $channel "      after:  [expr {$net eq {NULL} ? {gone} : [layer_text [wire_layers $net]]}]"
}
puts $channel ""
puts $channel "Signal nets without wires: [llength $unrouted]"
foreach name $unrouted {
    puts $channel "  [plain $name]"
}
close $channel

foreach {count what} [list [llength $added] added [llength $removed] removed [llength $moved] moved [llength $resized] resized] {
    if {$count > 0} {
        error "revision B: $count cells $what"
    }
}
