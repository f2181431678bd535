# =============================================================================
# check_top.tcl   Trial top results: routing, pins, supplies, timing
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)
set top_dir      $::env(TOP_DIR)
set def_file     $::env(TOP_CHECK_DEF)

set failures 0
set checks 0

proc verdict {name passed text} {
    incr ::checks
    puts [format "%s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

proc finish {} {
    puts "$::checks checks, $::failures failed"
    exit [expr {$::failures > 0 || $::checks == 0}]
}

proc listed {items {count 4}} {
    set items [lsort -dictionary $items]
    set text [join [lrange $items 0 [expr {$count - 1}]] ", "]
    if {[llength $items] > $count} {
        append text " and [expr {[llength $items] - $count}] more"
    }
    return $text
}

proc read_lines {path} {
    if {![file readable $path]} {
        return ""
    }
    set channel [open $path r]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

# -----------------------------------------------------------------------------
# Router results
# -----------------------------------------------------------------------------

set summary [read_lines $top_dir/route_summary.rpt]
foreach {item name} {"router violations" routing:drc "signal nets without wires" routing:nets} {
    set value ""
    foreach line $summary {
        regexp "^$item\\s+(\\d+)\\s*$" $line -> value
    }
    if {$value eq ""} {
        verdict $name 0 "no count of $item in $top_dir/route_summary.rpt"
    } else {
        verdict $name [expr {$value == 0}] "$value $item"
    }
}

# -----------------------------------------------------------------------------
# Routed top
# -----------------------------------------------------------------------------

if {[catch {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $::env(TOP_BLOCK_LEF)
    read_def $def_file
} message]} {
    verdict inputs 0 "cannot read the routed top: $message"
    finish
}

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set instance [$block findInst u_fme]
if {$instance eq "NULL"} {
    verdict inputs 0 "no instance u_fme in $def_file"
    finish
}

# The block stands in its own orientation, so its shapes only move by its
# location
set orientation [$instance getOrient]
verdict block:placement [expr {$orientation eq "R0" && [$instance getPlacementStatus] in {FIRM FIXED LOCKED}}] \
    "u_fme [string tolower [$instance getPlacementStatus]] in $orientation at [lmap value [$instance getLocation] {expr {$value / double($dbu)}}] um"
if {$orientation ne "R0"} {
    finish
}
lassign [$instance getLocation] block_x block_y

proc placed {box} {
    list [expr {[$box xMin] + $::block_x}] [expr {[$box yMin] + $::block_y}] \
        [expr {[$box xMax] + $::block_x}] [expr {[$box yMax] + $::block_y}]
}

# Boxes that share an area, not only an edge
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}
}

# Wire segments and vias of a signal net: {kind layer x0 y0 x1 y1}
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $piece]} {
            set shape [$piece cget -shape]
            set kind [expr {[$shape isVia] ? "via" : "segment"}]
            set layer [expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}]
            lappend shapes [list $kind $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# Obstructions of the abstract by layer, in top coordinates
set master [$instance getMaster]
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [placed $box]
}
set bounds  [$instance getBBox]
set outline [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]

# -----------------------------------------------------------------------------
# Block pins reached
# -----------------------------------------------------------------------------

# Every block pin of a top net needs a wire segment on the pin's own layer
# that overlaps its shape, and the net a segment on its top pin
set unreached {}
set top_open {}
set over_obstruction {}
set vias_inside 0
set signal_pins 0
foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$net getName]
    set shapes [wire_shapes $net]

    set reached 0
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set pin [placed $box]
            foreach shape $shapes {
                if {[lindex $shape 0] eq "segment" && [lindex $shape 1] eq $layer && [overlap [lrange $shape 2 5] $pin]} {
                    set reached 1
                }
            }
        }
    }
    if {!$reached} {
        lappend unreached $name
    }

    set touches_top 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                foreach shape $shapes {
                    if {[lindex $shape 0] eq "segment" && [lindex $shape 1] eq $layer && [overlap [lrange $shape 2 5] $pin]} {
                        set touches_top 1
                    }
                }
            }
        }
    }
    if {!$touches_top} {
        lappend top_open $name
    }

    # Over the block, a top wire may lie only in the abstract's openings
    foreach shape $shapes {
        lassign $shape kind layer
        set rect [lrange $shape 2 5]
        if {$kind eq "via"} {
            if {[overlap $rect $outline]} {
                incr vias_inside
                lappend over_obstruction $name
            }
            continue
        }
        if {[dict exists $obstructions $layer]} {
            foreach blocked [dict get $obstructions $layer] {
                if {[overlap $rect $blocked]} {
                    lappend over_obstruction $name
                    break
                }
            }
        }
    }
}

