# =============================================================================
# netlist_port_missing.tcl   Routed netlist without the res_ready port
# =============================================================================
#
# Usage: tclsh tests/cases/netlist_port_missing.tcl NETLIST BAD_NETLIST

lassign $argv netlist_path bad_path
set channel [open $netlist_path r]
set text [read $channel]
close $channel

# res_ready leaves the port list and its declaration, and stays an implicit
# net of the cells that read it
set port res_ready
set header_end [string first ";" $text [string first "module achillea_fme" $text]]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]

set removed [regsub "\n\\s*$port," $header "" header]
incr removed [regsub "\n input $port;" $body "" body]

if {$removed != 2} {
    puts stderr "netlist_port_missing: $port not found in the header and declarations of $netlist_path"
    exit 1
}
file mkdir [file dirname $bad_path]
set channel [open $bad_path w]
puts -nonewline $channel "$header$body"
close $channel
puts "netlist_port_missing: $port taken out of the ports in $bad_path"
