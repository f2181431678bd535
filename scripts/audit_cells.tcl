# =============================================================================
# audit_cells.tcl   Instance audit against the approved cell list
# =============================================================================
#
# Usage: tclsh scripts/audit_cells.tcl CELLS_DIR DESIGN [TOP]
#
# DESIGN is a Verilog netlist (.v) or a DEF (.def), either may be gzipped.

proc fail {message} {
    puts stderr "audit_cells: $message"
    exit 1
}

if {[llength $argv] < 2 || [llength $argv] > 3} {
    fail "usage: tclsh scripts/audit_cells.tcl CELLS_DIR DESIGN \[TOP\]"
}
lassign $argv cells_dir design top

# -----------------------------------------------------------------------------
# Cell lists
# -----------------------------------------------------------------------------

foreach name {approved physical slvt macros} {
    set path [file join $cells_dir $name.txt]
    if {![file readable $path]} {
        fail "missing $path, run scripts/approved_cells.tcl first"
    }
    set channel [open $path r]
    foreach cell [split [string trim [read $channel]] \n] {
        set member($name,$cell) 1
    }
    close $channel
}
if {[llength [array names member approved,*]] == 0} {
    fail "the approved list in $cells_dir is empty"
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {![file readable $design]} {
    fail "cannot read $design"
}
set channel [open $design r]
if {[file extension $design] eq ".gz"} {
    zlib push gunzip $channel
    set kind [file extension [file rootname $design]]
} else {
    set kind [file extension $design]
}
if {[catch {read $channel} text]} {
    fail "cannot read $design: $text"
}
close $channel

# Instance count of each master, over the whole design
set masters [dict create]

if {$kind eq ".def"} {
    # String search, because a regular expression over a routed DEF of some
    # hundred megabytes takes the better part of an hour
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text [expr {$start + 1}]]
    if {$start < 0 || $end < 0} {
        fail "$design has no COMPONENTS section"
    }
    set header_end [string first ";" $text $start]
    if {![regexp {^\s*COMPONENTS\s+(\d+)\s*$} [string range $text $start [expr {$header_end - 1}]] -> declared]} {
        fail "$design has an unreadable COMPONENTS header"
    }
    set section [string range $text [expr {$header_end + 1}] $end]
    set found 0
    foreach statement [split $section ";"] {
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> instance master]} {
            dict incr masters $master
            incr found
        }
    }
    if {$found != $declared} {
        fail "$design declares $declared components but lists $found"
    }

} elseif {$kind eq ".v"} {
    # Escaped names never name a kit cell, so they are replaced before parsing.
    # Block comments are cut by index, since a lazy pattern over the whole
    # netlist takes far too long.
    regsub -all {\\\S+} $text {escaped_name} text
    regsub -all -line {//.*$} $text {} text
    while {[set open_at [string first "/*" $text]] >= 0} {
        set close_at [string first "*/" $text [expr {$open_at + 2}]]
        if {$close_at < 0} {
            fail "$design has an unclosed comment"
        }
        set text [string replace $text $open_at [expr {$close_at + 1}] " "]
    }

    set keywords {input output inout wire reg logic tri wand wor supply0 supply1
                  assign parameter localparam integer genvar always initial
                  function task specify defparam}
    set modules [dict create]
    set module ""
    foreach statement [split $text ";"] {
        regsub {^(\s*endmodule\M)+} $statement {} statement
        if {[regexp {^\s*module\s+([A-Za-z_][\w$]*)} $statement -> name]} {
            set module $name
            dict set modules $module [dict create]
        } elseif {$module ne ""
                  && [regexp {^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?([A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(} $statement -> master instance]
                  && $master ni $keywords} {
            dict update modules $module contents {
                dict incr contents $master
            }
        }
    }
    if {[dict size $modules] == 0} {
        fail "$design holds no module"
    }

    # The top is named, or is the one module that no other instantiates
    if {$top eq ""} {
        set candidates [dict keys $modules]
        dict for {module contents} $modules {
            foreach master [dict keys $contents] {
                set candidates [lsearch -all -inline -not -exact $candidates $master]
            }
        }
        if {[llength $candidates] != 1} {
            fail "cannot tell the top module of $design among: $candidates"
        }
        set top [lindex $candidates 0]
    }
    if {![dict exists $modules $top]} {
        fail "$design has no module $top"
    }

    # Flatten the hierarchy by multiplying counts down from the top
    proc flatten {module factor} {
        global modules masters
        dict for {master number} [dict get $modules $module] {
            if {[dict exists $modules $master]} {
                flatten $master [expr {$factor * $number}]
            } else {
                dict incr masters $master [expr {$factor * $number}]
            }
        }
    }
    flatten $top 1

} else {
    fail "$design is neither a Verilog netlist (.v) nor a DEF (.def)"
}

# -----------------------------------------------------------------------------
# Counts
# -----------------------------------------------------------------------------

set total 0
set macros 0
set physical 0
set slvt 0
set off_list [dict create]
dict for {master number} $masters {
    incr total $number
    if {[info exists member(macros,$master)]} {
        incr macros $number
        continue
    }
    if {![info exists member(approved,$master)]} {
        dict incr off_list $master $number
    }
    if {[info exists member(physical,$master)]} {
        incr physical $number
    }
    if {[info exists member(slvt,$master)]} {
        incr slvt $number
    }
}
if {$total == 0} {
    fail "no instances found in $design"
}

set off_count [tcl::mathop::+ 0 {*}[dict values $off_list]]
set counted [expr {$total - $macros - $physical}]
set share [expr {$counted > 0 ? 100.0 * $slvt / $counted : 0.0}]
set limit 28.0

puts "audit_cells: $design"
puts [format "  %-26s %8d" "instances" $total]
puts [format "  %-26s %8d" "macros" $macros]
puts [format "  %-26s %8d" "tap, fill and decap" $physical]
puts [format "  %-26s %8d" "off the list" $off_count]
puts [format "  %-26s %8d" "counted for the SLVT share" $counted]
puts [format "  %-26s %8d   %.2f%% (at most %.0f%%)" "SLVT" $slvt $share $limit]

set failed 0
if {$off_count > 0} {
    set failed 1
    puts "audit_cells: instances off the list, by cell:"
    foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing $off_list] {
        puts [format "  %-34s %8d" $master $number]
    }
}
if {$share > $limit} {
    set failed 1
    puts "audit_cells: the SLVT share is over its cap"
}
if {$failed} {
    puts "audit_cells: FAIL"
    exit 1
}
puts "audit_cells: PASS"
