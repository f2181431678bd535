# =============================================================================
# barrier.tcl   Frame barrier ECO on the routed release 1.1 layout
# =============================================================================

set ::clock_tree_built 1
set input_stage final
source [file join [file dirname [info script]] .. flow setup.tcl]

set block   [ord::get_db_block]
set db      [ord::get_db]
set eco_dir $::env(ECO_RESULTS_DIR)
file mkdir $eco_dir

proc plain {name} {
    string map {\\ ""} $name
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc signal_net {net} {
    expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

proc is_fill {inst} {
    regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

# -----------------------------------------------------------------------------
# Start layout
# -----------------------------------------------------------------------------

set start_status {}
set start_place  {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_place  [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

set start_wires {}
foreach net [$block getNets] {
    if {[signal_net $net] && [$net getWire] ne "NULL"} {
        dict set start_wires [$net getName] [[$net getWire] getLength]
    }
}
puts "barrier: start layout with [dict size $start_status] instances, [dict size $start_wires] routed signal nets"

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment
global_route -start_incremental

# -----------------------------------------------------------------------------
# Netlist change
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] barrier_netlist.tcl]

# The new crossing's exception, for the router's timing
read_sdc $::env(ECO_SDC)

# -----------------------------------------------------------------------------
# Placement targets
# -----------------------------------------------------------------------------

# Each new cell aims at the mean of the centres of its nets, each net's
# centre counted over its start cells and the other new cells' aims, or at
# the start cell that it must stand beside. Clock and scan pins do not
# count. Loads alone were tried as the aim, and drew the inverter on
# out_valid's QN 130 um away to the table, which cost the take path 100 ps.
set new_cells {}
foreach inst $barrier_cells {
    dict set new_cells [$inst getName] 1
}

set aim {}
dict for {name anchor} $placement_anchors {
    dict set aim $name [center $anchor]
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $barrier_cells {
        if {[dict exists $placement_anchors [$inst getName]]} {
            continue
        }
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![signal_net $net] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
                continue
            }
            set sum_x 0
            set sum_y 0
            set count 0
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || [[$other getMTerm] getName] eq "SI"} {
                    continue
                }
                if {[dict exists $new_cells [$cell getName]]} {
                    if {![dict exists $aim [$cell getName]]} {
                        continue
                    }
                    set point [dict get $aim [$cell getName]]
                } else {
                    set point [center $cell]
                }
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
                incr count
            }
            if {$count > 0} {
                lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
        }
        if {[llength $points] > 0} {
            set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
            set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
            dict set aim [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
}
foreach inst $barrier_cells {
    if {![dict exists $aim [$inst getName]]} {
        error "barrier: [plain [$inst getName]] has no placed neighbour"
    }
}

# -----------------------------------------------------------------------------
# Free sites under fill
# -----------------------------------------------------------------------------

# Rows by height, and the runs of abutting fill cells in each
set row_orient {}
set site_width 0
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set row_orient $y [$row getOrient]
    set site_width [[$row getSite] getWidth]
}

set fill_cells {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        set box [$inst getBBox]
        dict lappend fill_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}

set free_runs {}
dict for {y cells} $fill_cells {
    set cells [lsort -integer -index 0 $cells]
    dict set fill_cells $y $cells
    set runs {}
    foreach cell $cells {
        lassign $cell x0 x1
        if {[llength $runs] > 0 && [lindex $runs end 1] == $x0} {
            lset runs end 1 $x1
        } else {
            lappend runs [list $x0 $x1]
        }
    }
    dict set free_runs $y $runs
}
set row_heights [lsort -integer [dict keys $free_runs]]

# Nearest run of free sites that holds the cell, as {x y}
proc free_spot {target width height} {
    lassign $target tx ty
    set best ""
    set best_cost inf
    foreach y $::row_heights {
        set dy [expr {abs($y + $height / 2 - $ty)}]
        if {$dy >= $best_cost} {
            continue
        }
        foreach run [dict get $::free_runs $y] {
            lassign $run x0 x1
            if {$x1 - $x0 < $width} {
                continue
            }
            set x [expr {$x0 + round(($tx - $width / 2.0 - $x0) / $::site_width) * $::site_width}]
            set x [expr {max($x0, min($x, $x1 - $width))}]
            set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $x $y]
            }
        }
    }
    return $best
}

