# =============================================================================
# abstract_pin_moved.tcl   Abstract with a fill pin moved along its edge
# =============================================================================
#
# Usage: tclsh tests/cases/abstract_pin_moved.tcl LEF BAD_LEF

lassign $argv lef_path bad_path
set channel [open $lef_path r]
set lines [split [read $channel] \n]
close $channel

# ref_data[0] moves 4.32 um north on the west edge, off its shape in the GDS
set pin  {ref_data[0]}
set step 4.32

set in_pin 0
set moved 0
set output {}
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set in_pin [expr {$name eq $pin}]
    } elseif {$in_pin && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
        set line [format "%s%s %.3f %s %.3f%s" $head $x1 [expr {$y1 + $step}] $x2 [expr {$y2 + $step}] $tail]
        incr moved
    }
    lappend output $line
}

if {$moved == 0} {
    puts stderr "abstract_pin_moved: no shape of $pin in $lef_path"
    exit 1
}
file mkdir [file dirname $bad_path]
set channel [open $bad_path w]
puts -nonewline $channel [join $output \n]
close $channel
puts "abstract_pin_moved: $pin moved $step um north in $bad_path"
