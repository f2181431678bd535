# =============================================================================
# model_compare.tcl   Two timing models of the block, arc by arc
# =============================================================================

proc usage {} {
    puts stderr "usage: tclsh model_compare.tcl ?-report FILE? BASE_LIB NEW_LIB"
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

# The models give times to 0.01 ps and loads to 0.01 fF or finer, so a
# difference counts as a change above this
set resolution 0.05

# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------

set checks 0
set failures 0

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

proc one_sided {missing added} {
    set parts {}
    if {$missing ne ""} {
        lappend parts "[llength $missing] missing: [listed $missing]"
    }
    if {$added ne ""} {
        lappend parts "[llength $added] added: [listed $added]"
    }
    join $parts "; "
}

proc listed {items {count 3}} {
    set text [join [lrange $items 0 [expr {$count - 1}]] ", "]
    if {[llength $items] > $count} {
        append text " and [expr {[llength $items] - $count}] more"
    }
    return $text
}

# -----------------------------------------------------------------------------
# Reading a model
# -----------------------------------------------------------------------------

proc numbers {text} {
    set values {}
    foreach value [split [string map {"\"" "" " " "" "\\" ""} $text] ,] {
        if {$value eq ""} {
            continue
        }
        if {![string is double -strict $value]} {
            error "not a number: $value"
        }
        lappend values $value
    }
    return $values
}

# Returns {pins {name {direction D capacitance C transition T load L}}
# arcs {key {index_1 I index_2 J values V}}}. An arc's key is pin, related
# pin, timing type, sense, early or late, and table. The model writer puts
# the early times in the timing groups with an sdf_cond.
proc read_model {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set channel [open $path r]
    set lines [split [read $channel] \n]
    close $channel

    set templates [dict create]
    set pins [dict create]
    set arcs [dict create]
    set depth 0
    set template ""
    set pin ""
    set pin_depth 0
    set timing ""
    set table ""
    set collecting 0
    set number 0
    foreach line $lines {
        incr number
        set trimmed [string trim $line]

        # Table values may run over several lines
        if {$collecting} {
            append text $trimmed
            if {[string match *\; $trimmed]} {
                set collecting 0
                dict set table_data values [numbers [regsub {\);$} $text ""]]
            }
            continue
        }

        if {[regexp {^lu_table_template\((\S+)\)\s*\{} $trimmed -> template]} {
            dict set templates $template {index_1 {} index_2 {}}
        } elseif {$template ne "" && [regexp {^(index_[12])\("([^"]*)"\);} $trimmed -> axis list]} {
            dict set templates $template $axis [numbers $list]
        } elseif {[regexp {^pin\("([^"]+)"\)\s*\{} $trimmed -> pin]} {
            set pin_depth $depth
            dict set pins $pin {direction - capacitance - transition - load -}
        } elseif {$pin ne "" && $timing eq "" && $depth == $pin_depth + 1
                && [regexp {^(direction|capacitance|max_transition|max_capacitance)\s*:\s*([^;]+);} $trimmed -> key value]} {
            set field [dict get {direction direction capacitance capacitance max_transition transition max_capacitance load} $key]
            dict set pins $pin $field [string trim $value]
        } elseif {$pin ne "" && [regexp {^timing\(\)\s*\{} $trimmed]} {
            set timing [dict create related - type combinational sense - early 0]
            set timing_depth $depth
        } elseif {$timing ne "" && $table eq ""
                && [regexp {^(related_pin|timing_type|timing_sense|sdf_cond)\s*:\s*"?([^";]*)"?;} $trimmed -> key value]} {
            switch -- $key {
                related_pin  { dict set timing related $value }
                timing_type  { dict set timing type $value }
                timing_sense { dict set timing sense $value }
                sdf_cond     { dict set timing early 1 }
            }
        } elseif {$timing ne "" && [regexp {^(\w+)\((\w*)\)\s*\{} $trimmed -> table name]} {
            if {$name eq "scalar" || $name eq ""} {
                set table_data {index_1 {} index_2 {} values {}}
            } elseif {[dict exists $templates $name]} {
                set table_data [dict merge [dict get $templates $name] {values {}}]
            } else {
                error "$path line $number: template $name not defined"
            }
            set table_depth $depth
        } elseif {$table ne "" && [regexp {^(index_[12])\("([^"]*)"\);} $trimmed -> axis list]} {
            dict set table_data $axis [numbers $list]
        } elseif {$table ne "" && [regexp {^values\((.*)$} $trimmed -> text]} {
            if {[string match *\; $trimmed]} {
                dict set table_data values [numbers [regsub {\);$} $text ""]]
            } else {
                set collecting 1
            }
        }

        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]

        if {$table ne "" && $depth <= $table_depth} {
            set expected [expr {max(1, [llength [dict get $table_data index_1]]) * max(1, [llength [dict get $table_data index_2]])}]
            if {[llength [dict get $table_data values]] != $expected} {
                error "$path line $number: $table of $pin has [llength [dict get $table_data values]] values for $expected points"
            }
            set key [list $pin [dict get $timing related] [dict get $timing type] [dict get $timing sense] \
                [expr {[dict get $timing early] ? "early" : "late"}] $table]
            set base_key $key
            for {set copy 2} {[dict exists $arcs $key]} {incr copy} {
                set key [concat $base_key "#$copy"]
            }
            dict set arcs $key $table_data
            set table ""
        }
        if {$timing ne "" && $depth <= $timing_depth} {
            set timing ""
        }
        if {$pin ne "" && $depth <= $pin_depth} {
            set pin ""
        }
        if {$template ne "" && $depth <= 1} {
            set template ""
        }
    }
    if {$depth != 0 || [dict size $pins] == 0} {
        error "$path holds no pins or unbalanced groups"
    }
    return [dict create pins $pins arcs $arcs]
}

if {[catch {
    set base [read_model $base_path]
    set new  [read_model $new_path]
} message]} {
    verdict inputs 0 "model_compare: $message"
    finish
}

# -----------------------------------------------------------------------------
# Table values at the base model's points
# -----------------------------------------------------------------------------

# Linear interpolation along one axis, extended linearly past its ends
proc axis_weights {axis value} {
    set count [llength $axis]
    if {$count <= 1} {
        return [list 0 0 0.0]
    }
    set upper 1
    while {$upper < $count - 1 && [lindex $axis $upper] < $value} {
        incr upper
    }
    set lower [expr {$upper - 1}]
    set span [expr {[lindex $axis $upper] - [lindex $axis $lower]}]
    set fraction [expr {$span == 0 ? 0.0 : ($value - [lindex $axis $lower]) / $span}]
    return [list $lower $upper $fraction]
}

proc table_value {table x y} {
    set first  [dict get $table index_1]
    set second [dict get $table index_2]
    set values [dict get $table values]
    set columns [expr {max(1, [llength $second])}]
    lassign [axis_weights $first $x] row_low row_high row_fraction
    lassign [axis_weights $second $y] column_low column_high column_fraction
    set corners {}
    foreach row [list $row_low $row_high] {
        foreach column [list $column_low $column_high] {
            lappend corners [lindex $values [expr {$row * $columns + $column}]]
        }
    }
    lassign $corners low_low low_high high_low high_high
    set low  [expr {$low_low * (1 - $column_fraction) + $low_high * $column_fraction}]
    set high [expr {$high_low * (1 - $column_fraction) + $high_high * $column_fraction}]
    expr {$low * (1 - $row_fraction) + $high * $row_fraction}
}

# Largest difference of the new table from the base one over the base
# table's points, as {signed_difference base_value new_value}
proc table_difference {base_table new_table} {
    set first  [dict get $base_table index_1]
    set second [dict get $base_table index_2]
    if {$first eq ""} {
        set first {0}
    }
    if {$second eq ""} {
        set second {0}
    }
    set columns [llength $second]
    set worst {0.0 - -}
    set row 0
    foreach x $first {
        set column 0
        foreach y $second {
            set base_value [lindex [dict get $base_table values] [expr {$row * $columns + $column}]]
            set new_value [table_value $new_table $x $y]
            set difference [expr {$new_value - $base_value}]
            if {abs($difference) > abs([lindex $worst 0]) || [lindex $worst 1] eq "-"} {
                set worst [list $difference $base_value [format %.2f $new_value]]
            }
            incr column
        }
        incr row
    }
    return $worst
}

# -----------------------------------------------------------------------------
# Port groups
# -----------------------------------------------------------------------------

set group_patterns {
    ahb   {ahb_* hresetn}
    fill  {ref_* org_*}
    queue {desc_* res_*}
    scan  {scan_*}
    reset {rst_n}
    clock {clk hclk}
}

proc port_group {pin} {
    regsub {\[\d+\]$} $pin "" name
    foreach {group patterns} $::group_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return other
}

# -----------------------------------------------------------------------------
# Ports and limits
# -----------------------------------------------------------------------------

set base_pins [dict get $base pins]
set new_pins  [dict get $new pins]
set missing [lmap pin [dict keys $base_pins] {expr {[dict exists $new_pins $pin] ? [continue] : $pin}}]
set added   [lmap pin [dict keys $new_pins] {expr {[dict exists $base_pins $pin] ? [continue] : $pin}}]
verdict ports [expr {$missing eq "" && $added eq ""}] \
    [expr {$missing eq "" && $added eq "" ? "[dict size $base_pins] pins in both" : [one_sided $missing $added]}]

set report {}
set directions {}
set unpaired {}
dict for {pin fields} $base_pins {
    if {![dict exists $new_pins $pin]} {
        continue
    }
    if {[dict get $fields direction] ne [dict get $new_pins $pin direction]} {
        lappend directions $pin
    }
    foreach field {capacitance transition load} {
        set base_value [dict get $fields $field]
        set new_value  [dict get $new_pins $pin $field]
        if {$base_value eq "-" && $new_value eq "-"} {
            continue
        }
        if {$base_value eq "-" || $new_value eq "-"} {
            lappend unpaired "$pin $field"
            continue
        }
        lappend report [list limit $field $pin $base_value $new_value [expr {$new_value - $base_value}]]
    }
}
verdict directions [expr {$directions eq ""}] \
    [expr {$directions eq "" ? "alike" : "changed at [listed $directions]"}]
verdict limits [expr {$unpaired eq ""}] \
    [expr {$unpaired eq "" ? "each limit stated in both or neither" : "stated in one model only: [listed $unpaired]"}]

# -----------------------------------------------------------------------------
# Arcs
# -----------------------------------------------------------------------------

# Setup, hold, clock to output (late and early), and the clock pins' own
proc arc_class {key} {
    lassign $key pin related type sense timing
    switch -glob -- $type {
        setup_* - recovery_* { return setup }
        hold_* - removal_*   { return hold }
        rising_edge - falling_edge { return "output $timing" }
        default              { return clock }
    }
}

set base_arcs [dict get $base arcs]
set new_arcs  [dict get $new arcs]
set missing [lmap key [dict keys $base_arcs] {expr {[dict exists $new_arcs $key] ? [continue] : [join $key /]}}]
set added   [lmap key [dict keys $new_arcs] {expr {[dict exists $base_arcs $key] ? [continue] : [join $key /]}}]
verdict arcs [expr {$missing eq "" && $added eq ""}] \
    [expr {$missing eq "" && $added eq "" ? "[dict size $base_arcs] tables in both" : [one_sided $missing $added]}]

dict for {key base_table} $base_arcs {
    if {![dict exists $new_arcs $key]} {
        continue
    }
    lassign [table_difference $base_table [dict get $new_arcs $key]] difference base_value new_value
    lappend report [list [arc_class $key] [join [lrange $key 1 end] /] [lindex $key 0] $base_value $new_value $difference]
}

# -----------------------------------------------------------------------------
# Differences by group
# -----------------------------------------------------------------------------

# Per group and kind: count, changed count, largest difference and where
set summary [dict create]
foreach row $report {
    lassign $row kind what pin base_value new_value difference
    set group [port_group $pin]
    set item [expr {$kind eq "limit" ? $what : $kind}]
    set entry [expr {[dict exists $summary $group $item] ? [dict get $summary $group $item] : {0 0 0.0 -}}]
    lassign $entry count changed largest at
    incr count
    if {abs($difference) > $resolution} {
        incr changed
    }
    if {abs($difference) > abs($largest)} {
        set largest $difference
        set at [expr {$kind eq "limit" ? $pin : "$pin $what"}]
    }
    dict set summary $group $item [list $count $changed $largest $at]
}

# Arcs in ps, limits in fF (capacitance, load) and ps (transition)
puts ""
puts [format "%-6s %-13s %6s %8s %9s  %s" group item count changed largest at]
foreach group [concat [dict keys $group_patterns] other] {
    if {![dict exists $summary $group]} {
        continue
    }
    foreach item {setup hold "output late" "output early" clock capacitance transition load} {
        if {![dict exists $summary $group $item]} {
            continue
        }
        lassign [dict get $summary $group $item] count changed largest at
        if {$changed == 0} {
            lassign {"" ""} largest at
        } else {
            set largest [format %+.2f $largest]
        }
        puts [format "%-6s %-13s %6d %8d %9s  %s" $group $item $count $changed $largest $at]
    }
}
puts ""

if {$report_file ne ""} {
    set channel [open $report_file w]
    puts $channel "# group\tpin\titem\tarc or limit\tbase\tnew\tdifference"
    foreach row [lsort -index 2 $report] {
        lassign $row kind what pin base_value new_value difference
        if {$difference == 0} {
            continue
        }
        puts $channel [join [list [port_group $pin] $pin $kind $what $base_value $new_value [format %.3f $difference]] \t]
    }
    close $channel
}

finish
