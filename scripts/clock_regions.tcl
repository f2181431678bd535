# =============================================================================
# clock_regions.tcl   clk insertion delay by unit and by place
# =============================================================================

proc fail {message} {
    puts "clock_regions: $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow views.tcl]
source [file join $root scripts spef_guard.tcl]

foreach variable {REGIONS_DEF REGIONS_SPEF REGIONS_DIR PLATFORM_DIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
foreach variable {REGIONS_DEF REGIONS_SPEF} {
    if {![file readable $::env($variable)]} {
        fail "$variable names no readable file: $::env($variable)"
    }
}

set corner SS
if {[info exists ::env(REGIONS_CORNER)]} {
    set corner [string toupper $::env(REGIONS_CORNER)]
}
if {$corner ni {SS FF TT}} {
    fail "REGIONS_CORNER is $corner, not one of SS, FF, TT"
}

set sdc_file $root/constraints/achillea_fme_func.sdc
set out_dir  $::env(REGIONS_DIR)
file mkdir $out_dir

# Column names from the west, and the data ports whose registers are listed apart
set column_names {W1 W2 W3 W4 O1 O2}
set port_groups  {fill {ref_ org_} queue {desc_ res_}}

# -----------------------------------------------------------------------------
# Liberty of the one corner, layout and wires
# -----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
foreach file [corner_liberty_files $platform_dir $corner] {
    read_liberty $file
}
read_layout_def $platform_dir $::env(REGIONS_DEF)
read_spef $::env(REGIONS_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(REGIONS_SPEF)

# Every driver with a load must be annotated, or the SPEF is not this layout's
if {[catch {loaded_unannotated_drivers} loaded]} {
    fail $loaded
}
if {$loaded ne ""} {
    fail "the SPEF leaves loaded nets unannotated: $loaded"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Columns are the distinct west edges of the large macros. The lane and
# queue register files stand alone and are left out.
set column_edges {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] isBlock] && ![regexp {^(g_lane|u_desc_queue|u_result_queue)} $name]} {
        set box [$inst getBBox]
        dict set column_edges [$box xMin] [$box xMax]
    }
}
if {[dict size $column_edges] != [llength $column_names]} {
    fail "[dict size $column_edges] macro columns found, [llength $column_names] expected"
}
set columns {}
foreach x0 [lsort -integer [dict keys $column_edges]] name $column_names {
    lappend columns $name [expr {$x0 / double($dbu)}] [expr {[dict get $column_edges $x0] / double($dbu)}]
}

# Strips of a column pair with its channel, then the lane bands east of them
set strip_names {"W1, channel A, W2" "W3, channel B, W4" "O1, channel C, O2"}
set strip_edges {}
foreach {name x0 x1} $columns {
    if {$name in {W2 W4 O2}} {
        lappend strip_edges $x1
    }
}
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set band_height [expr {([$core yMax] - [$core yMin]) / 4.0 / $dbu}]

proc place_of {x y} {
    foreach name $::strip_names edge $::strip_edges {
        if {$x < $edge} {
            return $name
        }
    }
    set band [expr {min(3, max(0, int(floor(($y - $::core_y0) / $::band_height))))}]
    return "lane band $band"
}

proc column_of {x} {
    foreach {name x0 x1} $::columns {
        if {$x >= $x0 && $x <= $x1} {
            return $name
        }
    }
    return ""
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

set port_cells {}
dict for {side prefixes} $port_groups {
    set inputs  {}
    set outputs {}
    foreach prefix $prefixes {
        lappend inputs  {*}[get_ports -quiet ${prefix}* -filter "direction == input"]
        lappend outputs {*}[get_ports -quiet ${prefix}* -filter "direction == output"]
    }
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
        fail "no $side ports match $prefixes"
    }
    set pins [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]]
    foreach pin $pins {
        if {![get_property $pin is_port]} {
            dict set port_cells [get_full_name [get_cells -of_objects $pin]] "$side port registers"
        }
    }
}

# -----------------------------------------------------------------------------
# Clock pins of registers and macros
# -----------------------------------------------------------------------------

