# =============================================================================
# netlist_gate_swapped.tcl   Netlist copy with one AND2 made an OR2
# =============================================================================
#
# Usage: tclsh tests/cases/netlist_gate_swapped.tcl IN.v OUT.v

lassign $argv input output

set channel [open $input r]
set text [read $channel]
close $channel

# Top outputs but the scan chains
set outputs [dict create]
foreach {match port} [regexp -all -inline {\moutput\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;} $text] {
    if {$port ne "scan_out"} {
        dict set outputs $port 1
    }
}

# First AND2 that drives a top output, so a difference shows at the port
set pattern {\n\s*(AND2(x\d+)_ASAP7_75t_(\w+))\s+(\S+)\s*\(([^;]*)\);}
set chosen ""
set from 0
while {[regexp -start $from -indices $pattern $text match master drive flavour instance pins]} {
    set from [lindex $match 1]
    set pin_text [string range $text {*}$pins]
    if {[regexp {\.Y\(\s*(\w+)(?:\[\d+\])?\s*\)} $pin_text -> net] && [dict exists $outputs $net]} {
        set chosen [string range $text {*}$instance]
        set old_master [string range $text {*}$master]
        set new_master OR2[string range $text {*}$drive]_ASAP7_75t_[string range $text {*}$flavour]
        set text [string replace $text {*}$master $new_master]
        break
    }
}
if {$chosen eq ""} {
    puts stderr "netlist_gate_swapped: no AND2 drives a top output in $input"
    exit 1
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "netlist_gate_swapped: $chosen $old_master -> $new_master"
