# =============================================================================
# clock_picture.tcl   Picture of the clk tree over the layout
# =============================================================================

source [file join [file dirname [info script]] .. flow views.tcl]

# The viewer ends with status 0 on exit 1, so failures raise an error instead
foreach variable {PICTURE_DEF PICTURE_FILE PLATFORM_DIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "clock_picture: $variable is not set"
    }
}

# Liberty tells which cells pass the clock on
set platform_dir $::env(PLATFORM_DIR)
foreach file [corner_liberty_files $platform_dir SS] {
    read_liberty $file
}
read_layout_def $platform_dir $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# clk network
# -----------------------------------------------------------------------------

# From the port through buffers, inverters and clock gates down to the sinks.
# The trunk ends at the lane and SATD gates and at the flow's tap buffers,
# which the branches hang from. Nets that drive only sinks are counted but
# not drawn, because at the size of the picture they hide the tree.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "clock_picture: no clk port with a net"
}

proc passes_clock {inst} {
    set master [[$inst getMaster] getName]
    if {![dict exists $::passes $master]} {
        set cell [get_cells [$inst getName]]
        set kind none
        foreach property {is_buffer is_inverter} {
            if {[get_property $cell $property]} {
                set kind buffer
            }
        }
        if {[get_property $cell is_clock_gate]} {
            set kind gate
        }
        dict set ::passes $master $kind
    }
    dict get $::passes $master
}

set passes {}
set trunk_nets  {}
set branch_nets {}
set sink_nets   {}
set tree_cells  {}
set sink_count  0
set queue [list [list [$clock_port getNet] trunk]]
while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]

    set next_nets {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [passes_clock $inst]
        if {$kind eq "none"} {
            incr sink_count
            continue
        }
        dict set tree_cells [$inst getName] 1
        set next $level
        if {$kind eq "gate" || [string match clock_tap_* [$inst getName]]} {
            set next branch
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next_nets [list [$output getNet] $next]
            }
        }
    }

    if {[llength $next_nets] == 0} {
        dict set sink_nets [$net getName] $net
    } else {
        dict set ${level}_nets [$net getName] $net
    }
    lappend queue {*}$next_nets
}
puts [format "clock_picture: %d trunk nets, %d branch nets, %d sink nets, %d buffers and gates, %d sink pins" \
    [dict size $trunk_nets] [dict size $branch_nets] [dict size $sink_nets] [dict size $tree_cells] $sink_count]

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# Macro outlines and a faint placement density stand for the cells. Of the
# wires, only the highlighted clk nets are drawn: trunk yellow (group 1),
# branches cyan (group 2), buffers and gates red (group 4).
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 0
gui::set_heatmap Placement Alpha 20

dict for {name net} $branch_nets {
    gui::highlight_net $name 2
}
dict for {name net} $trunk_nets {
    gui::highlight_net $name 1
}
foreach name [dict keys $tree_cells] {
    gui::highlight_inst $name 4
}

set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
add_label -position [list [expr {$port_x - 2.0}] [expr {$port_y + 3.0}]] -anchor "bottom right" -color white -size 20 clk

set die   [$block getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}]
save_image -area $area -width $width $::env(PICTURE_FILE)
exit
