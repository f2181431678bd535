# =============================================================================
# abstract_pin_covered.tcl   Abstract with one pin under an obstruction again
# =============================================================================
#
# Usage: tclsh tests/cases/abstract_pin_covered.tcl ABSTRACT_LEF BAD_LEF

lassign $argv lef_file bad_file
set channel [open $lef_file r]
set text [read $channel]
close $channel

# The M6 shape of ref_data[0] becomes an obstruction as well
if {![regexp {PIN ref_data\[0\]\s.*?LAYER M6 ;\s*RECT\s+([-\d. ]+);} $text -> rect]} {
    puts stderr "abstract_pin_covered: no M6 shape of ref_data\[0\] in $lef_file"
    exit 1
}
set obstruction "    LAYER M6 ;\n     RECT  [string trim $rect] ;\n"
if {![regsub {(\n  OBS\n)} $text "\\1$obstruction" text]} {
    puts stderr "abstract_pin_covered: no OBS section in $lef_file"
    exit 1
}

file mkdir [file dirname $bad_file]
set channel [open $bad_file w]
puts -nonewline $channel $text
close $channel
puts "abstract_pin_covered: ref_data\[0\] covered on M6 ($rect)"
