# =============================================================================
# spare.tcl   Spare cells and port timing on the release 1.2 layout
# =============================================================================

set ::clock_tree_built 1
set input_stage barrier
source [file join [file dirname [info script]] .. flow setup.tcl]
read_sdc $::env(ECO_SDC)

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set eco_dir $::env(SPARE_RESULTS_DIR)
file mkdir $eco_dir

source [file join [file dirname [info script]] spare_groups.tcl]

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

proc touch {net} {
    dict set ::touched_nets [$net getName] 1
}

proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "spare: [plain [$inst getName]]/$pin has no net"
    }
    return [$iterm getNet]
}

proc register {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "spare: no register $name"
    }
    return $inst
}

proc drive_strength {master} {
    if {![regexp {x(\d+)(p(\d+))?_} $master -> whole - fraction]} {
        return 0
    }
    expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}
}

set touched_nets {}

# -----------------------------------------------------------------------------
# Start layout
# -----------------------------------------------------------------------------

set start_status {}
set start_place  {}
set start_master {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_place  [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    dict set start_master [$inst getName] [[$inst getMaster] getName]
}

set start_wires {}
foreach net [$block getNets] {
    if {[signal_net $net] && [$net getWire] ne "NULL"} {
        dict set start_wires [$net getName] [[$net getWire] getLength]
    }
}
puts "spare: start layout with [dict size $start_status] instances, [dict size $start_wires] routed signal nets"

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment
global_route -start_incremental

# -----------------------------------------------------------------------------
# Port registers and clock leaves
# -----------------------------------------------------------------------------

set leaf_patterns {
    hclk {^clknet_leaf_\d+_hclk$}
    clk  {^clknet_leaf_\d+_clock_tap_\d+_clk$}
}

proc leaf_domain {net} {
    if {$net eq "NULL"} {
        return ""
    }
    dict for {domain pattern} $::leaf_patterns {
        if {[regexp $pattern [$net getName]]} {
            return $domain
        }
    }
    return ""
}

# Registers and macros that a net reaches through logic, forward or back
proc cone_registers {net direction} {
    set found {}
    set seen [dict create [$net getName] 1]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {($direction eq "forward") == [$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                dict set found [$inst getName] $inst
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || ![signal_net $next] || [dict exists $seen [$next getName]]} {
                    continue
                }
                if {($direction eq "forward") != [$other isOutputSignal]} {
                    continue
                }
                dict set seen [$next getName] 1
                lappend queue $next
            }
        }
        if {[dict size $seen] > 50000} {
            error "spare: the cone of [$net getName] runs past 50000 nets"
        }
    }
    if {$direction eq "back"} {
        set ::output_cone_nets [dict merge $::output_cone_nets $seen]
        set ::last_cone_nets [dict keys $seen]
    }
    return [dict values $found]
}

# Registers that launch an output port, and registers that capture an
# input port. Clocks, resets and scan ports are left out.
set output_registers {}
set input_registers  {}
set output_cone_nets {}
set ahb_output_nets  {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(desc|res|ref|org|ahb)_} $name] || [$bterm getNet] eq "NULL"} {
        continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        foreach inst [cone_registers [$bterm getNet] back] {
            dict set output_registers [$inst getName] $inst
        }
        if {[string match ahb_* $name]} {
            lappend ahb_output_nets {*}$::last_cone_nets
        }
    } else {
        foreach inst [cone_registers [$bterm getNet] forward] {
            dict set input_registers [$inst getName] $inst
        }
    }
}

set output_leaves {}
set input_leaves  {}
foreach {registers leaves} {output_registers output_leaves input_registers input_leaves} {
    foreach inst [dict values [set $registers]] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} {
            continue
        }
        set net [$clock_pin getNet]
        if {[leaf_domain $net] ne ""} {
            dict set $leaves [$net getName] 1
        }
    }
}
puts "spare: [dict size $output_registers] output and [dict size $input_registers] input port registers\
    on [dict size $output_leaves] and [dict size $input_leaves] ungated leaves"

# Sinks of every ungated leaf by domain, as {centre net}, and those of the
# hclk leaves that launch no output
set leaf_sinks {}
set quiet_hclk {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    set domain [leaf_domain $net]
    if {$domain eq ""} {
        continue
    }
    set sink [list [center $inst] $net]
    dict lappend leaf_sinks $domain $sink
    if {$domain eq "hclk" && ![dict exists $output_leaves [$net getName]]} {
        lappend quiet_hclk $sink
    }
}

