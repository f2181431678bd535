# =============================================================================
# netlist_start_gate_swapped.tcl   Barrier netlist with its start gate an AND
# =============================================================================
#
# Usage: tclsh tests/cases/netlist_start_gate_swapped.tcl IN.v OUT.v

lassign $argv input output

set channel [open $input r]
set text [read $channel]
close $channel

# The OR that joins the start block into the take enable becomes an AND of
# the same drive, so the context registers load while they must not
set count [regsub {\mOR2(x\d+_ASAP7_75t_\w+)(\s+barrier_take_n\s*\()} $text {AND2\1\2} text]
if {$count != 1} {
    puts stderr "netlist_start_gate_swapped: no start gate barrier_take_n in $input"
    exit 1
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "netlist_start_gate_swapped: barrier_take_n OR2 -> AND2"