if {$signal_pins == 0} {
    verdict pins:reached 0 "no block signal pin on a top net"
} else {
    verdict pins:reached [expr {[llength $unreached] == 0}] [expr {[llength $unreached] == 0
        ? "$signal_pins block pins, each overlapped by a wire of its net on its own layer"
        : "[llength $unreached] of $signal_pins block pins not reached: [listed $unreached]"}]
}
verdict pins:top [expr {[llength $top_open] == 0}] [expr {[llength $top_open] == 0
    ? "every top net reaches its top pin" : "[llength $top_open] nets miss their top pin: [listed $top_open]"}]
set over_obstruction [lsort -unique $over_obstruction]
verdict wires:obstructions [expr {[llength $over_obstruction] == 0}] [expr {[llength $over_obstruction] == 0
    ? "no signal wire over an obstruction of the abstract, no via over the block"
    : "[llength $over_obstruction] nets with wires over an obstruction or vias over the block ($vias_inside vias): [listed $over_obstruction]"}]

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# Every supply strap of the block needs a top special wire of its net on its
# layer at both ends, and no top supply wire may cross an obstruction
set supply_faults {}
set supply_over {}
set strap_count 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set iterm [$instance findITerm $net_name]
    if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne $net} {
        lappend supply_faults "block pin $net_name not on top net $net_name"
        continue
    }
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            incr strap_count
            set layer [[$geometry getTechLayer] getName]
            lassign [placed $geometry] x0 y0 x1 y1
            set ends {}
            foreach box $boxes {
                if {[lindex $box 0] ne $layer || ![overlap [lrange $box 1 4] [list $x0 $y0 $x1 $y1]]} {
                    continue
                }
                if {[lindex $box 2] < $y0} {
                    lappend ends south
                }
                if {[lindex $box 4] > $y1} {
                    lappend ends north
                }
            }
            if {"south" ni $ends || "north" ni $ends} {
                lappend supply_faults [format "%s strap at x %.2f joined at [expr {[llength $ends] ? [join [lsort -unique $ends] { and }] : {neither end}}]" \
                    $net_name [expr {$x0 / double($dbu)}]]
            }
        }
    }
    foreach box $boxes {
        set layer [lindex $box 0]
        if {[dict exists $obstructions $layer]} {
            foreach blocked [dict get $obstructions $layer] {
                if {[overlap [lrange $box 1 4] $blocked]} {
                    lappend supply_over $net_name
                    break
                }
            }
        }
    }
}
verdict supply:straps [expr {$strap_count > 0 && [llength $supply_faults] == 0}] [expr {[llength $supply_faults] == 0
    ? "$strap_count block supply straps, each joined by a top strap at both ends"
    : "[llength $supply_faults] faults: [join [lrange $supply_faults 0 3] {; }]"}]
verdict supply:obstructions [expr {[llength $supply_over] == 0}] [expr {[llength $supply_over] == 0
    ? "no top supply wire over an obstruction of the abstract"
    : "top supply wires over an obstruction: [join [lsort -unique $supply_over] {, }]"}]

# -----------------------------------------------------------------------------
# Shift timing
# -----------------------------------------------------------------------------

foreach corner {ss ff} {
    set lines [read_lines $top_dir/timing_$corner.txt]
    set rows 0
    set negative {}
    set untimed ""
    foreach line $lines {
        if {[regexp {^(\S+)\s+(clk|hclk)\s+(setup|hold)\s+(\S+)\s+(\d+)\s*$} $line -> - clock check slack count]} {
            incr rows
            if {![string is double -strict $slack]} {
                lappend negative "$clock $check has no path"
            } elseif {$slack < 0} {
                lappend negative "$clock $check $slack ps ($count endpoints)"
            }
        }
        regexp {untimed ports (\d+)} $line -> untimed
    }
    if {$rows != 4 || $untimed eq ""} {
        verdict timing:$corner 0 "no complete shift timing table in $top_dir/timing_$corner.txt"
    } elseif {[llength $negative] > 0 || $untimed > 0} {
        verdict timing:$corner 0 "[join $negative {; }][expr {$untimed > 0 ? " $untimed untimed ports" : ""}]"
    } else {
        verdict timing:$corner 1 "shift setup and hold met on clk and hclk, every port with an arc timed"
    }
}

finish
