# =============================================================================
# handoff.tcl   Hand-off views of the routed block at one corner
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]

set platform_dir $::env(PLATFORM_DIR)
set results_dir  $::env(RESULTS_DIR)
set handoff_dir  $::env(HANDOFF_DIR)
set corner       $::env(VIEW_CORNER)
set_thread_count $::env(NUM_CORES)
file mkdir $handoff_dir

# -----------------------------------------------------------------------------
# Liberty of the one corner
# -----------------------------------------------------------------------------

# One corner a session, because with several loaded every timing model
# takes the slow clock-to-output
set corner_tags {ss SS tt TT ff FF}
if {![dict exists $corner_tags $corner]} {
    error "handoff: VIEW_CORNER is $corner, not one of [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $corner]

define_corners $corner
foreach file [corner_liberty_files $platform_dir $tag] {
    read_liberty $file
}

# -----------------------------------------------------------------------------
# Routed design and parasitics
# -----------------------------------------------------------------------------

read_db $results_dir/final.odb

# The views' constraints are the functional ones without input drivers,
# whose delay the timing model would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The make rules copy this corner's SPEF into the views before the session,
# by default the sign-off extraction of the routed layout
read_spef $handoff_dir/${design_name}_$corner.spef

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $handoff_dir/${design_name}_$corner.lib

# Port paths at this corner, with the derates. The model's setup and hold
# arcs carry the derates too, while its delay arcs leave them to the top.
sta::redirect_file_begin $handoff_dir/${design_name}_$corner.ports.rpt
report_checks -from [all_inputs] -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -to [all_outputs] -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -to [all_outputs] -path_delay min -group_path_count 3 -format full_clock_expanded
sta::redirect_file_end

# -----------------------------------------------------------------------------
# Pin access through the abstract's obstructions
# -----------------------------------------------------------------------------

# The router's abstract covers every layer over the whole outline, pins
# included, so a top's supply straps short against it where they meet the
# block's, and its signal wires end over an obstruction (run 17). Each pin
# shape gets an opening on its own layer over the pin and a corridor to the
# nearest block edge along the layer's direction, to both edges for the
# supply straps, which end equally far from each. The opening is widened by
# the spacing that a wide shape must keep from the pin.
proc access_openings {block} {
    set die [$block getDieArea]
    if {[$die xMin] != 0 || [$die yMin] != 0} {
        error "handoff: the die does not start at the origin"
    }
    set width  [$die xMax]
    set height [$die yMax]
    set openings {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} {
                    continue
                }
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set low $x0
                    set high [expr {$width - $x1}]
                } else {
                    set low $y0
                    set high [expr {$height - $y1}]
                }
                set nearest [expr {min($low, $high)}]
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    if {$low == $nearest} {set x0 0}
                    if {$high == $nearest} {set x1 $width}
                } else {
                    if {$low == $nearest} {set y0 0}
                    if {$high == $nearest} {set y1 $height}
                }
                # The obstruction is a wide shape, so the spacing table's
                # wide row applies, not the layer's minimum spacing
                set pin_length [expr {max([$box getDX], [$box getDY])}]
                set spacing [$layer getSpacing [expr {max($width, $height)}] $pin_length]
                dict lappend openings [$layer getName] [list \
                    [expr {max(0, $x0 - $spacing)}] [expr {max(0, $y0 - $spacing)}] \
                    [expr {min($width, $x1 + $spacing)}] [expr {min($height, $y1 + $spacing)}] \
                    [[$bterm getNet] getName]]
            }
        }
    }
    return [list $width $height $openings]
}

# Wires of other nets that reach into an opening stay covered, each along its
# track through the whole opening, since the wire path leaves out the end
# patches that the GDS holds. They lie on the tracks beside the pins, at the
# layer's least spacing from them, which is all that a narrow shape needs.
proc foreign_metal {block openings} {
    set width  [[$block getDieArea] xMax]
    set height [[$block getDieArea] yMax]

    # Only wires near an edge can reach an opening. The straps' openings span
    # the outline and hold no signal wire, so they set no band.
    set band 0
    dict for {layer boxes} $openings {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {($x0 == 0 && $x1 == $width) || ($y0 == 0 && $y1 == $height)} {
                continue
            }
            set band [expr {max($band, min($x1, $y1, $width - $x0, $height - $y0))}]
        }
    }

    set covers {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set bounds [$wire getBBox]
        if {[$bounds xMin] > $band && [$bounds yMin] > $band
                && [$bounds xMax] < $width - $band && [$bounds yMax] < $height - $band} {
            continue
        }
        set name [$net getName]
        set iterator [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set piece [odb::dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] x y
                    set layers {}
                    foreach box [$via getBoxes] {
                        lappend layers [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
                            [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                } else {
                    set layers [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                }
                foreach entry $layers {
                    lassign $entry layer sx0 sy0 sx1 sy1
                    if {![dict exists $openings $layer]} {
                        continue
                    }
                    foreach opening [dict get $openings $layer] {
                        lassign $opening ox0 oy0 ox1 oy1 owner
                        if {$owner eq $name || min($sx1, $ox1) <= max($sx0, $ox0) || min($sy1, $oy1) <= max($sy0, $oy0)} {
                            continue
                        }
                        if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
                            set cover [list $ox0 [expr {max($sy0, $oy0)}] $ox1 [expr {min($sy1, $oy1)}]]
                        } else {
                            set cover [list [expr {max($sx0, $ox0)}] $oy0 [expr {min($sx1, $ox1)}] $oy1]
                        }
                        dict lappend covers $layer $cover
                    }
                }
            }
        }
    }
    dict for {layer boxes} $covers {
        dict set covers $layer [lsort -unique $boxes]
    }
    return $covers
}

