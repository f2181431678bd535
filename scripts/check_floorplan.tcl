# =============================================================================
# check_floorplan.tcl   Placed design against floorplan and scan targets
# =============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

# Targets of the specification, which the flow's settings must keep
set target_aspect_ratio  1.4
set target_utilization   0.63
set target_top_layer     M7
set target_chain_length  300

set failures 0
set checks   0

proc result {ok item message} {
    incr ::checks
    if {$ok} {
        puts [format "PASS  %-22s %s" $item $message]
    } else {
        incr ::failures
        puts [format "FAIL  %-22s %s" $item $message]
    }
}

proc finish {} {
    puts "[expr {$::checks - $::failures}] passed, $::failures failed"
    exit [expr {$::failures > 0 || $::checks == 0 ? 1 : 0}]
}

proc plain_name {name} {
    string map {\\ "" / .} $name
}

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

foreach variable {CHECK_DEF PLATFORM_DIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        result 0 inputs "$variable is not set"
        finish
    }
}
set def_file $::env(CHECK_DEF)
if {![file readable $def_file]} {
    result 0 inputs "no layout at $def_file"
    finish
}

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL SRAM} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
    expr {$value / $::dbu}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set die  [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die  die_x0  die_y0  die_x1  die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

result [expr {$aspect_ratio == $target_aspect_ratio}] settings:outline \
    "aspect ratio $aspect_ratio, target $target_aspect_ratio"
result [expr {$core_utilization == $target_utilization}] settings:utilization \
    "starting utilization $core_utilization, target $target_utilization"
result [expr {$max_routing_layer eq $target_top_layer}] settings:layers \
    "top routing layer $max_routing_layer, target $target_top_layer"
result [expr {$scan_chain_max <= $target_chain_length}] settings:chains \
    "longest chain $scan_chain_max flops, target $target_chain_length"

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
result [expr {abs($ratio / $target_aspect_ratio - 1.0) <= 0.005}] outline \
    [format "die %.3f x %.3f um, ratio %.4f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $ratio]

set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] || [$master isEndCap]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# The outline may exceed the one from the utilization only where the macro
# columns set its height.
set column_fit 0.0
foreach {column side patterns} $macro_columns {
    set height 0.0
    foreach inst $macros {
        foreach {master_name pattern} $patterns {
            if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [plain_name [$inst getName]]]} {
                set height [expr {$height + [um [[$inst getMaster] getHeight]]}]
            }
        }
    }
    set column_fit [expr {max($column_fit, $height + $macro_halo + $row_min_width)}]
}
set column_bound [expr {$core_y1 - $core_y0 <= $column_fit + $vertical_grid}]
set low_ok [expr {$utilization >= $core_utilization - 0.02 || $column_bound}]
result [expr {$low_ok && $utilization <= $max_utilization}] utilization \
    [format "%.3f of the core (cells and taps %.1f um2, macros %.1f um2), allowed %.2f to %.2f%s" \
        $utilization $cell_area $macro_area [expr {$core_utilization - 0.02}] $max_utilization \
        [expr {$column_bound ? ", outline set by the macro columns" : ""}]]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set grid_dbu [expr {round([$tech getManufacturingGrid])}]
set macro_faults {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set name [plain_name [$inst getName]]
    lassign [$inst getLocation] lx ly
    if {$grid_dbu > 0 && ($lx % $grid_dbu || $ly % $grid_dbu)} {
        lappend macro_faults "$name off the manufacturing grid"
    }
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
        lappend macro_faults "$name outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$name is [$inst getPlacementStatus]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [box_um [[lindex $macros $i] getBBox]] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [box_um [[lindex $macros $j] getBBox]] bx0 by0 bx1 by1
        if {min($ax1, $bx1) - max($ax0, $bx0) > 1e-6 && min($ay1, $by1) - max($ay0, $by0) > 1e-6} {
            lappend macro_faults "[plain_name [[lindex $macros $i] getName]] overlaps [plain_name [[lindex $macros $j] getName]]"
        }
    }
}
result [expr {[llength $macro_faults] == 0}] macros:placement \
    [expr {[llength $macro_faults] ? [join [lrange $macro_faults 0 4] "; "] : "[llength $macros] macros fixed, on grid, inside the core, apart"}]