# Input pins that Liberty marks as clocks, on cells that send no clock on,
# as the clock check takes them
set clock_ports {}
foreach lib_pin [get_lib_pins */*/*] {
    if {[get_property $lib_pin direction] eq "input" && [get_property $lib_pin is_clock]} {
        dict lappend clock_ports [get_name [get_property $lib_pin lib_cell]] [get_name $lib_pin]
    }
}

# Each sink gets a unit from its name and a place from its location. The
# latency is midway between the early and late arrival of the rising edge,
# so that the derates cancel, as in the clock check.
set unclocked {}
set by_unit  {}
set by_place {}
set all_sinks {}
foreach inst [get_cells *] {
    set cell_name [get_property $inst ref_name]
    if {![dict exists $clock_ports $cell_name]} {
        continue
    }
    set forwards 0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            set forwards 1
        }
    }
    if {$forwards} {
        continue
    }

    set name [get_full_name $inst]
    set box [[sta::sta_to_db_inst $inst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set memory [get_property $inst is_memory]

    if {$memory && [regexp {^g_lane\[(\d)\]} $name -> lane]} {
        set unit "lane register files"
    } elseif {$memory && [regexp {^u_(desc|result)_queue\.} $name]} {
        set unit "queue register files"
    } elseif {$memory} {
        set unit "column [column_of $x] macros"
    } elseif {[dict exists $port_cells $name]} {
        set unit [dict get $port_cells $name]
    } elseif {[regexp {^g_lane\[(\d)\]\.u_lane\.} $name -> lane]} {
        set unit "lane $lane"
    } elseif {[regexp {^u_window\.} $name]} {
        set unit "window"
    } elseif {[regexp {^u_(original|coef)\.} $name]} {
        set unit "original and coefficients"
    } elseif {[regexp {^u_cost\.} $name]} {
        set unit "cost"
    } elseif {[regexp {^u_seq\.} $name]} {
        set unit "sequencer"
    } elseif {[regexp {^u_(desc|result)_queue\.} $name]} {
        set unit "queues"
    } elseif {[regexp {^(u_ctrl|u_rst_sync)\.} $name]} {
        set unit "control and reset"
    } else {
        set unit "other"
    }
    set place [place_of $x $y]

    foreach port [lsort -unique [dict get $clock_ports $cell_name]] {
        set pin [$inst find_pin $port]
        if {$pin eq "NULL"} {
            continue
        }
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {[llength $clocks] == 0} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        if {"clk" ni $clocks} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        set latency [expr {($early + $late) / 2.0}]
        dict lappend by_unit  $unit  $latency
        dict lappend by_place $place $latency
        lappend all_sinks $latency
    }
}

if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] clock pins without a clock: [lrange $unclocked 0 4]"
}
if {[llength $all_sinks] == 0} {
    fail "no clock pin is reached by clk"
}

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

set table_file $out_dir/clock_regions_$corner.txt
set table [open $table_file w]

proc emit {line} {
    puts $line
    puts $::table $line
}

proc emit_row {region latencies} {
    set total 0.0
    foreach latency $latencies {
        set total [expr {$total + $latency}]
    }
    emit [format "  %-28s %7d %9.1f %9.1f %9.1f" $region [llength $latencies] \
        [tcl::mathfunc::min {*}$latencies] [expr {$total / [llength $latencies]}] \
        [tcl::mathfunc::max {*}$latencies]]
}

proc emit_table {title regions order} {
    emit ""
    emit $title
    emit [format "  %-28s %7s %9s %9s %9s" region sinks "min (ps)" "mean (ps)" "max (ps)"]
    foreach region $order {
        if {[dict exists $regions $region]} {
            emit_row $region [dict get $regions $region]
        }
    }
    foreach region [lsort [dict keys $regions]] {
        if {$region ni $order} {
            emit_row $region [dict get $regions $region]
        }
    }
    emit_row "all sinks" $::all_sinks
}

emit "clk insertion delay at $corner, register and macro clock pins"
emit "Layout $::env(REGIONS_DEF)"
emit "Parasitics $::env(REGIONS_SPEF)"

set unit_order {"fill port registers" "queue port registers"}
foreach {name x0 x1} $columns {
    lappend unit_order "column $name macros"
}
lappend unit_order "lane register files" "queue register files" "lane 0" "lane 1" "lane 2" "lane 3" \
    "window" "original and coefficients" "cost" "sequencer" "queues" "control and reset" "other"
emit_table "By unit, from instance names (macros by column, port registers by their ports)" $by_unit $unit_order

set place_order [concat $strip_names {"lane band 0" "lane band 1" "lane band 2" "lane band 3"}]
emit_table "By place, from the instance location (lane bands east of the columns, south to north)" \
    $by_place $place_order

close $table
puts ""
puts "clock_regions: table in $table_file"
exit 0
