# =============================================================================
# file_list.tcl   Simulation file list from design.json
# =============================================================================

package require json

lassign $argv design_file root

set channel [open $design_file r]
set design [json::json2dict [read $channel]]
close $channel

# design sources, macro and cell models, then the bench
set files [dict get $design files]
foreach pattern {model/macros/*.sv model/cells/*.sv} {
    foreach path [lsort [glob -nocomplain -directory $root $pattern]] {
        lappend files [string range $path [expr {[string length $root] + 1}] end]
    }
}
set bench [dict get $design bench]
if {$bench ne "null" && $bench ne ""} {
    lappend files {*}[dict get $bench files]
}

if {[llength $files] == 0} {
    puts stderr "file_list: no files in $design_file"
    exit 1
}
foreach path $files {
    if {![file exists [file join $root $path]]} {
        puts stderr "file_list: missing $path"
        exit 1
    }
    puts [file join $root $path]
}