# A leaf that may take spare flops: of the domain, and clocking no register
# that launches an output, nor on clk one that captures an input
proc quiet_leaf {net domain} {
    if {[leaf_domain $net] ne $domain || [dict exists $::output_leaves [$net getName]]} {
        return 0
    }
    expr {$domain eq "hclk" || ![dict exists $::input_leaves [$net getName]]}
}

# Net of the sink nearest a point among the given sinks, as {centre net}
proc nearest_net {point sinks} {
    set best ""
    set best_distance inf
    foreach sink $sinks {
        set gap [distance $point [lindex $sink 0]]
        if {$gap < $best_distance} {
            set best_distance $gap
            set best [lindex $sink 1]
        }
    }
    if {$best eq ""} {
        error "spare: no leaf to join"
    }
    return $best
}

# =============================================================================
# Port timing taken back from release 1.2
# =============================================================================

set port_changes {}

# hclk flops of release 1.2 off the response registers' leaves. With every
# hclk leaf holding an input register, they take the nearest leaf that
# launches no output.
set barrier_hclk_flops {
    {u_ctrl.u_ahb.control_phase$_SDFF_PP0_}
    {u_ctrl.u_ahb.hold$_DFFE_PP_}
    {u_ctrl.u_ahb.hold_send$_DFFE_PP_}
    {u_ctrl.u_status_sync.meta\[2\]$_DFF_P_}
    {u_ctrl.u_status_sync.meta\[3\]$_DFF_P_}
    {u_ctrl.u_status_sync.q\[2\]$_DFF_P_}
    {u_ctrl.u_status_sync.q\[3\]$_DFF_P_}
}
foreach name $barrier_hclk_flops {
    set inst [register $name]
    set old [pin_net $inst CLK]
    if {[leaf_domain $old] ne "hclk"} {
        error "spare: [plain $name] is not on an ungated hclk leaf"
    }
    if {![dict exists $output_leaves [$old getName]]} {
        continue
    }
    set leaf [nearest_net [center $inst] $quiet_hclk]
    attach [$inst findITerm CLK] $leaf
    lappend port_changes [list [plain $name] CLK [$old getName] [$leaf getName]]
}

# The barrier's engine reset term reads the reset distribution instead of
# the synchronizer's QN and ~scan_mode, whose loads are then as in release
# 1.1. Both its inputs take rst, which already holds ~scan_mode, so the NAND2
# keeps its function.
set rst_flop  [register {u_rst_sync.rst_out_n$_DFF_P_}]
set rst_term  [register barrier_rst_n]
set rst_qn    [pin_net $rst_flop QN]
set scan_mode_n [pin_net $rst_term B]
if {[pin_net $rst_term A] ne $rst_qn} {
    error "spare: barrier_rst_n does not read the synchronizer's QN"
}
set start_gate ""
foreach iterm [$rst_qn getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $rst_flop && $inst ne $rst_term} {
        lappend start_gate $iterm
    }
}
if {[llength $start_gate] != 1} {
    error "spare: the synchronizer's QN has [llength $start_gate] loads beside barrier_rst_n, not one"
}
set start_gate [[lindex $start_gate 0] getInst]
if {![string match NAND2x* [[$start_gate getMaster] getName]]} {
    error "spare: the reset distribution starts with [[$start_gate getMaster] getName], not a NAND2"
}
set other_pin [expr {[[pin_net $start_gate A] getName] eq [$rst_qn getName] ? "B" : "A"}]
if {[pin_net $start_gate $other_pin] ne $scan_mode_n} {
    error "spare: the reset distribution's NAND2 does not read ~scan_mode"
}

