# =============================================================================
# drop_port.tcl   Netlist copy with one top output made internal
# =============================================================================
#
# Usage: tclsh tools/equiv/drop_port.tcl IN.v OUT.v PORT

lassign $argv input output port

set channel [open $input r]
set text [read $channel]
close $channel

# Port list of the first module
if {![regexp -indices {module\s+\S+\s*\(} $text header_start]} {
    puts stderr "drop_port: no module header in $input"
    exit 1
}
set header_from [lindex $header_start 1]
set header_end [string first ");" $text $header_from]
if {$header_end < 0} {
    puts stderr "drop_port: no module header in $input"
    exit 1
}
set header [string range $text $header_from $header_end]
set count [regsub -all "(,\\s*)?\\m$port\\M(\\s*,)?" $header {\1} header]
if {$count != 1} {
    puts stderr "drop_port: $port is $count times in the port list of $input"
    exit 1
}
regsub {\(\s*,\s*} $header {(} header
regsub {,\s*\)} $header {)} header
set text [string replace $text $header_from $header_end $header]

# Its declaration becomes a wire, so the drivers stay connected
set count [regsub -all "output\\s+(\\\[\[^\\\]\]*\\\]\\s*)?$port\\s*;" $text "wire \\1$port;" text]
if {$count != 1} {
    puts stderr "drop_port: $port is declared $count times as an output in $input"
    exit 1
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