# Rectangles that cover the outline less the openings, in vertical slabs
# that are merged where neighbours block the same heights
proc outline_less {width height openings} {
    set edges [list 0 $width]
    foreach opening $openings {
        lappend edges [lindex $opening 0] [lindex $opening 2]
    }
    set edges [lsort -integer -unique $edges]
    set slabs {}
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        set spans {}
        foreach opening $openings {
            lassign $opening left bottom right top
            if {$left <= $x0 && $right >= $x1} {
                lappend spans [list $bottom $top]
            }
        }
        set blocked {}
        set y 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span bottom top
            if {$bottom > $y} {
                lappend blocked [list $y $bottom]
            }
            set y [expr {max($y, $top)}]
        }
        if {$y < $height} {
            lappend blocked [list $y $height]
        }
        if {[llength $slabs] > 0 && [lindex $slabs end 2] eq $blocked && [lindex $slabs end 1] == $x0} {
            lset slabs end 1 $x1
        } else {
            lappend slabs [list $x0 $x1 $blocked]
        }
    }
    set rects {}
    foreach slab $slabs {
        lassign $slab x0 x1 blocked
        foreach span $blocked {
            lappend rects [list $x0 [lindex $span 0] $x1 [lindex $span 1]]
        }
    }
    return $rects
}

proc microns {value} {
    regsub {\.?0+$} [format %.3f [expr {$value / 1000.0}]] {}
}

# Rewrites the obstructions of every layer that holds pins
proc open_pin_access {covered_lef access_lef} {
    set block [ord::get_db_block]
    lassign [access_openings $block] width height openings
    set covers [foreign_metal $block $openings]

    set channel [open $covered_lef r]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel

    set output {}
    set in_obstruction 0
    set layer ""
    set opened {}
    foreach line $lines {
        set words [split [string trim [string map {";" ""} $line]]]
        if {[lindex $words 0] eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
            set layer [lindex $words 1]
        } elseif {$in_obstruction && [lindex $words 0] eq "RECT" && [dict exists $openings $layer]} {
            if {$layer ni $opened} {
                set rects [outline_less $width $height [lmap box [dict get $openings $layer] {lrange $box 0 3}]]
                if {[dict exists $covers $layer]} {
                    lappend rects {*}[dict get $covers $layer]
                }
                foreach rect $rects {
                    lappend output "     RECT  [join [lmap value $rect {microns $value}] { }] ;"
                }
                lappend opened $layer
            }
            continue
        } elseif {[lindex $words 0] eq "END"} {
            set in_obstruction 0
        }
        lappend output $line
    }
    if {[lsort $opened] ne [lsort [dict keys $openings]]} {
        error "handoff: no obstruction found on [join [dict keys $openings] {, }] in $covered_lef"
    }

    set channel [open $access_lef w]
    puts $channel [join $output "\n"]
    close $channel
    dict for {layer boxes} $openings {
        set covered [expr {[dict exists $covers $layer] ? [llength [dict get $covers $layer]] : 0}]
        puts "handoff: [llength $boxes] pin openings on $layer, $covered wires of other nets kept covered in them"
    }
}

# -----------------------------------------------------------------------------
# Abstract and constraints
# -----------------------------------------------------------------------------

# These views do not depend on the corner and are written at the slow one.
# The netlist view is the final stage's own netlist, which the equivalence
# check proves, so it is copied rather than written here.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/${design_name}_covered.lef
    open_pin_access $handoff_dir/${design_name}_covered.lef $handoff_dir/$design_name.lef
    write_sdc -digits 3 $handoff_dir/${design_name}_func.sdc

    # Naming a mode turns the functional one into it and drops its
    # constraints, so the shift file is resolved on the same tree
    set_mode shift
    read_sdc $::env(VIEW_SHIFT_SDC)
    write_sdc -digits 3 $handoff_dir/${design_name}_shift.sdc
}