# The nearest net of the distribution's buffers and inverters that carries
# rst and reaches no output port. Its first nets all reach the ready and
# result ports.
set rst_source ""
set rst_gap inf
set queue [list [list [pin_net $start_gate Y] 0]]
set seen {}
while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]] || [dict size $seen] > 200} {
        continue
    }
    dict set seen [$net getName] 1
    if {$inverted && ![dict exists $output_cone_nets [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gap [distance [center [$iterm getInst]] [center $rst_term]]
                if {$gap < $rst_gap} {
                    set rst_gap $gap
                    set rst_source [$iterm getInst]
                }
            }
        }
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal] || ![regexp {^(INV|BUF)x} $master]} {
            continue
        }
        lappend queue [list [pin_net [$iterm getInst] Y] [expr {$inverted ^ [string match INV* $master]}]]
    }
}
if {$rst_source eq ""} {
    error "spare: no net of the reset distribution carries rst and reaches no output"
}
set rst_net [pin_net $rst_source Y]
attach [$rst_term findITerm A] $rst_net
attach [$rst_term findITerm B] $rst_net
lappend port_changes [list barrier_rst_n A [$rst_qn getName] [$rst_net getName]]
lappend port_changes [list barrier_rst_n B [$scan_mode_n getName] [$rst_net getName]]

# The held term's inverter reads desc_hold's QN through the hold buffer that
# already stands on that net, because the QN also reaches desc_ready and the
# inverter stands 25 um away
set desc_hold_flop [register {u_ctrl.u_table.desc_hold$_DFFE_PP_}]
set held_inverter  [register barrier_desc_hold]
set desc_hold_qn   [pin_net $desc_hold_flop QN]
if {[pin_net $held_inverter A] ne $desc_hold_qn} {
    error "spare: barrier_desc_hold does not read desc_hold's QN"
}
set hold_buffers {}
foreach iterm [$desc_hold_qn getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
        lappend hold_buffers $inst
    }
}
if {[llength $hold_buffers] != 1} {
    error "spare: desc_hold's QN has [llength $hold_buffers] buffer loads, not one"
}
set desc_hold_copy [pin_net [lindex $hold_buffers 0] Y]
attach [$held_inverter findITerm A] $desc_hold_copy
lappend port_changes [list barrier_desc_hold A [$desc_hold_qn getName] [$desc_hold_copy getName]]
set port_cells {}

# =============================================================================
# Spare groups
# =============================================================================

# -----------------------------------------------------------------------------
# Free sites under fill
# -----------------------------------------------------------------------------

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

proc place_at {inst target} {
    set master [$inst getMaster]
    set spot [free_spot $target [$master getWidth] [$master getHeight]]
    if {$spot eq ""} {
        error "spare: no free sites for [plain [$inst getName]]"
    }
    lassign $spot x y
    claim $x $y [$master getWidth]
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Group sites
# -----------------------------------------------------------------------------

# Row area of each grid tile, taken as its standard cells and fill, and the
# centre of its free sites
set core  [$block getCoreArea]
set pitch [expr {round($grid_pitch * $dbu)}]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($pitch)))}]
set rows    [expr {int(ceil(([$core yMax] - [$core yMin]) / double($pitch)))}]
set tile_rows {}
set tile_free {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    lassign [center $inst] x y
    set tile [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    dict set tile_rows $tile [expr {[dict exists $tile_rows $tile] ? [dict get $tile_rows $tile] + $area : $area}]
    if {[is_fill $inst]} {
        lassign [expr {[dict exists $tile_free $tile] ? [dict get $tile_free $tile] : {0 0 0}}] sum_x sum_y sum_area
        dict set tile_free $tile [list [expr {$sum_x + $x * $area}] [expr {$sum_y + $y * $area}] [expr {$sum_area + $area}]]
    }
}

set groups {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set tile [list $column $row]
        if {![dict exists $tile_rows $tile] || [dict get $tile_rows $tile] < $grid_min_rows
                || ![dict exists $tile_free $tile]} {
            continue
        }
        lassign [dict get $tile_free $tile] sum_x sum_y sum_area
        set anchor [list [expr {round($sum_x / $sum_area)}] [expr {round($sum_y / $sum_area)}]]
        lappend groups [format "g%02d%02d" $column $row] $anchor $grid_group ""
    }
}
set grid_count [expr {[llength $groups] / 4}]

foreach {name pattern domain content} $dense_anchors {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential] && [regexp $pattern [plain [$inst getName]]]} {
            lassign [center $inst] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        error "spare: no register matches the $name group's pattern"
    }
    lappend groups $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] [set $content] $domain
}
puts "spare: $grid_count grid groups of $columns x $rows tiles and [expr {[llength $dense_anchors] / 4}] dense groups"

