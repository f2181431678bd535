# =============================================================================
# check_layout.tcl   Routed layout results against the pending list
# =============================================================================
#
# Usage: tclsh scripts/check_layout.tcl LAYOUT_DIR PENDING_FILE

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/check_layout.tcl LAYOUT_DIR PENDING_FILE"
    exit 2
}
lassign $argv layout_dir pending_file

set failures 0
set checks 0

proc verdict {name passed text} {
    incr ::checks
    if {$passed} {
        puts [format "PASS  %-22s %s" $name $text]
    } else {
        puts [format "FAIL  %-22s %s" $name $text]
        incr ::failures
    }
}

proc read_lines {path} {
    if {![file readable $path]} {
        verdict files:$path 0 "missing"
        return {}
    }
    set channel [open $path r]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

# Value of a summary item, or -1 when the item is absent or not a count
proc summary_value {lines item} {
    foreach line $lines {
        if {[regexp "^[string map {( \\( ) \\)} $item]\\s+(\\d+)\\s*$" $line -> value]} {
            return $value
        }
    }
    return -1
}

# -----------------------------------------------------------------------------
# Pending list
# -----------------------------------------------------------------------------

set pending {}
foreach line [read_lines $pending_file] {
    if {[regexp {^achillea_fme:(\S+)\s+\S} $line -> check]} {
        lappend pending $check
    }
}

# -----------------------------------------------------------------------------
# Routing and supplies
# -----------------------------------------------------------------------------

set summary [read_lines $layout_dir/final_summary.rpt]
set unrouted   [summary_value $summary "signal nets without wires"]
set violations [summary_value $summary "router violations"]
set grid       [summary_value $summary "supply nets failing check"]

if {$unrouted < 0} {
    verdict routing:nets 0 "no count of unrouted nets in final_summary.rpt"
} else {
    verdict routing:nets [expr {$unrouted == 0}] "$unrouted signal nets without wires"
}

if {$violations < 0} {
    verdict routing:drc 0 "no router violation count in final_summary.rpt"
} elseif {$violations == 0} {
    verdict routing:drc 1 "no router violations"
} else {
    set listed [expr {"routing" in $pending}]
    verdict routing:drc $listed "$violations router violations[expr {$listed ? {, listed as pending} : {}}]"
}

if {$grid < 0} {
    verdict grid:supplies 0 "no supply check count in final_summary.rpt"
} else {
    verdict grid:supplies [expr {$grid == 0}] "$grid supply nets failing the grid check"
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

# Rows of the slack table: clock, mode, check/corner, WNS, TNS, failing
# endpoints
set rows 0
set negative {}
foreach line [read_lines $layout_dir/final_timing.rpt] {
    if {[regexp {^(\S+)\s+(\S+)\s+((?:setup|hold)/\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s*$} $line -> clock mode check wns tns count]} {
        incr rows
        if {$wns eq "none"} {
            continue
        }
        if {![string is double -strict $wns]} {
            verdict slack:table 0 "unreadable slack '$wns' for $clock $mode $check"
            continue
        }
        if {$wns < 0} {
            lappend negative "$clock $mode $check $wns ps ($count endpoints)"
        }
    }
}
if {$rows == 0} {
    verdict slack:table 0 "no slack table in final_timing.rpt"
} elseif {[llength $negative] == 0} {
    verdict slack:negative 1 "no negative slack in $rows rows"
} else {
    set listed [expr {"slack" in $pending}]
    verdict slack:negative $listed "[join $negative {; }][expr {$listed ? {, listed as pending} : {}}]"
}

puts "$checks checks, $failures failed"
exit [expr {$failures > 0}]
