# =============================================================================
# lef_compare.tcl   Two abstracts of the block, shape by shape
# =============================================================================

proc usage {} {
    puts stderr "usage: tclsh lef_compare.tcl ?-report FILE? BASE_LEF NEW_LEF"
    exit 2
}

set report_file ""
while {[string match -* [lindex $argv 0]]} {
    switch -- [lindex $argv 0] {
        -report { set report_file [lindex $argv 1] }
        default { usage }
    }
    set argv [lrange $argv 2 end]
}
if {[llength $argv] != 2} {
    usage
}
lassign $argv base_path new_path

# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------

set checks 0
set failures 0
set details {}

proc verdict {name passed text} {
    incr ::checks
    if {$passed} {
        puts [format "PASS  %-21s %s" $name $text]
    } else {
        puts [format "FAIL  %-21s %s" $name $text]
        incr ::failures
    }
}

proc finish {} {
    if {$::report_file ne ""} {
        set channel [open $::report_file w]
        puts $channel "# check\tdifference"
        foreach line $::details {
            puts $channel $line
        }
        close $channel
    }
    puts "$::checks checks, $::failures failed"
    exit [expr {$::failures > 0 || $::checks == 0}]
}

proc listed {items {count 3}} {
    set text [join [lrange $items 0 [expr {$count - 1}]] ", "]
    if {[llength $items] > $count} {
        append text " and [expr {[llength $items] - $count}] more"
    }
    return $text
}

# -----------------------------------------------------------------------------
# Reading an abstract
# -----------------------------------------------------------------------------

# Numbers are written alike, so that 0.50 and 0.5 are one coordinate
proc statement {line} {
    set words {}
    foreach word [regexp -all -inline {\S+} [string map {";" " "} $line]] {
        if {[string is double -strict $word]} {
            set word [format %.4f $word]
        }
        lappend words $word
    }
    return [join $words " "]
}