# A trial builds one named group alone
if {[info exists ::env(SPARE_TRIAL_GROUP)]} {
    set kept {}
    foreach {group anchor content domain} $groups {
        if {$group eq $::env(SPARE_TRIAL_GROUP)} {
            lappend kept $group $anchor $content $domain
        }
    }
    if {[llength $kept] == 0} {
        error "spare: no group $::env(SPARE_TRIAL_GROUP) to try"
    }
    set groups $kept
    set rebalance_registers {}
}

# Clock of a grid group: that of the nearest register on a leaf that the
# group's flops may join
proc group_domain {anchor} {
    set best ""
    set best_distance inf
    dict for {domain sinks} $::leaf_sinks {
        foreach sink $sinks {
            if {![quiet_leaf [lindex $sink 1] $domain]} {
                continue
            }
            set gap [distance $anchor [lindex $sink 0]]
            if {$gap < $best_distance} {
                set best_distance $gap
                set best $domain
            }
        }
    }
    return $best
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

set spare_cells {}
set spare_flops {}
set group_info  {}
set rebalanced  {}
foreach {group anchor content domain} $groups {
    if {$domain eq ""} {
        set domain [group_domain $anchor]
    }
    set members {}
    foreach {kind count} $content {
        set master_name [lindex [dict get $spare_masters $kind] 0]
        if {![dict exists $approved $master_name]} {
            error "spare: $master_name is not on the approved list"
        }
        set master [$db findMaster $master_name]
        for {set index 1} {$index <= $count} {incr index} {
            set name [expr {$count == 1 ? "spare_${group}_$kind" : "spare_${group}_$kind$index"}]
            set inst [odb::dbInst_create $block $master $name]
            if {$inst eq "NULL"} {
                error "spare: cannot create $name"
            }
            lappend members [list $kind $inst]
            lappend spare_cells $inst
            if {$kind eq "flop"} {
                dict set spare_flops [$inst getName] [list $group $domain]
            }
        }
    }
    dict set group_info $group [dict create anchor $anchor domain $domain members $members]
}
puts "spare: [llength $spare_cells] spare cells, [dict size $spare_flops] of them flops"

# The grid groups nearest each rebalanced register hang their flops on its
# leaf, whose arrival then rises against the mean that the spare flops
# raised
foreach {name count} $rebalance_registers {
    set inst [register $name]
    set leaf [pin_net $inst CLK]
    set ranked {}
    dict for {group info} $group_info {
        if {[string match g* $group] && ![dict exists $info leaf]} {
            lappend ranked [list [distance [dict get $info anchor] [center $inst]] $group]
        }
    }
    foreach entry [lrange [lsort -integer -index 0 $ranked] 0 $count-1] {
        dict set group_info [lindex $entry 1] leaf [$leaf getName]
        lappend rebalanced [list [lindex $entry 1] [$leaf getName] [expr {[lindex $entry 0] / double($dbu)}]]
    }
}

# Each group's flops take the scan enable through a buffer of their own,
# fed from the enable net of the nearest start flop. Joined straight to the
# enable net of their chain neighbour, they pushed 139 enable pins over the
# slew limit at SS (0.49 ns against 0.32).
set enable_sources {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm SE]
    if {[[$inst getMaster] isSequential] && $pin ne "NULL" && [signal_net [$pin getNet]]} {
        lappend enable_sources [list [center $inst] [$pin getNet]]
    }
}
set enable_buffers {}
dict for {group info} $group_info {
    set source [nearest_net [dict get $info anchor] $enable_sources]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_enable_$group]
    set net [odb::dbNet_create $block scan_enable_${group}_out]
    attach [$buffer findITerm A] $source
    attach [$buffer findITerm Y] $net
    dict set group_info $group enable $net
    lappend enable_buffers $buffer
    lappend port_cells [list $buffer [dict get $info anchor]]
}

# Flops first, because they need the widest runs, then the rest of each
# group, and the port and enable cells beside their flops
foreach pass {flop other} {
    dict for {group info} $group_info {
        foreach member [dict get $info members] {
            lassign $member kind inst
            if {($kind eq "flop") == ($pass eq "flop")} {
                place_at $inst [dict get $info anchor]
            }
        }
    }
}
foreach entry $port_cells {
    lassign $entry inst anchor
    if {[llength $anchor] != 2} {
        set anchor [center $anchor]
    }
    place_at $inst $anchor
}
puts "spare: [llength $removed_fill] fill cells removed under the new cells"

