#!/usr/bin/env tclsh
# =============================================================================
# touched_compare.tcl   Touched nets' slack before and after a metal ECO
# =============================================================================
#
# Usage: tclsh touched_compare.tcl BEFORE_SS AFTER_SS BEFORE_FF AFTER_FF
#
# Each file is a report of eco/touched_paths.tcl. Prints, for each net, the
# setup slack at SS and the hold slack at SS and FF before and after, and
# fails when a net is absent after the change, when a net is untimed after
# it although it was timed before, when any slack after it is negative, or
# when a line cannot be read.

proc read_report {file} {
    set table {}
    set channel [open $file r]
    set number 0
    foreach line [split [read $channel] "\n"] {
        incr number
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line "\t"]
        if {[llength $fields] != 3} {
            error "touched_compare: $file line $number is not net, setup, hold: $line"
        }
        foreach value [lrange $fields 1 2] {
            if {$value ni {absent untimed} && ![string is double -strict $value]} {
                error "touched_compare: $file line $number has no slack: $line"
            }
        }
        dict set table [lindex $fields 0] [lrange $fields 1 2]
    }
    close $channel
    if {[dict size $table] == 0} {
        error "touched_compare: $file holds no net"
    }
    return $table
}

if {[llength $argv] != 4} {
    puts stderr "usage: touched_compare.tcl BEFORE_SS AFTER_SS BEFORE_FF AFTER_FF"
    exit 2
}
lassign [lmap file $argv {read_report $file}] before_ss after_ss before_ff after_ff

set failures {}
set worst {setup {} hold_ss {} hold_ff {}}
puts [format "%-34s %9s %9s   %9s %9s   %9s %9s" net "setup SS" "" "hold SS" "" "hold FF" ""]
puts [format "%-34s %9s %9s   %9s %9s   %9s %9s" "" before after before after before after]
foreach net [lsort [dict keys $after_ss]] {
    if {![dict exists $after_ff $net]} {
        lappend failures "$net is missing from the FF report"
        continue
    }
    set row {}
    foreach {before after column field} [list $before_ss $after_ss setup 0 $before_ss $after_ss hold_ss 1 \
            $before_ff $after_ff hold_ff 1] {
        set old [expr {[dict exists $before $net] ? [lindex [dict get $before $net] $field] : "absent"}]
        set new [lindex [dict get $after $net] $field]
        lappend row $old $new
        if {$new eq "absent"} {
            lappend failures "$net is absent from the changed layout"
        } elseif {$new eq "untimed"} {
            if {[string is double -strict $old]} {
                lappend failures "$net was timed before ($column $old ps) and is untimed after"
            }
        } else {
            if {$new < 0} {
                lappend failures "$net $column slack $new ps"
            }
            if {[dict get $worst $column] eq "" || $new < [dict get $worst $column]} {
                dict set worst $column $new
            }
        }
    }
    puts [format "%-34s %9s %9s   %9s %9s   %9s %9s" $net {*}$row]
}
puts ""
puts "touched paths: worst after the change: setup SS [dict get $worst setup] ps,\
    hold SS [dict get $worst hold_ss] ps, hold FF [dict get $worst hold_ff] ps"
if {[llength $failures] > 0} {
    foreach failure [lsort -unique $failures] {
        puts "touched paths: FAIL $failure"
    }
    exit 1
}
puts "touched paths: PASS"