# Returns a dict: header (statements outside the macros) and, for each macro,
# its attributes, its pins in order with their attributes and shapes, and
# its obstructions as a list of layer and shape. Every line of a macro must
# be understood.
proc read_lef {path} {
    if {![file readable $path]} {
        error "lef_compare: cannot read $path"
    }
    set channel [open $path r]
    set lines [split [read $channel] \n]
    close $channel

    set header {}
    set order {}
    set state top
    set number 0
    foreach raw $lines {
        incr number
        set line [string trim [regsub {#.*$} $raw ""]]
        if {$line eq ""} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        set key [lindex $words 0]
        switch -- $state {
            top {
                if {$key eq "MACRO"} {
                    set macro [lindex $words 1]
                    lappend order $macro
                    lassign {{} {} {}} attributes($macro) pin_order($macro) obstructions($macro)
                    set state macro
                } elseif {$key ne "END" || [lindex $words 1] ne "LIBRARY"} {
                    lappend header [statement $line]
                }
            }
            macro {
                if {$key eq "PIN"} {
                    set pin [lindex $words 1]
                    lappend pin_order($macro) $pin
                    lassign {{} {}} attributes($macro,$pin) shapes($macro,$pin)
                    set state pin
                } elseif {$key eq "OBS"} {
                    set layer ""
                    set state obstruction
                } elseif {$key eq "END"} {
                    if {[lindex $words 1] ne $macro} {
                        error "lef_compare: $path line $number ends [lindex $words 1] inside macro $macro"
                    }
                    set state top
                } elseif {[string match *\; $line]} {
                    lappend attributes($macro) [statement $line]
                } else {
                    error "lef_compare: $path line $number not understood: $line"
                }
            }
            pin {
                if {$key eq "PORT"} {
                    set layer ""
                    set state port
                } elseif {$key eq "END"} {
                    if {[lindex $words 1] ne $pin} {
                        error "lef_compare: $path line $number ends [lindex $words 1] inside pin $pin"
                    }
                    set state macro
                } elseif {[string match *\; $line]} {
                    lappend attributes($macro,$pin) [statement $line]
                } else {
                    error "lef_compare: $path line $number not understood: $line"
                }
            }
            port - obstruction {
                if {$key eq "END"} {
                    set state [expr {$state eq "port" ? "pin" : "macro"}]
                } elseif {$key eq "LAYER"} {
                    set layer [lindex [string map {";" ""} $words] 1]
                } elseif {$key in {RECT POLYGON VIA} && [string match *\; $line]} {
                    if {$layer eq "" && $key ne "VIA"} {
                        error "lef_compare: $path line $number has a shape before any LAYER"
                    }
                    set shape [list $layer [statement $line]]
                    if {$state eq "port"} {
                        lappend shapes($macro,$pin) $shape
                    } else {
                        lappend obstructions($macro) $shape
                    }
                } else {
                    error "lef_compare: $path line $number not understood: $line"
                }
            }
        }
    }
    if {$state ne "top"} {
        error "lef_compare: $path ends inside a $state"
    }

    set macros [dict create]
    foreach macro $order {
        set pins [dict create]
        foreach pin $pin_order($macro) {
            dict set pins $pin [dict create attributes $attributes($macro,$pin) shapes $shapes($macro,$pin)]
        }
        dict set macros $macro [dict create attributes $attributes($macro) pins $pins \
            pin_order $pin_order($macro) obstructions $obstructions($macro)]
    }
    return [dict create header $header macros $macros order $order]
}

if {[catch {
    set base [read_lef $base_path]
    set new  [read_lef $new_path]
} message]} {
    verdict inputs 0 $message
    finish
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

# Records the differences of one check and gives its verdict
proc judge {name differences pass_text} {
    foreach difference $differences {
        lappend ::details "$name\t$difference"
    }
    if {[llength $differences] > 0} {
        verdict $name 0 "[llength $differences] differences: [listed $differences]"
    } else {
        verdict $name 1 $pass_text
    }
}

# Items of one ordered list that the other lacks, in both directions
proc list_difference {base_items new_items} {
    set base_count [dict create]
    foreach item $base_items {
        dict incr base_count $item
    }
    set new_count [dict create]
    foreach item $new_items {
        dict incr new_count $item
    }
    set removed {}
    foreach item $base_items {
        if {![dict exists $new_count $item] || [dict get $new_count $item] == 0} {
            lappend removed $item
        } else {
            dict incr new_count $item -1
        }
    }
    set added {}
    foreach item $new_items {
        if {![dict exists $base_count $item] || [dict get $base_count $item] == 0} {
            lappend added $item
        } else {
            dict incr base_count $item -1
        }
    }
    return [list $removed $added]
}

# The first position at which two lists of equal content part
proc first_order_change {base_items new_items} {
    foreach base_item $base_items new_item $new_items {
        if {$base_item ne $new_item} {
            return [list $base_item $new_item]
        }
    }
    return {}
}

# -----------------------------------------------------------------------------
# Header and macros
# -----------------------------------------------------------------------------

lassign [list_difference [dict get $base header] [dict get $new header]] removed added
set differences [concat [lmap item $removed {string cat "base only: $item"}] [lmap item $added {string cat "new only: $item"}]]
if {$differences eq "" && [dict get $base header] ne [dict get $new header]} {
    lappend differences "order: [join [first_order_change [dict get $base header] [dict get $new header]] { before }]"
}
judge header $differences "[llength [dict get $base header]] statements alike"

set base_macros [dict get $base order]
set new_macros  [dict get $new order]
if {$base_macros ne $new_macros || [llength $base_macros] == 0} {
    verdict macros 0 "base holds [listed $base_macros], new holds [listed $new_macros]"
    finish
}
verdict macros 1 "[join $base_macros {, }] in both"

foreach macro $base_macros {
    set base_macro [dict get $base macros $macro]
    set new_macro  [dict get $new macros $macro]
    set prefix [expr {[llength $base_macros] > 1 ? "$macro:" : ""}]

    # Outline, class, origin and the other macro statements
    set base_items [dict get $base_macro attributes]
    set new_items  [dict get $new_macro attributes]
    lassign [list_difference $base_items $new_items] removed added
    set differences [concat [lmap item $removed {string cat "base only: $item"}] [lmap item $added {string cat "new only: $item"}]]
    set size [lsearch -inline -glob $base_items "SIZE *"]
    judge ${prefix}outline $differences "[llength $base_items] statements alike, [expr {$size eq "" ? "no SIZE" : $size}]"

    # Pin names and their order
    set base_pins [dict get $base_macro pin_order]
    set new_pins  [dict get $new_macro pin_order]
    lassign [list_difference $base_pins $new_pins] removed added
    set differences [concat [lmap item $removed {string cat "missing: $item"}] [lmap item $added {string cat "added: $item"}]]
    judge ${prefix}pins:names $differences "[llength $base_pins] pins in both"
    set change [first_order_change $base_pins $new_pins]
    set differences {}
    if {$removed eq "" && $added eq "" && $change ne ""} {
        lappend differences "[lindex $change 1] stands where [lindex $change 0] stood"
    }
    judge ${prefix}pins:order $differences "same order"

    # Attributes and shapes of each pin in both
    set attribute_differences {}
    set shape_differences {}
    set shape_count 0
    foreach pin $base_pins {
        if {$pin ni $new_pins} {
            continue
        }
        set base_pin [dict get $base_macro pins $pin]
        set new_pin  [dict get $new_macro pins $pin]
        if {[dict get $base_pin attributes] ne [dict get $new_pin attributes]} {
            lappend attribute_differences "$pin: [join [dict get $base_pin attributes] {, }] against [join [dict get $new_pin attributes] {, }]"
        }
        set base_shapes [lmap shape [dict get $base_pin shapes] {join $shape " "}]
        set new_shapes  [lmap shape [dict get $new_pin shapes] {join $shape " "}]
        incr shape_count [llength $base_shapes]
        lassign [list_difference $base_shapes $new_shapes] removed added
        foreach item $removed {
            lappend shape_differences "$pin base only: $item"
        }
        foreach item $added {
            lappend shape_differences "$pin new only: $item"
        }
        if {$removed eq "" && $added eq "" && $base_shapes ne $new_shapes} {
            lappend shape_differences "$pin order: [join [first_order_change $base_shapes $new_shapes] { before }]"
        }
    }
    judge ${prefix}pins:attributes $attribute_differences "direction and use alike"
    judge ${prefix}pins:shapes $shape_differences "$shape_count shapes alike, in order"

    # Obstructions, layer by layer in the order written
    set base_layers {}
    set new_layers {}
    foreach shape [dict get $base_macro obstructions] {
        if {[lindex $shape 0] ni $base_layers} {
            lappend base_layers [lindex $shape 0]
        }
    }
    foreach shape [dict get $new_macro obstructions] {
        if {[lindex $shape 0] ni $new_layers} {
            lappend new_layers [lindex $shape 0]
        }
    }
    set differences {}
    if {$base_layers ne $new_layers} {
        lappend differences "base [join $base_layers { }], new [join $new_layers { }]"
    }
    judge ${prefix}obstructions:layers $differences "[llength $base_layers] layers, same order"

    set differences {}
    set counts {}
    foreach layer $base_layers {
        set base_shapes [lmap shape [dict get $base_macro obstructions] {
            if {[lindex $shape 0] ne $layer} continue
            lindex $shape 1
        }]
        set new_shapes [lmap shape [dict get $new_macro obstructions] {
            if {[lindex $shape 0] ne $layer} continue
            lindex $shape 1
        }]
        lappend counts [llength $base_shapes]
        lassign [list_difference $base_shapes $new_shapes] removed added
        foreach item $removed {
            lappend differences "$layer base only: $item"
        }
        foreach item $added {
            lappend differences "$layer new only: $item"
        }
        if {$removed eq "" && $added eq "" && $base_shapes ne $new_shapes} {
            lappend differences "$layer order: [join [first_order_change $base_shapes $new_shapes] { before }]"
        }
    }
    set total [expr [join [concat 0 $counts] +]]
    judge ${prefix}obstructions:shapes $differences "$total shapes alike, in order"
}

finish
