# =============================================================================
# model_limits_raised.tcl   SS timing model with two port limits raised
# =============================================================================
#
# Usage: tclsh tests/cases/model_limits_raised.tcl MODEL BAD_MODEL

lassign $argv model_path bad_path
set channel [open $model_path r]
set lines [split [read $channel] \n]
close $channel

# scan_out[27] gets back the output buffer's own load limit, which the
# writer gave every output before the limits were written, and desc_valid
# a slew limit 20 ps over the kit's input pin limit
set changes {
    scan_out[27] max_capacitance 92.16000
    desc_valid   max_transition  340.00000
}

set pin ""
set changed {}
set output {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set pin ""
    } else {
        foreach {port attribute value} $changes {
            if {$pin eq $port && $port ni $changed
                    && [regexp "^(\\s*$attribute\\s*:\\s*)\[^;\]+(;.*)\$" $line -> head tail]} {
                set line $head$value$tail
                lappend changed $port
            }
        }
    }
    lappend output $line
}

if {[llength $changed] != [llength $changes] / 3} {
    puts stderr "model_limits_raised: only [join $changed {, }] changed in $model_path"
    exit 1
}
file mkdir [file dirname $bad_path]
set channel [open $bad_path w]
puts -nonewline $channel [join $output \n]
close $channel
puts "model_limits_raised: scan_out\[27\] max_capacitance 92.16 fF, desc_valid max_transition 340 ps in $bad_path"