set new_cells [concat $spare_cells [lmap entry $port_cells {lindex $entry 0}]]
set is_new {}
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}

# Legalization moves new cells only
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set placed_at {}
foreach inst $new_cells {
    dict set placed_at [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
}
set legalized 0
foreach inst $new_cells {
    if {[$inst getLocation] ne [dict get $placed_at [$inst getName]]} {
        incr legalized
    }
}
puts "spare: $legalized new cells moved in legalization"

# -----------------------------------------------------------------------------
# Ties
# -----------------------------------------------------------------------------

dict for {group info} $group_info {
    set tie_nets {}
    foreach member [dict get $info members] {
        lassign $member kind inst
        if {$kind in {tiehi tielo}} {
            set net [odb::dbNet_create $block spare_${group}_${kind}_out]
            set pin [expr {$kind eq "tiehi" ? "H" : "L"}]
            attach [$inst findITerm $pin] $net
            dict set tie_nets [expr {$kind eq "tiehi" ? "high" : "low"}] $net
        }
    }
    foreach member [dict get $info members] {
        lassign $member kind inst
        set tie [lindex [dict get $spare_masters $kind] 1]
        if {$tie eq "-"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $pin in {CLK SE SI}} {
                continue
            }
            set level [expr {$kind eq "flop" ? "low" : $tie}]
            attach $iterm [dict get $tie_nets $level]
        }
    }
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
        error "spare: the scan output of [plain [$inst getName]] reaches [llength $found] SI pins or ports"
    }
    return [lindex $found 0]
}

set channel [open $::env(SPARE_START_CHAINS) r]
set chain_lines [split [read $channel] "\n"]
close $channel

set chains {}
set quiet_names {}
set open_names  {}
set gated_names {}
foreach line $chain_lines {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line number clock length first last
    set inst [$block findInst $first]
    if {$inst eq "NULL"} {
        error "spare: chain $number starts at $first, which is not in the layout"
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
        error "spare: chain $number holds [llength $members] flops up to [plain [[lindex $members end] getName]], the report $length up to $last"
    }
    set leaves [lmap member $members {
        set net [[$member findITerm CLK] getNet]
        if {[quiet_leaf $net $clock]} {
            dict set quiet_names [$net getName] 1
        }
        if {[leaf_domain $net] eq $clock && ![dict exists $output_leaves [$net getName]]} {
            dict set open_names [$net getName] 1
        }
        if {$clock eq "clk" && [regexp {^clknet_leaf_\d+__\d+_$} [$net getName]]} {
            dict set gated_names [$net getName] 1
        }
        $net getName
    }]
    dict set chains $number [dict create clock $clock members $members start $length \
        centers [lmap member $members {center $member}] leaves $leaves]
}