# Pins lie on the west edge in R0, and MY or R180 turns them east
proc pin_side {inst} {
    expr {[$inst getOrient] in {MY R180} ? "east" : [$inst getOrient] in {R0 MX} ? "west" : "turned"}
}

set placed_macros {}
set previous_x1 ""
set previous_channel ""
set previous_column ""
set region_x1 $core_x0
foreach {column side patterns} $macro_columns {
    set members {}
    foreach inst $macros {
        foreach {master_name pattern} $patterns {
            if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [plain_name [$inst getName]]]} {
                lappend members $inst
            }
        }
    }
    set faults {}
    if {[llength $members] != [dict get $column_counts $column]} {
        lappend faults "[llength $members] macros, [dict get $column_counts $column] expected"
    }
    set xs [lsort -unique -real [lmap inst $members {um [[$inst getBBox] xMin]}]]
    if {[llength $xs] > 1} {
        lappend faults "west edges at $xs"
    }
    foreach inst $members {
        if {[pin_side $inst] ne $side} {
            lappend faults "[plain_name [$inst getName]] is [$inst getOrient], pins [pin_side $inst]"
        }
        lappend placed_macros [$inst getName]
    }
    set x0 [lindex $xs 0]
    set x1 [tcl::mathfunc::max 0 {*}[lmap inst $members {um [[$inst getBBox] xMax]}]]
    set channel [dict get $column_channels $column]
    if {$previous_x1 ne "" && $x0 ne ""} {
        set gap [expr {$x0 - $previous_x1}]
        if {$channel eq $previous_channel} {
            if {abs($gap - $channel_width($channel)) > 0.001 || $gap - 2 * $macro_halo < $row_min_width} {
                lappend faults [format "channel %s is %.3f um wide, %.3f set" $channel $gap $channel_width($channel)]
            }
            set channel_box($channel) [list $previous_x1 $core_y0 $x0 $core_y1]
        } elseif {abs($gap) > 0.001} {
            lappend faults [format "%.3f um from column %s, which it must abut" $gap $previous_column]
        }
    } elseif {$x0 ne "" && abs($x0 - $core_x0) > 0.001} {
        lappend faults [format "%.3f um from the west core edge" [expr {$x0 - $core_x0}]]
    }
    result [expr {[llength $faults] == 0}] macros:$column \
        [expr {[llength $faults] ? [join $faults "; "] : "[llength $members] macros at x [format %.3f $x0], pins $side, channel $channel"}]
    set previous_x1 $x1
    set previous_channel $channel
    set previous_column $column
    set region_x1 [expr {max($region_x1, $x1)}]
}

# Lane register files east of the columns, lanes stacked south to north
set lanes {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $lane_macro && [regexp $lane_pattern [plain_name [$inst getName]] -> lane]} {
        lappend lanes [list $lane $inst]
        lappend placed_macros [$inst getName]
    }
}
set faults {}
if {[llength $lanes] != $lane_count} {
    lappend faults "[llength $lanes] lane register files, $lane_count expected"
}
set previous_y ""
foreach entry [lsort -integer -index 0 $lanes] {
    lassign $entry lane inst
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x0 - $region_x1 < $row_min_width + $macro_halo} {
        lappend faults [format "lane %d at x %.3f, within %.1f um of the columns" $lane $x0 [expr {$row_min_width + $macro_halo}]]
    }
    if {$previous_y ne "" && $y0 <= $previous_y} {
        lappend faults "lane $lane is not north of lane [expr {$lane - 1}]"
    }
    set previous_y $y0
}
result [expr {[llength $faults] == 0}] macros:lanes \
    [expr {[llength $faults] ? [join $faults "; "] : "$lane_count register files east of the columns, south to north"}]

# Queue register files at the north-east corner
set faults {}
set queue_x {}
foreach pattern $queue_patterns {
    set members [lmap inst $macros {
        if {[[$inst getMaster] getName] ne $queue_macro || ![regexp $pattern [plain_name [$inst getName]]]} continue
        set inst
    }]
    if {[llength $members] != 1} {
        lappend faults "[llength $members] register files match $pattern"
        continue
    }
    set inst [lindex $members 0]
    lappend placed_macros [$inst getName]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$core_y1 - $y1 > 0.27} {
        lappend faults [format "%s is %.3f um below the north edge" [plain_name [$inst getName]] [expr {$core_y1 - $y1}]]
    }
    if {$x0 < ($core_x0 + $core_x1) / 2.0} {
        lappend faults "[plain_name [$inst getName]] lies in the west half"
    }
    lappend queue_x $x1
}
if {[llength $queue_x] == [llength $queue_patterns] && abs($core_x1 - [lindex $queue_x end]) > 0.001} {
    lappend faults "the last queue is not in the corner"
}
result [expr {[llength $faults] == 0}] macros:queues \
    [expr {[llength $faults] ? [join $faults "; "] : "[llength $queue_patterns] register files at the north-east corner"}]

