# =============================================================================
# view_top.tcl   Top netlist around one block instance
# =============================================================================
#
# Usage: tclsh scripts/view_top.tcl BLOCK_NETLIST TOP_NETLIST

proc fail {message} {
    puts stderr "view_top: $message"
    exit 1
}

if {[llength $argv] != 2} {
    fail "usage: tclsh scripts/view_top.tcl BLOCK_NETLIST TOP_NETLIST"
}
lassign $argv block_netlist top_netlist

set design_name achillea_fme
set top_name    view_top
set instance    u_fme

# -----------------------------------------------------------------------------
# Block ports
# -----------------------------------------------------------------------------

if {[catch {open $block_netlist r} channel]} {
    fail "cannot read $block_netlist"
}
set ports {}
set in_module 0
while {[gets $channel line] >= 0} {
    if {[regexp "^module\\s+$design_name\\M" $line]} {
        set in_module 1
    } elseif {!$in_module} {
        continue
    } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
        lappend ports [list $name $direction $msb $lsb]
    } elseif {[string match endmodule* $line]} {
        break
    }
}
close $channel

if {!$in_module} {
    fail "no module $design_name in $block_netlist"
}
if {[llength $ports] == 0} {
    fail "no port declarations in module $design_name"
}

# -----------------------------------------------------------------------------
# Top netlist
# -----------------------------------------------------------------------------

# Every block port is wired to a top port of the same name and width
set names [lmap port $ports {lindex $port 0}]
set lines [list "module $top_name ([join $names {, }]);"]
foreach port $ports {
    lassign $port name direction msb lsb
    if {$msb eq ""} {
        lappend lines "  $direction $name;"
    } else {
        lappend lines "  $direction \[$msb:$lsb\] $name;"
    }
}
set connections [lmap name $names {format ".%s(%s)" $name $name}]
lappend lines "  $design_name $instance ("
lappend lines "    [join $connections ",\n    "]);"
lappend lines "endmodule"

file mkdir [file dirname $top_netlist]
set channel [open $top_netlist.part w]
puts $channel [join $lines \n]
close $channel
file rename -force $top_netlist.part $top_netlist

puts "view_top: $top_name with [llength $ports] ports written to $top_netlist"
