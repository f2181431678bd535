# =============================================================================
# floorplan.tcl   Outline, macro columns, taps and pins
# =============================================================================

set input_stage ""
source [file join [file dirname [info script]] setup.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain_name {inst} {
    string map {\\ "" / .} [$inst getName]
}

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# -----------------------------------------------------------------------------
# Cell and macro area
# -----------------------------------------------------------------------------

# Flops count at the size of their scan twin, which replaces them later
set cell_area  0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
        continue
    }
    set name [plain_name $inst]
    set excluded [expr {[lindex [split $name .] 0] in $scan_excluded}]
    if {!$excluded && [regsub {^DFFHQN(x\d+_)} [$master getName] {SDFH\1} twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            error "floorplan: no scan twin $twin_name for [$master getName]"
        }
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The die is aspect_ratio times as wide as it is high. With the margin m and
# the core height h, the core area is (aspect_ratio h + (aspect_ratio - 1) 2 m) h.
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set slope [expr {($aspect_ratio - 1.0) * 2.0 * $core_margin}]
set core_height [expr {(-$slope + sqrt($slope * $slope + 4.0 * $aspect_ratio * $core_target)) / (2.0 * $aspect_ratio)}]

# The tallest column needs a row strip above it that can hold taps
set instance_names [lmap inst [$block getInsts] {plain_name $inst}]
set column_height 0.0
foreach {column side patterns} $macro_columns {
    set height 0.0
    foreach {master_name pattern} $patterns {
        set master [$db findMaster $master_name]
        set count [llength [lsearch -all -regexp $instance_names $pattern]]
        set height [expr {$height + $count * ([$master getHeight] / double($dbu) + $macro_stack_gap)}]
    }
    set column_height [expr {max($column_height, $height)}]
}
set fit_height [expr {$column_height + $macro_halo + $row_min_width}]
if {$core_height < $fit_height} {
    puts [format "floorplan: core height %.1f um raised to %.1f um to fit the macro columns" \
        $core_height $fit_height]
    set core_height $fit_height
}

set core_height [snap $core_height $vertical_grid]
set die_height  [expr {$core_height + 2 * $core_margin}]
set die_width   [snap [expr {$aspect_ratio * $die_height}] $horizontal_grid]
set core_width  [expr {$die_width - 2 * $core_margin}]

# From RTL freeze on the outline stays as frozen, and the outline that the
# netlist would give is only reported
if {[llength $frozen_die] == 2} {
    puts [format "floorplan: the netlist gives a die of %.3f x %.3f um, frozen at %.3f x %.3f um" \
        $die_width $die_height {*}$frozen_die]
    lassign $frozen_die die_width die_height
    set core_width  [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]

puts [format "floorplan: cells %.1f um2 (scan), macros %.1f um2 in %d, target utilization %.2f" \
    $cell_area $macro_area $macro_count $core_utilization]
puts [format "floorplan: die %.3f x %.3f um (ratio %.4f), core %.3f x %.3f um, utilization %.3f" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

# -----------------------------------------------------------------------------
# Macro columns
# -----------------------------------------------------------------------------

proc find_macros {master_name pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [plain_name $inst]
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern $name -> index]} {
            lappend found [list $index $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan:   %-48s %-18s %8.3f %8.3f %s" [plain_name $inst] \
        [[$inst getMaster] getName] $x $y $orientation]
}

set x $core_x0
set previous_channel ""
set placed {}
foreach {column side patterns} $macro_columns {
    set channel [dict get $column_channels $column]
    if {$channel eq $previous_channel} {
        set channel_x0($channel) $x
        set x [expr {$x + $channel_width($channel)}]
    }
    set orientation [expr {$side eq "east" ? "MY" : "R0"}]

    set members {}
    foreach {master_name pattern} $patterns {
        lappend members {*}[find_macros $master_name $pattern]
    }
    if {[llength $members] != [dict get $column_counts $column]} {
        error "floorplan: column $column holds [llength $members] macros, [dict get $column_counts $column] expected"
    }

    puts "floorplan: column $column, pins $side, channel $channel"
    set y $core_y0
    set width 0.0
    foreach inst $members {
        set master [$inst getMaster]
        put_macro $inst $x $y $orientation
        lappend placed [$inst getName]
        set y [expr {$y + [$master getHeight] / double($dbu) + $macro_stack_gap}]
        set width [expr {max($width, [$master getWidth] / double($dbu))}]
    }
    set x [expr {$x + $width}]
    set previous_channel $channel
}
set macro_region_x1 $x

# H-to-V register files, one in the middle of each lane band
set lanes [find_macros $lane_macro $lane_pattern]
if {[llength $lanes] != $lane_count} {
    error "floorplan: [llength $lanes] lane register files found, $lane_count expected"
}
puts "floorplan: lane register files"
set band [expr {$core_height / $lane_count}]
set lane 0
foreach inst $lanes {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [snap [expr {$core_y0 + $band * ($lane + 0.5) - $height / 2.0}] $vertical_grid]
    put_macro $inst [expr {$macro_region_x1 + $lane_offset}] $y R0
    lappend placed [$inst getName]
    incr lane
}

# Queue register files against the north edge, the result queue in the
# corner. Their height is no multiple of the M4 pitch, so they stand a few
# nanometres below the edge with their pins on tracks.
puts "floorplan: queue register files"
set x $core_x1
foreach pattern [lreverse $queue_patterns] {
    set members [find_macros $queue_macro $pattern]
    if {[llength $members] != 1} {
        error "floorplan: [llength $members] register files match $pattern, 1 expected"
    }
    set inst [lindex $members 0]
    set master [$inst getMaster]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {$x - $width}]
    set y [expr {floor(($core_y1 - $height) / $track_pitch) * $track_pitch}]
    put_macro $inst $x $y R0
    lappend placed [$inst getName]
    set x [expr {$x - $queue_gap}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch -exact $placed [$inst getName]] < 0} {
        error "floorplan: macro [plain_name $inst] has no place in the floorplan"
    }
}

# -----------------------------------------------------------------------------
# Channel blockages
# -----------------------------------------------------------------------------

# The channels keep room for their own logic and the macro pin escapes, so
# the placer may fill them only partly.
foreach channel [lsort [array names channel_width]] {
    set x0 [expr {$channel_x0($channel) + $macro_halo}]
    set x1 [expr {$channel_x0($channel) + $channel_width($channel) - $macro_halo}]
    create_blockage -region [list $x0 $core_y0 $x1 $core_y1] -max_density $channel_density
    puts [format "floorplan: channel %s from %.3f to %.3f um, density at most %d%%" \
        $channel $x0 $x1 $channel_density]
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

tapcell \
    -distance 25 \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width $row_min_width

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set edge_region {west left:* east right:* north top:* south bottom:*}
set side_names {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach {prefix side} $pin_sides {
        if {[string match "$prefix*" $name] && [lsearch -exact $clock_pins $name] < 0} {
            dict lappend side_names $prefix $name
            break
        }
    }
}

foreach prefix [dict keys $side_names] {
    if {$prefix ne "scan_"} {
        set region [dict get $edge_region [dict get $pin_sides $prefix]]
        set_io_pin_constraint -pin_names [dict get $side_names $prefix] -region $region
    }
}

# Each chain is stitched in a band of rows at the height of its port pair,
# chain 0 lowest, so both ends of a chain stay near its pins
set scan_chains [llength [lsearch -all [dict get $side_names scan_] scan_in*]]
set scan_y0 [expr {$core_y0 + $clock_pin_span + 2.0}]
set_io_pin_constraint -pin_names [lsearch -all -inline -regexp [dict get $side_names scan_] {^scan_(en|mode)$}] \
    -region "right:$scan_y0-$core_y1"
set scan_pitch [expr {($core_y1 - $scan_y0) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set low  [expr {$scan_y0 + $chain * $scan_pitch}]
    set high [expr {$low + $scan_pitch}]
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
        -region "right:$low-$high"
}
set_io_pin_constraint -pin_names $clock_pins \
    -region "right:$core_y0-[expr {$core_y0 + $clock_pin_span}]"

place_pins \
    -hor_layers $pin_layer_horizontal \
    -ver_layers $pin_layer_vertical \
    -corner_avoidance $core_margin

write_stage floorplan
