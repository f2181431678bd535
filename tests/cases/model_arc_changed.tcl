# =============================================================================
# model_arc_changed.tcl   SS timing model with one output arc 40 ps late
# =============================================================================
#
# Usage: tclsh tests/cases/model_arc_changed.tcl MODEL BAD_MODEL

lassign $argv model_path bad_path
set channel [open $model_path r]
set lines [split [read $channel] \n]
close $channel

# The late clock-to-output arc of res_data[8] is its timing group without an
# sdf_cond, because the model keeps the early times in the groups with one
set port  {res_data[8]}
set shift 40.0

proc shifted {row} {
    set values [lmap value [split $row ,] {format %.2f [expr {$value + $::shift}]}]
    join $values ,
}

set in_port 0
set early 0
set table ""
set changed 0
set output {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set in_port [expr {$name eq $port}]
        set table ""
    } elseif {$in_port && [regexp {^\s*timing\(\)} $line]} {
        set early 0
        set table ""
    } elseif {$in_port && [regexp {sdf_cond} $line]} {
        set early 1
    } elseif {$in_port && [regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
        # a table starts
    } elseif {$in_port && !$early && $table in {cell_rise cell_fall}
              && [regexp {^(\s*(?:values\()?")([-0-9.,]+)(".*)$} $line -> head row tail]} {
        set line "$head[shifted $row]$tail"
        incr changed
    }
    lappend output $line
}

if {$changed == 0} {
    puts stderr "model_arc_changed: no late arc of $port in $model_path"
    exit 1
}
file mkdir [file dirname $bad_path]
set channel [open $bad_path w]
puts -nonewline $channel [join $output \n]
close $channel
puts "model_arc_changed: $changed table rows of $port moved $shift ps later in $bad_path"
