#!/usr/bin/env tclsh
# =============================================================================
# touched_path_late.tcl   Faulty touched-path report: one setup slack -5 ps
# =============================================================================
#
# Usage: tclsh touched_path_late.tcl REPORT FAULTY_REPORT
#
# Copies a report of eco/touched_paths.tcl and sets the setup slack of its
# first timed net to -5.00 ps, and prints that net's name.

lassign $argv source target
set channel [open $source r]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

set changed ""
set out {}
foreach line $lines {
    set fields [split $line "\t"]
    if {$changed eq "" && [string index $line 0] ne "#" && [string is double -strict [lindex $fields 1]]} {
        set changed [lindex $fields 0]
        set line [join [lreplace $fields 1 1 -5.00] "\t"]
    }
    lappend out $line
}
if {$changed eq ""} {
    error "touched_path_late: $source has no timed net"
}
set channel [open $target w]
puts $channel [join $out "\n"]
close $channel
puts "touched_path_late: $changed"