# Takes the sites from the free runs and removes the fill cells under them
set removed_fill {}
proc claim {x y width} {
    set runs {}
    foreach run [dict get $::free_runs $y] {
        lassign $run x0 x1
        if {$x1 <= $x || $x0 >= $x + $width} {
            lappend runs $run
            continue
        }
        if {$x0 < $x} {
            lappend runs [list $x0 $x]
        }
        if {$x + $width < $x1} {
            lappend runs [list [expr {$x + $width}] $x1]
        }
    }
    dict set ::free_runs $y $runs

    set cells {}
    foreach cell [dict get $::fill_cells $y] {
        lassign $cell x0 x1 inst
        if {$x1 <= $x || $x0 >= $x + $width} {
            lappend cells $cell
            continue
        }
        lappend ::removed_fill [list [plain [$inst getName]] [[$inst getMaster] getName] $x0 $y]
        odb::dbInst_destroy $inst
    }
    dict set ::fill_cells $y $cells
}

# Flops first, because they need the widest runs
set placing [concat \
    [lsearch -all -inline -regexp [lmap inst $barrier_cells {list [[$inst getMaster] getName] $inst}] {^SDF}] \
    [lsearch -all -inline -regexp -not [lmap inst $barrier_cells {list [[$inst getMaster] getName] $inst}] {^SDF}]]