# Each group's flops go as one run between two neighbours of a chain of
# their clock that share a leaf clocking no port register, at the place
# that lengthens the chain least. The run takes that leaf, and its group's
# scan enable. A spare flop on another leaf than its neighbours
# missed hold on its SI by up to 30 ps at SS. Where no such place adds less
# than 20 um of chain, a leaf that captures an input may serve too, and then
# a gated leaf, because runs that went up to 250 um for an ungated leaf
# broke the 60 ps clock slew limit at TT. Above the window macros the
# nearest ungated register stands 30 to 67 um away from the groups. A clk leaf takes one group's run, since six runs on one leaf
# broke it too. The five hclk leaves take several. Chains stay at most 285 long, under the 300 of the
# specification.
set chain_limit 285
set link_reach  [expr {20 * $dbu}]
set leaves_taken {}
set scan_joins  {}
set clock_joins {}
dict for {group info} $group_info {
    set run {}
    foreach member [dict get $info members] {
        if {[lindex $member 0] eq "flop"} {
            lappend run [lindex $member 1]
        }
    }
    set domain [dict get $info domain]
    set first [center [lindex $run 0]]
    set last  [center [lindex $run end]]
    set best ""
    set best_cost inf
    foreach allowed [list quiet_names open_names gated_names] {
        if {$best_cost <= $link_reach} {
            break
        }
        dict for {number chain} $chains {
            set centers [dict get $chain centers]
            set leaves  [dict get $chain leaves]
            if {[dict get $chain clock] ne $domain || [llength $centers] + [llength $run] > $chain_limit} {
                continue
            }
            for {set index 0} {$index < [llength $centers] - 1} {incr index} {
                set leaf [lindex $leaves $index]
                if {$leaf ne [lindex $leaves $index+1]} {
                    continue
                }
                if {[dict exists $info leaf] ? $leaf ne [dict get $info leaf] : ![dict exists [set $allowed] $leaf]} {
                    continue
                }
                if {$domain eq "clk" && [dict exists $leaves_taken $leaf] && ![dict exists $info leaf]} {
                    continue
                }
                set before [lindex $centers $index]
                set after  [lindex $centers $index+1]
                set cost [expr {[distance $before $first] + [distance $last $after] - [distance $before $after]}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $number $index]
                }
            }
        }
    }
    if {$best eq ""} {
        error "spare: no $domain chain takes group $group"
    }

    lassign $best number index
    set members  [dict get $chains $number members]
    set previous [lindex $members $index]
    set next     [lindex $members $index+1]
    set enable   [dict get $info enable]
    set link_net [pin_net $next SI]
    set leaf     [pin_net $previous CLK]
    dict set leaves_taken [$leaf getName] $group
    foreach inst $run {
        attach [$inst findITerm CLK] $leaf
        dict set clock_joins [$inst getName] [$leaf getName]
        attach [$inst findITerm SI] $link_net
        attach [$inst findITerm SE] $enable
        set qn [odb::dbNet_create $block "[plain [$inst getName]]_qn"]
        attach [$inst findITerm QN] $qn
        set link_net $qn
        dict set scan_joins [$inst getName] [list $number [plain [$previous getName]] [plain [$next getName]] \
            [expr {$best_cost / double($dbu)}]]
    }
    attach [$next findITerm SI] $link_net
    dict set chains $number members [linsert $members $index+1 {*}$run]
    dict set chains $number centers [linsert [dict get $chains $number centers] $index+1 \
        {*}[lmap inst $run {center $inst}]]
    dict set chains $number leaves [linsert [dict get $chains $number leaves] $index+1 \
        {*}[lmap inst $run {$leaf getName}]]
}

# No chain may end on a synchronizer's first stage
dict for {number chain} $chains {
    set last [plain [[lindex [dict get $chain members] end] getName]]
    if {[regexp $scan_sync_first $last]} {
        error "spare: chain $number ends on $last, a synchronizer's first stage"
    }
}

