# =============================================================================
# netlist_chain_shortened.tcl   Netlist copy with one chain cut short
# =============================================================================
#
# Usage: tclsh tests/cases/netlist_chain_shortened.tcl NETLIST CHAIN_REPORT CHAIN OUT
#
# The last flop of the chain takes its scan input from the first flop, so
# the chain shifts through two flops instead of its reported length.

proc fail {message} {
    puts stderr "netlist_chain_shortened: $message"
    exit 1
}

if {[llength $argv] != 4} {
    fail "usage: tclsh tests/cases/netlist_chain_shortened.tcl NETLIST CHAIN_REPORT CHAIN OUT"
}
lassign $argv netlist_path report_path broken_chain out_path

# -----------------------------------------------------------------------------
# First and last flop of the chain
# -----------------------------------------------------------------------------

set channel [open $report_path r]
set first_flop ""
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
        continue
    }
    lassign [regexp -inline -all {\S+} $line] chain clock length first last
    if {$chain eq $broken_chain} {
        set first_flop [string map {\\ ""} $first]
        set last_flop  [string map {\\ ""} $last]
    }
}
close $channel
if {$first_flop eq ""} {
    fail "chain $broken_chain is not in $report_path"
}
if {$first_flop eq $last_flop} {
    fail "chain $broken_chain holds one flop only"
}

# -----------------------------------------------------------------------------
# Rewire
# -----------------------------------------------------------------------------

set channel [open $netlist_path r]
set statements [split [read $channel] \;]
close $channel

# A net is an escaped name up to its space, or a plain name
set net_pattern {(\\\S+\s+|[^()\s]+)}
set first_output ""
set last_index -1
set index 0
foreach statement $statements {
    if {[regexp {^\s*\w+\s+(\\\S+|\S+)\s*\(} $statement match instance]} {
        set instance [string map {\\ ""} $instance]
        if {$instance eq $first_flop} {
            if {![regexp "\\.QN\\(\\s*$net_pattern\\s*\\)" $statement match first_output]} {
                fail "$first_flop has no QN connection"
            }
        } elseif {$instance eq $last_flop} {
            set last_index $index
        }
    }
    incr index
}
if {$first_output eq "" || $last_index < 0} {
    fail "flops $first_flop and $last_flop not both found in $netlist_path"
}

set statement [lindex $statements $last_index]
if {![regexp -indices "\\.SI\\(\\s*$net_pattern\\s*\\)" $statement match input_range]} {
    fail "$last_flop has no SI connection"
}
set old_input [string trim [string range $statement {*}$input_range]]
set first_output [string trimright $first_output]
set statement [string replace $statement {*}$input_range "$first_output "]
lset statements $last_index $statement

set channel [open $out_path w]
puts -nonewline $channel [join $statements \;]
close $channel

puts "netlist_chain_shortened: chain $broken_chain, SI of $last_flop moved from $old_input to $first_output"
