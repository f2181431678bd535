# =============================================================================
# netlist_output_unreset.tcl   Netlist copy with an output flop never reset
# =============================================================================
#
# Usage: tclsh tests/cases/netlist_output_unreset.tcl NETLIST PORT OUT
#
# The flop behind the output port, found through buffers and inverters,
# takes its own QN as D, so it keeps the X it starts with.

proc fail {message} {
    puts stderr "netlist_output_unreset: $message"
    exit 1
}

if {[llength $argv] != 3} {
    fail "usage: tclsh tests/cases/netlist_output_unreset.tcl NETLIST PORT OUT"
}
lassign $argv netlist_path port out_path

set channel [open $netlist_path r]
set statements [split [read $channel] \;]
close $channel

# A net is an escaped name up to its space, or a plain name
set net_pattern {(\\\S+\s+|[^()\s]+)}

# -----------------------------------------------------------------------------
# Drivers by net
# -----------------------------------------------------------------------------

set driver [dict create]
set index 0
foreach statement $statements {
    if {[regexp {^\s*(\w+)\s+(\\\S+|\S+)\s*\(} $statement match cell instance]} {
        foreach pin {Y QN} {
            if {[regexp "\\.$pin\\(\\s*$net_pattern\\s*\\)" $statement match net]} {
                dict set driver [string trim $net] [list $index $cell $pin]
            }
        }
    }
    incr index
}

# -----------------------------------------------------------------------------
# Back from the port to its flop
# -----------------------------------------------------------------------------

set net $port
set flop -1
for {set step 0} {$step < 16 && $flop < 0} {incr step} {
    if {![dict exists $driver $net]} {
        fail "no driver found for net $net"
    }
    lassign [dict get $driver $net] index cell pin
    if {$pin eq "QN"} {
        set flop $index
    } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
        regexp "\\.A\\(\\s*$net_pattern\\s*\\)" [lindex $statements $index] match net
        set net [string trim $net]
    } else {
        fail "$port is driven through $cell, not by buffers from a flop"
    }
}
if {$flop < 0} {
    fail "no flop within 16 cells of $port"
}

set statement [lindex $statements $flop]
regexp {^\s*\w+\s+(\\\S+|\S+)} $statement match instance
regexp "\\.QN\\(\\s*$net_pattern\\s*\\)" $statement match own_output
if {![regexp -indices "\\.D\\(\\s*$net_pattern\\s*\\)" $statement match input_range]} {
    fail "$instance has no D connection"
}
set old_input [string trim [string range $statement {*}$input_range]]
set statement [string replace $statement {*}$input_range "[string trim $own_output] "]
lset statements $flop $statement

set channel [open $out_path w]
puts -nonewline $channel [join $statements \;]
close $channel

puts "netlist_output_unreset: $port from $instance, D moved from $old_input to its own QN"