set loose [lmap inst $macros {
    if {[lsearch -exact $placed_macros [$inst getName]] >= 0} continue
    plain_name [$inst getName]
}]
result [expr {[llength $loose] == 0}] macros:known \
    [expr {[llength $loose] ? "not in the floorplan: [join [lrange $loose 0 4] {, }]" : "every macro has its place"}]

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# No cell and no row within the halo of a macro
set halo_faults 0
set first_fault ""
foreach inst $macros {
    lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
    set kx0 [expr {$mx0 - $macro_halo + 1e-6}]
    set ky0 [expr {$my0 - $macro_halo + 1e-6}]
    set kx1 [expr {$mx1 + $macro_halo - 1e-6}]
    set ky1 [expr {$my1 + $macro_halo - 1e-6}]
    foreach cell $cells {
        lassign [box_um [$cell getBBox]] x0 y0 x1 y1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
            incr halo_faults
            if {$first_fault eq ""} {
                set first_fault "[plain_name [$cell getName]] by [plain_name [$inst getName]]"
            }
        }
    }
}
result [expr {$halo_faults == 0}] keepouts:halos \
    [expr {$halo_faults ? "$halo_faults cells inside a macro halo, first $first_fault" : "no cell within $macro_halo um of a macro"}]

set short_rows 0
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    if {$x1 - $x0 < $row_min_width - 1e-6} {
        incr short_rows
    }
}
result [expr {$short_rows == 0}] keepouts:rows \
    [expr {$short_rows ? "$short_rows row pieces under $row_min_width um, which get no tap" : "[llength [$block getRows]] row pieces, none under $row_min_width um"}]

# Channels keep room for their own logic and the pin escapes
foreach channel [lsort [array names channel_box]] {
    lassign $channel_box($channel) x0 y0 x1 y1
    set x0 [expr {$x0 + $macro_halo}]
    set x1 [expr {$x1 - $macro_halo}]
    set used 0.0
    foreach cell $cells {
        lassign [box_um [$cell getBBox]] cx0 cy0 cx1 cy1
        set w [expr {min($cx1, $x1) - max($cx0, $x0)}]
        set h [expr {min($cy1, $y1) - max($cy0, $y0)}]
        if {$w > 0 && $h > 0} {
            set used [expr {$used + $w * $h}]
        }
    }
    set density [expr {100.0 * $used / (($x1 - $x0) * ($y1 - $y0))}]
    result [expr {$density <= $channel_density + 5.0}] keepouts:channel_$channel \
        [format "%.1f%% of channel %s is cells, at most %d%% + 5" $density $channel $channel_density]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set edge_of {}
set side_faults {}
set layer_faults {}
set loose_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    foreach {prefix side} $pin_sides {
        if {[string match "$prefix*" $name]} {
            set expected $side
            break
        }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend loose_pins $name
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getRoutingLevel] > [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
                lappend layer_faults "$name on [expr {$layer eq "NULL" ? "no layer" : [$layer getName]}]"
            }
            set side [expr {$x0 <= $die_x0 + 1e-6 ? "west" : $x1 >= $die_x1 - 1e-6 ? "east" :
                            $y0 <= $die_y0 + 1e-6 ? "south" : $y1 >= $die_y1 - 1e-6 ? "north" : "inside"}]
            if {$side ne $expected} {
                lappend side_faults "$name $side, $expected expected"
            } elseif {$name in $clock_pins && $y1 > $core_y0 + $clock_pin_span + 1e-6} {
                lappend side_faults [format "%s at y %.3f, above the south end of the east edge" $name $y1]
            }
        }
    }
}
result [expr {[llength $loose_pins] == 0}] pins:placed \
    [expr {[llength $loose_pins] ? "no pin for [join [lrange $loose_pins 0 4] {, }]" : "every port has a pin"}]