# Spares keep their place and pins through any later repair
foreach inst $spare_cells {
    $inst setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------

# The AHB response wires are laid again beside release 1.2's wires, which
# were routed after them and couple onto them
foreach name [lsort -unique $ahb_output_nets] {
    set net [$block findNet $name]
    if {[signal_net $net] && [$net getWire] ne "NULL"} {
        touch $net
    }
}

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
puts "spare: [llength $rerouted] nets to route"

global_route -end_incremental -allow_congestion

detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $eco_dir/spare_route_drc.rpt \
    -verbose 1

set antennas [check_antennas -report_file $eco_dir/spare_antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route \
        -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer \
        -output_drc $eco_dir/spare_route_drc.rpt \
        -verbose 1
    set antennas [check_antennas -report_file $eco_dir/spare_antenna.rpt]
}

# -----------------------------------------------------------------------------
# Fill, supplies and checks
# -----------------------------------------------------------------------------

set filler_masters {}
foreach pattern $filler_patterns {
    set matches [lsort [lsearch -all -inline -glob [dict keys $approved] $pattern]]
    if {[llength $matches] == 0} {
        error "spare: no approved cell matches $pattern"
    }
    lappend filler_masters {*}$matches
}
filler_placement -prefix SPARE_FILL_ $filler_masters

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

check_placement -verbose

detailed_route -check_only -output_drc $eco_dir/spare_drc.rpt
set router_violations [drt::detailed_route_num_drvs]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

write_db  $eco_dir/spare.odb
write_def $eco_dir/spare.def

set physical_masters {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $eco_dir/spare.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set moved {}
set resized {}
set added_fill {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_place $name]} {
        if {[dict get $start_place $name] ne [list [$inst getLocation] [$inst getOrient]]} {
            lappend moved [plain $name]
        }
        if {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
            lappend resized [plain $name]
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
foreach inst $spare_cells {
    dict incr added_types [[$inst getMaster] getName]
}

set channel [open $eco_dir/spare_summary.rpt w]
puts $channel [format "%-44s %8s" item value]
set grid_built [llength [lsearch -all -regexp [dict keys $group_info] {^g\d{4}$}]]
puts $channel [format "%-44s %8d" "grid groups" $grid_built]
puts $channel [format "%-44s %8d" "dense groups" [expr {[dict size $group_info] - $grid_built}]]
puts $channel [format "%-44s %8d" "spare cells added" [llength $spare_cells]]
puts $channel [format "%-44s %8d" "spare flops added" [dict size $spare_flops]]
puts $channel [format "%-44s %8d" "scan enable buffers added" [llength $enable_buffers]]
puts $channel [format "%-44s %8d" "cells added" [llength $new_cells]]
puts $channel [format "%-44s %8d" "pins moved for port timing" [llength $port_changes]]
puts $channel [format "%-44s %8d" "fill cells removed" [llength $removed_fill]]
puts $channel [format "%-44s %8d" "fill cells added in the gaps" [llength $added_fill]]
puts $channel [format "%-44s %8d" "new cells moved in legalization" $legalized]
puts $channel [format "%-44s %8d" "start cells moved" [llength $moved]]
puts $channel [format "%-44s %8d" "start cells resized" [llength $resized]]
puts $channel [format "%-44s %8d" "nets rerouted (pins changed or new)" [llength $rerouted]]
puts $channel [format "%-44s %8d" "other nets whose wire length changed" [llength $rewired]]
puts $channel [format "%-44s %8d" "antenna violations" $antennas]
puts $channel [format "%-44s %8d" "router violations" $router_violations]
puts $channel [format "%-44s %8d" "signal nets without wires" [llength $unrouted]]
close $channel

# One line a spare: the plan check and the revision read this list
set channel [open $eco_dir/spare_cells.rpt w]
puts $channel "# Spare cells of the tape-out database: name, group, kind, master, clock, x and y of the centre (um)"
dict for {group info} $group_info {
    foreach member [dict get $info members] {
        lassign $member kind inst
        lassign [center $inst] x y
        puts $channel [format "%-28s %-8s %-6s %-24s %-5s %9.3f %9.3f" [plain [$inst getName]] $group $kind \
            [[$inst getMaster] getName] [dict get $info domain] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
close $channel

set channel [open $eco_dir/spare_types.rpt w]
puts $channel [format "%-24s %6s" type count]
foreach type [lsort [dict keys $added_types]] {
    puts $channel [format "%-24s %6d" $type [dict get $added_types $type]]
}
puts $channel ""
puts $channel "Port timing changes: pin, old net, new net"
foreach change $port_changes {
    puts $channel [format "  %-40s %-4s %-28s %s" {*}$change]
}
puts $channel ""
puts $channel "Grid groups whose flops rebalance a leaf: group, leaf, distance (um)"
foreach entry $rebalanced {
    puts $channel [format "  %-10s %-36s %8.1f" {*}$entry]
}
puts $channel ""
puts $channel "Start cells moved: [llength $moved]"
foreach name $moved {
    puts $channel "  $name"
}
puts $channel "Start cells resized: [llength $resized]"
foreach name $resized {
    puts $channel "  $name"
}
close $channel

set channel [open $eco_dir/spare_nets.rpt w]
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

set channel [open $eco_dir/spare_scan.rpt w]
puts $channel [format "%-28s %-6s %5s %-30s %10s  %s" flop clock chain clock_net "added (um)" "between"]
dict for {name entry} $spare_flops {
    lassign [dict get $scan_joins $name] number previous next cost
    puts $channel [format "%-28s %-6s %5d %-30s %10.1f  %s and %s" [plain $name] [lindex $entry 1] $number \
        [plain [dict get $clock_joins $name]] $cost $previous $next]
}
puts $channel ""
puts $channel [format "%-6s %-6s %8s %8s  %s" chain clock before after polarity]
dict for {number chain} $chains {
    set before [dict get $chain start]
    set after  [llength [dict get $chain members]]
    if {$before != $after} {
        set polarity [expr {($after - $before) % 2 ? "scan_out inverted against release 1.2" : "unchanged"}]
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
    error "spare: [llength $moved] start cells moved"
}
