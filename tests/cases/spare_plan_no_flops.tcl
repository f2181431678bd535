# =============================================================================
# spare_plan_no_flops.tcl   Spare list with every spare flop removed
# =============================================================================
#
# Usage: tclsh tests/cases/spare_plan_no_flops.tcl SPARE_CELLS OUT

lassign $argv from to

set channel [open $from r]
set lines [split [read $channel] \n]
close $channel

set kept {}
set removed 0
foreach line $lines {
    if {![string match #* $line] && [lindex $line 2] eq "flop"} {
        incr removed
        continue
    }
    lappend kept $line
}
if {$removed == 0} {
    puts stderr "spare_plan_no_flops: no flop in $from"
    exit 1
}

file mkdir [file dirname $to]
set channel [open $to w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "spare_plan_no_flops: $removed spare flops removed"