result [expr {[llength $side_faults] == 0}] pins:sides \
    [expr {[llength $side_faults] ? "[llength $side_faults] misplaced: [join [lrange $side_faults 0 4] {; }]" : "every prefix on its edge, clocks within $clock_pin_span um of the south-east corner"}]
result [expr {[llength $layer_faults] == 0}] pins:layers \
    [expr {[llength $layer_faults] ? "[join [lrange $layer_faults 0 4] {; }]" : "signal pins at or below $max_routing_layer"}]

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high_wires 0
set wired_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr wired_nets
    foreach box [$wire getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            incr high_wires
        }
    }
}
result [expr {$high_wires == 0}] layers:signals \
    [expr {$high_wires ? "$high_wires wire shapes above $max_routing_layer" : "$wired_nets routed signal nets, none above $max_routing_layer"}]

set supply_faults {}
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set layers {}
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    if {[lsort -unique $layers] ne [list $supply_pin_layer]} {
        lappend supply_faults "$net_name pins on [expr {[llength $layers] ? [lsort -unique $layers] : "nothing"}]"
    }
}
result [expr {[llength $supply_faults] == 0}] layers:supply \
    [expr {[llength $supply_faults] ? [join $supply_faults "; "] : "supply pins on $supply_pin_layer"}]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

proc is_flop {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# Port or first other cell that drives a net through buffers, inverters and
# clock gates, with the number of inversions on the way
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list none "" $inversions]
        }
        set master [[$driver getMaster] getName]
        if {![is_buffer $driver] && ![string match ICG* $master]} {
            return [list cell $master $inversions]
        }
        if {[string match INV* $master]} {
            incr inversions
        }
        set net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
        if {$net eq "NULL"} {
            return [list none "" $inversions]
        }
    }
    return [list none "" $inversions]
}

set plain_flops 0
set enable_faults 0
set scan_flops {}
foreach inst $cells {
    if {![is_flop $inst]} {
        continue
    }
    set name [plain_name [$inst getName]]
    if {[lindex [split $name .] 0] in $scan_excluded} {
        continue
    }
    if {![string match SDF* [[$inst getMaster] getName]]} {
        incr plain_flops
        continue
    }
    lappend scan_flops $inst
    set se [[$inst findITerm SE] getNet]
    set source [expr {$se eq "NULL" ? {none {} 0} : [source_of $se]}]
    if {[lrange $source 0 1] ne [list port $scan_enable_port] || [lindex $source 2] % 2} {
        if {$enable_faults == 0} {
            set first_fault "$name from [lrange $source 0 1]"
        }
        incr enable_faults
    }
}
result [expr {$plain_flops == 0}] scan:flops \
    [expr {$plain_flops ? "$plain_flops flops without scan outside [join $scan_excluded {, }]" : "[llength $scan_flops] scan flops"}]
result [expr {$enable_faults == 0}] scan:enable \
    [expr {$enable_faults ? "$enable_faults scan flops with SE not on $scan_enable_port, first $first_fault" : "every SE on $scan_enable_port"}]

# A design is taken as stitched once any SI is driven by something other
# than a tie cell
set stitched 0
foreach inst $scan_flops {
    set si [[$inst findITerm SI] getNet]
    if {$si ne "NULL" && [lindex [source_of $si] 1] ni {TIELOx1_ASAP7_75t_R TIELOx1_ASAP7_75t_L TIELOx1_ASAP7_75t_SL TIELOx1_ASAP7_75t_SRAM}} {
        set stitched 1
        break
    }
}

# Scan flop output that drives a net through buffers and pairs of inverters,
# or the input port behind it
proc chain_driver {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return [list pin $driver $inversions]
        }
        if {[string match INV* [[$inst getMaster] getName]]} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none "" $inversions]
}

# Clock nets have thousands of pins, so each is traced once
set clock_sources [dict create]

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return none
    }
    set name [$net getName]
    if {![dict exists $::clock_sources $name]} {
        dict set ::clock_sources $name [lindex [source_of $net] 1]
    }
    dict get $::clock_sources $name
}

