# =============================================================================
# port_arcs.tcl   Output arcs and descriptor path of two layouts
# =============================================================================
#
# Usage: tclsh scripts/port_arcs.tcl BASE.tsv NEW.tsv
#
# Reads the tables of eco/spare_timing.tcl and prints, for each output, the
# launching register's clock arrival, its clock to QN and the data delay
# after QN, with the change of each against the base layout, then the slack,
# mean clock arrival and descriptor path lines side by side. Exits 1 when a table is
# missing a line of the other or a line does not parse.

proc fail {message} {
    puts "port_arcs: $message"
    exit 1
}

if {[llength $argv] != 2} {
    fail "usage: tclsh scripts/port_arcs.tcl BASE.tsv NEW.tsv"
}

proc read_table {file} {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
    set channel [open $file r]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    set outputs {}
    set others {}
    foreach line $lines {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            output {
                if {[llength $fields] != 7} {
                    fail "$file: cannot parse: $line"
                }
                lassign $fields - port start clock launch data total
                dict set outputs $port [list $clock [expr {$launch - $clock}] $data $total]
            }
            slack - mean {
                dict set others [join [lrange $fields 0 2] " "] [lindex $fields end]
            }
            desc - desc_clock - desc_hold {
                dict set others [lindex $fields 0] [lindex $fields end]
            }
            hold {
            }
            default {
                fail "$file: cannot parse: $line"
            }
        }
    }
    if {[dict size $outputs] == 0} {
        fail "$file holds no output arc"
    }
    list $outputs $others
}

lassign [read_table [lindex $argv 0]] base_outputs base_others
lassign [read_table [lindex $argv 1]] new_outputs new_others

foreach port [dict keys $base_outputs] {
    if {![dict exists $new_outputs $port]} {
        fail "$port has an arc in the base table only"
    }
}
foreach port [dict keys $new_outputs] {
    if {![dict exists $base_outputs $port]} {
        fail "$port has an arc in the new table only"
    }
}

# Arcs, in ps
puts [format "%-18s %19s %19s %19s %8s" "" "clock arrival" "clock to QN" "data after QN" ""]
puts [format "%-18s %6s %6s %5s %6s %6s %5s %6s %6s %5s %8s" port base new diff base new diff base new diff total]
foreach port [lsort -dictionary [dict keys $base_outputs]] {
    set line [format "%-18s" $port]
    foreach base [dict get $base_outputs $port] new [dict get $new_outputs $port] column {0 1 2 3} {
        if {$column < 3} {
            append line [format " %6.1f %6.1f %+5.1f" $base $new [expr {$new - $base}]]
        } else {
            append line [format " %+8.1f" [expr {$new - $base}]]
        }
    }
    puts $line
}

# Slack and clock lines
puts ""
puts [format "%-72s %10s %10s" item base new]
foreach key [lsort [dict keys $base_others]] {
    set new [expr {[dict exists $new_others $key] ? [dict get $new_others $key] : "-"}]
    puts [format "%-72s %10s %10s" $key [dict get $base_others $key] $new]
}