foreach entry $placing {
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    set spot [free_spot [dict get $aim [$inst getName]] [$master getWidth] [$master getHeight]]
    if {$spot eq ""} {
        error "barrier: no free sites for [plain [$inst getName]]"
    }
    lassign $spot x y
    claim $x $y [$master getWidth]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "barrier: [llength $removed_fill] fill cells removed under the new cells"

# Legalization moves new cells only
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set placed_at {}
foreach inst $barrier_cells {
    dict set placed_at [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
}
set legalized 0
foreach inst $barrier_cells {
    if {[$inst getLocation] ne [dict get $placed_at [$inst getName]]} {
        incr legalized
    }
}
puts "barrier: $legalized new cells moved in legalization"

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Each new flop joins the leaf net of the nearest register on an ungated
# leaf of its clock
set leaf_patterns {
    hclk {^clknet_leaf_\d+_hclk$}
    clk  {^clknet_leaf_\d+_clock_tap_\d+_clk$}
}
set leaf_sinks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [dict exists $new_cells [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    dict for {domain pattern} $leaf_patterns {
        if {[regexp $pattern [$net getName]]} {
            dict lappend leaf_sinks $domain [list [center $inst] $net]
        }
    }
}

set clock_joins {}
dict for {name domain} $barrier_flops {
    if {![dict exists $leaf_sinks $domain]} {
        error "barrier: no ungated leaf net of $domain"
    }
    set inst [$block findInst $name]
    set point [center $inst]
    set best ""
    set best_distance inf
    foreach sink [dict get $leaf_sinks $domain] {
        set gap [distance $point [lindex $sink 0]]
        if {$gap < $best_distance} {
            set best_distance $gap
            set best [lindex $sink 1]
        }
    }
    attach [$inst findITerm CLK] $best
    dict set clock_joins $name [$best getName]
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Next flop of a chain and the net on its SI pin, or the end of the chain.
# Repair left buffers and inverter pairs on some links.
proc chain_next {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    set found {}
    for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
        set next_nets {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match {scan_out*} [$bterm getName]]} {
                    lappend found [list end [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set cell [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    lappend found [list $cell $net]
                } elseif {$pin eq "A" && [regexp {^(BUF|INV)x} [[$cell getMaster] getName]]} {
                    lappend next_nets [[$cell findITerm Y] getNet]
                }
            }
        }
        set nets $next_nets
    }
    if {[llength $found] != 1} {
        error "barrier: the scan output of [plain [$inst getName]] reaches [llength $found] SI pins or ports"
    }
    return [lindex $found 0]
}

set start_chains $::env(ECO_START_CHAINS)
set channel [open $start_chains r]
set chain_lines [split [read $channel] "\n"]
close $channel

set chains {}
foreach line $chain_lines {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line number clock length first last
    set inst [$block findInst $first]
    if {$inst eq "NULL"} {
        error "barrier: chain $number starts at $first, which is not in the layout"
    }
    set members [list $inst]
    while 1 {
        set link [chain_next $inst]
        if {[lindex $link 0] eq "end"} {
            break
        }
        set inst [lindex $link 0]
        lappend members $inst
        if {[llength $members] > $length} {
            break
        }
    }
    if {[llength $members] != $length || [plain [[lindex $members end] getName]] ne $last} {
        error "barrier: chain $number holds [llength $members] flops up to [plain [[lindex $members end] getName]], the report $length up to $last"
    }
    dict set chains $number [dict create clock $clock members $members start $length]
}

# Each run of new flops goes between the two neighbours of its clock's
# chains that lengthen the chain least, and takes the SE net of the flop
# before it. Inserted flops keep a chain at most 285 long, under the 300 of
# the specification.
set chain_limit 285
set scan_joins {}
foreach group $scan_groups {
    set domain [dict get $barrier_flops [[lindex $group 0] getName]]
    foreach inst $group {
        if {[dict get $barrier_flops [$inst getName]] ne $domain} {
            error "barrier: a scan run mixes clocks at [plain [$inst getName]]"
        }
    }
    set first [center [lindex $group 0]]
    set last  [center [lindex $group end]]
    set best ""
    set best_cost inf
    dict for {number chain} $chains {
        set members [dict get $chain members]
        if {[dict get $chain clock] ne $domain || [llength $members] + [llength $group] > $chain_limit} {
            continue
        }
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            set before [center [lindex $members $index]]
            set after  [center [lindex $members $index+1]]
            set cost [expr {[distance $before $first] + [distance $last $after] - [distance $before $after]}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $number $index]
            }
        }
    }
    if {$best eq ""} {
        error "barrier: no $domain chain takes [plain [[lindex $group 0] getName]]"
    }

    lassign $best number index
    set members  [dict get $chains $number members]
    set previous [lindex $members $index]
    set next     [lindex $members $index+1]
    set enable   [[$previous findITerm SE] getNet]
    set link_net [[$next findITerm SI] getNet]
    foreach inst $group {
        attach [$inst findITerm SI] $link_net
        attach [$inst findITerm SE] $enable
        set link_net [[$inst findITerm QN] getNet]
        dict set scan_joins [$inst getName] [list $number [plain [$previous getName]] [plain [$next getName]] \
            [plain [$enable getName]] [expr {$best_cost / 1000.0}]]
    }
    attach [$next findITerm SI] $link_net
    dict set chains $number members [linsert $members $index+1 {*}$group]
}

# No chain may end on a synchronizer's first stage
dict for {number chain} $chains {
    set last [plain [[lindex [dict get $chain members] end] getName]]
    if {[regexp $scan_sync_first $last]} {
        error "barrier: chain $number ends on $last, a synchronizer's first stage"
    }
}

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------

set rerouted {}
foreach name [lsort [dict keys $touched_nets]] {
    set net [$block findNet $name]
    if {![signal_net $net]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
puts "barrier: [llength $rerouted] nets to route"

global_route -end_incremental -allow_congestion

detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $eco_dir/barrier_route_drc.rpt \
    -verbose 1

# The kit's technology LEF has no antenna rules, so none are expected
set antennas [check_antennas -report_file $eco_dir/barrier_antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route \
        -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer \
        -output_drc $eco_dir/barrier_route_drc.rpt \
        -verbose 1
    set antennas [check_antennas -report_file $eco_dir/barrier_antenna.rpt]
}

# -----------------------------------------------------------------------------
# Fill, supplies and checks
# -----------------------------------------------------------------------------

set filler_masters {}
foreach pattern $filler_patterns {
    set matches [lsort [lsearch -all -inline -glob [dict keys $approved] $pattern]]
    if {[llength $matches] == 0} {
        error "barrier: no approved cell matches $pattern"
    }
    lappend filler_masters {*}$matches
}
filler_placement -prefix BARRIER_FILL_ $filler_masters

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

check_placement -verbose

detailed_route -check_only -output_drc $eco_dir/barrier_drc.rpt
set router_violations [drt::detailed_route_num_drvs]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

write_db  $eco_dir/barrier.odb
write_def $eco_dir/barrier.def

set physical_masters {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $eco_dir/barrier.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Start cells in other places, and signal wires that changed without a
# change of pins
set moved {}
set added_fill {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_place $name]} {
        if {[dict get $start_place $name] ne [list [$inst getLocation] [$inst getOrient]]} {
            lappend moved [plain $name]
        }
    } elseif {[is_fill $inst]} {
        lappend added_fill [list [plain $name] [[$inst getMaster] getName]]
    }
}
set rewired {}
dict for {name length} $start_wires {
    if {[dict exists $touched_nets $name]} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [[$net getWire] getLength] != $length} {
        lappend rewired [plain $name]
    }
}
set unrouted [unrouted_nets]

set added_types {}
foreach inst $barrier_cells {
    dict incr added_types [[$inst getMaster] getName]
}

set channel [open $eco_dir/barrier_summary.rpt w]
puts $channel [format "%-44s %8s" item value]
puts $channel [format "%-44s %8d" "cells added" [llength $barrier_cells]]
puts $channel [format "%-44s %8d" "flops added" [dict size $barrier_flops]]
puts $channel [format "%-44s %8d" "fill cells removed" [llength $removed_fill]]
puts $channel [format "%-44s %8d" "fill cells added in the gaps" [llength $added_fill]]
puts $channel [format "%-44s %8d" "new cells moved in legalization" $legalized]
puts $channel [format "%-44s %8d" "start cells moved" [llength $moved]]
puts $channel [format "%-44s %8d" "nets rerouted (pins changed or new)" [llength $rerouted]]
puts $channel [format "%-44s %8d" "other nets whose wire length changed" [llength $rewired]]
puts $channel [format "%-44s %8d" "antenna violations" $antennas]
puts $channel [format "%-44s %8d" "router violations" $router_violations]
puts $channel [format "%-44s %8d" "signal nets without wires" [llength $unrouted]]
close $channel

set channel [open $eco_dir/barrier_cells.rpt w]
puts $channel "Cells added, by type"
puts $channel ""
puts $channel [format "%-24s %6s" type count]
foreach type [lsort [dict keys $added_types]] {
    puts $channel [format "%-24s %6d" $type [dict get $added_types $type]]
}
puts $channel ""
puts $channel [format "%-44s %-22s %10s %10s" instance type "x (um)" "y (um)"]
foreach inst $barrier_cells {
    lassign [$inst getLocation] x y
    puts $channel [format "%-44s %-22s %10.3f %10.3f" [plain [$inst getName]] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $channel ""
puts $channel "Fill cells removed under the new cells"
puts $channel ""
puts $channel [format "%-44s %-22s %10s %10s" instance type "x (um)" "y (um)"]
foreach entry $removed_fill {
    lassign $entry name type x y
    puts $channel [format "%-44s %-22s %10.3f %10.3f" $name $type [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $channel ""
puts $channel "Fill cells added in the gaps left beside the new cells"
puts $channel ""
foreach entry $added_fill {
    puts $channel [format "%-44s %-22s" {*}$entry]
}
puts $channel ""
puts $channel "Start cells moved: [llength $moved]"
foreach name $moved {
    puts $channel "  $name"
}
close $channel

set channel [open $eco_dir/barrier_nets.rpt w]
puts $channel "Nets rerouted: [llength $rerouted]"
foreach name $rerouted {
    puts $channel "  [plain $name]"
}
puts $channel ""
puts $channel "Other nets whose wire length the router changed: [llength $rewired]"
foreach name $rewired {
    puts $channel "  $name"
}
puts $channel ""
puts $channel "Signal nets without wires: [llength $unrouted]"
foreach name $unrouted {
    puts $channel "  [plain $name]"
}
close $channel

# Scan joins, and the chain report in the form that scan_stitch writes
set channel [open $eco_dir/barrier_scan.rpt w]
puts $channel [format "%-44s %-6s %5s %-10s %-30s %10s  %s" flop clock chain SE clock_net "added (um)" "between"]
dict for {name domain} $barrier_flops {
    lassign [dict get $scan_joins $name] number previous next enable cost
    puts $channel [format "%-44s %-6s %5d %-10s %-30s %10.1f  %s and %s" [plain $name] $domain $number \
        [plain $enable] [plain [dict get $clock_joins $name]] $cost $previous $next]
}
puts $channel ""
puts $channel [format "%-6s %-6s %8s %8s  %s" chain clock before after polarity]
dict for {number chain} $chains {
    set before [dict get $chain start]
    set after  [llength [dict get $chain members]]
    if {$before != $after} {
        set polarity [expr {($after - $before) % 2 ? "scan_out inverted against release 1.1" : "unchanged"}]
        puts $channel [format "%-6d %-6s %8d %8d  %s" $number [dict get $chain clock] $before $after $polarity]
    }
}
close $channel

set channel [open $eco_dir/scan_chains.rpt w]
foreach line $chain_lines {
    if {[string match #* $line]} {
        puts $channel $line
    }
}
dict for {number chain} $chains {
    set members [dict get $chain members]
    puts $channel [format "%d %s %d %s %s" $number [dict get $chain clock] [llength $members] \
        [plain [[lindex $members 0] getName]] [plain [[lindex $members end] getName]]]
}
close $channel

if {[llength $moved] > 0} {
    error "barrier: [llength $moved] start cells moved"
}