if {!$stitched} {
    # Rule: unstitched chains fail only once the flow stitches them
    result [expr {!$scan_stitched}] scan:chains \
        [expr {$scan_stitched ? "not stitched, though the flow stitches the chains" : "not stitched; the flow stitches them at a later stage, so this is not yet a failure"}]
} else {
    # Chain clocks in port order
    set chain_clocks {}
    foreach {clock count} $scan_domains {
        lappend chain_clocks {*}[lrepeat $count $clock]
    }
    set port_count [llength [lmap term [$block getBTerms] {
        if {![string match {scan_out\[*\]} [$term getName]]} continue
        set term
    }]]

    # Each chain is followed back from scan_out[k] through QN to SI links
    set chain_faults {}
    set domain_faults {}
    set end_faults {}
    set owner [dict create]
    set shared 0
    set lengths {}
    set domain_flops [dict create]
    if {$port_count != [llength $chain_clocks]} {
        lappend chain_faults "$port_count scan_out ports, [llength $chain_clocks] chains set"
    }
    for {set chain 0} {$chain < $port_count} {incr chain} {
        set out_name "scan_out\[$chain\]"
        set in_name "scan_in\[$chain\]"
        set net [[$block findBTerm $out_name] getNet]
        set members {}
        while 1 {
            lassign [chain_driver $net] kind object inversions
            if {$inversions % 2} {
                lappend chain_faults "$out_name has an odd number of inverters after [llength $members] flops"
            }
            if {$kind eq "port"} {
                if {$object ne $in_name} {
                    lappend chain_faults "$out_name reaches $object, not $in_name"
                }
                break
            }
            if {$kind eq "none"} {
                set at [expr {[llength $members] ? "the SI of [plain_name [[lindex $members end] getName]]" : "the port"}]
                lappend chain_faults "$out_name stops at $at after [llength $members] flops"
                break
            }
            set inst [$object getInst]
            set pin [[$object getMTerm] getName]
            if {![string match SDF* [[$inst getMaster] getName]] || $pin ne "QN"} {
                lappend chain_faults "$out_name reaches [plain_name [$inst getName]]/$pin after [llength $members] flops"
                break
            }
            if {[dict exists $owner [$inst getName]]} {
                incr shared
                lappend chain_faults "$out_name runs into chain [dict get $owner [$inst getName]] at [plain_name [$inst getName]]"
                break
            }
            dict set owner [$inst getName] $chain
            lappend members $inst
            set net [[$inst findITerm SI] getNet]
        }
        lappend lengths [llength $members]
        if {[llength $members] == 0} {
            continue
        }

        set clocks [lmap inst $members {clock_of $inst}]
        foreach clock $clocks {
            dict incr domain_flops $clock
        }
        set clocks [lsort -unique $clocks]
        set expected [lindex $chain_clocks $chain]
        if {$clocks ne [list $expected]} {
            lappend domain_faults "chain $chain on [join $clocks {, }], $expected expected"
        }

        # The port end is the last flop that shifts
        set last [plain_name [[lindex $members 0] getName]]
        if {[regexp $scan_sync_first $last]} {
            lappend end_faults "chain $chain ends on $last"
        }
    }

    set loose [expr {[llength $scan_flops] - [dict size $owner]}]
    result [expr {[llength $chain_faults] == 0}] scan:chains \
        [expr {[llength $chain_faults] ? "[llength $chain_faults] faults: [join [lrange $chain_faults 0 4] {; }]" : "$port_count chains, each from scan_out\[k\] back to scan_in\[k\]"}]
    result [expr {$loose == 0 && $shared == 0}] scan:coverage \
        "[dict size $owner] of [llength $scan_flops] scan flops on a chain, $loose on none, $shared reached twice"
    set longest [tcl::mathfunc::max 0 {*}$lengths]
    result [expr {$longest <= $scan_chain_max}] scan:length \
        "longest chain $longest flops, shortest [tcl::mathfunc::min {*}$lengths], at most $scan_chain_max"
    set figures [join [lmap clock [dict keys $domain_flops] {
        format "%s %d flops" $clock [dict get $domain_flops $clock]
    }] ", "]
    result [expr {[llength $domain_faults] == 0}] scan:domains \
        [expr {[llength $domain_faults] ? [join [lrange $domain_faults 0 4] "; "] : "one clock per chain, chain 0 on [lindex $chain_clocks 0], $figures"}]
    result [expr {[llength $end_faults] == 0}] scan:ends \
        [expr {[llength $end_faults] ? [join [lrange $end_faults 0 4] "; "] : "no chain ends on a synchronizer's first stage"}]
}

finish
