# =============================================================================
# model_arc_dropped.tcl   Timing model without the hold arc of res_ready
# =============================================================================
#
# Usage: tclsh tests/cases/model_arc_dropped.tcl MODEL BAD_MODEL

lassign $argv model_path bad_path
set channel [open $model_path r]
set lines [split [read $channel] \n]
close $channel

set port {res_ready}

# The timing group runs from its timing() line to the brace that closes it
set in_port 0
set depth 0
set group_depth -1
set dropped 0
set output {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set in_port [expr {$name eq $port}]
    }
    if {$in_port && $group_depth < 0 && [regexp {^\s*timing\(\)} $line]} {
        set group_depth $depth
        set group {}
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$group_depth >= 0} {
        lappend group $line
        if {$depth <= $group_depth} {
            set group_depth -1
            if {!$dropped && [lsearch -regexp $group {timing_type\s*:\s*hold_rising}] >= 0} {
                incr dropped
            } else {
                lappend output {*}$group
            }
        }
        continue
    }
    lappend output $line
}

if {$dropped == 0} {
    puts stderr "model_arc_dropped: no hold arc of $port in $model_path"
    exit 1
}
file mkdir [file dirname $bad_path]
set channel [open $bad_path w]
puts -nonewline $channel [join $output \n]
close $channel
puts "model_arc_dropped: the hold arc of $port left out of $bad_path"
