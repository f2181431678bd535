# =============================================================================
# netlist_mark_unreset.tcl   Revision B netlist whose waiting mark ignores rst
# =============================================================================
#
# Usage: tclsh tests/cases/netlist_mark_unreset.tcl IN.v OUT.v

lassign $argv input output

set channel [open $input r]
set text [read $channel]
close $channel

# The AND2 that clears the waiting mark in reset becomes an OR2, so a
# ctu_end barrier taken before rst_n still marks the first result after it
set count [regsub {\mAND2(x\d+_ASAP7_75t_\w+\s+spare_\w+\s*\([^;]*\.Y\(revb_waiting_next\))} $text {OR2\1} text]
if {$count != 1} {
    puts stderr "netlist_mark_unreset: no AND2 drives revb_waiting_next in $input"
    exit 1
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "netlist_mark_unreset: the waiting mark's reset AND2 -> OR2"
