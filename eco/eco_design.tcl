# =============================================================================
# eco_design.tcl   Design description of the patched source copy
# =============================================================================
#
# Usage: tclsh eco/eco_design.tcl COPY_DIR FINAL_DIR
#
# Sign-off resolves the paths of a design description from the project root,
# wherever the description lies, so a copy that kept the checkout's relative
# paths would be checked against the unpatched RTL and bench. Every path that
# names a file or folder of the copy becomes absolute, under FINAL_DIR, where
# the copy is moved once it is complete. Synthesis, which runs inside the
# copy, reads the same paths.

package require json

proc fail {message} {
    puts stderr "eco_design: $message"
    exit 1
}

if {[llength $argv] != 2} {
    fail "usage: tclsh eco/eco_design.tcl COPY_DIR FINAL_DIR"
}
lassign $argv copy_dir final_dir
set final_dir [file normalize $final_dir]
set description $copy_dir/design.json

if {![file readable $description]} {
    fail "cannot read $description"
}
set channel [open $description r]
set text [read $channel]
close $channel

# -----------------------------------------------------------------------------
# Paths into the copy
# -----------------------------------------------------------------------------

# Strings only, so that keys, numbers and nulls keep their form
set result ""
set rewritten 0
set position 0
foreach {match} [regexp -all -inline -indices {"(?:[^"\\]|\\.)*"} $text] {
    lassign $match first last
    set value [string range $text [expr {$first + 1}] [expr {$last - 1}]]
    append result [string range $text $position [expr {$first - 1}]]
    if {[regexp {^[A-Za-z0-9_.-]+/[^"\\]*$} $value] && [file exists $copy_dir/$value]} {
        append result "\"$final_dir/$value\""
        incr rewritten
    } else {
        append result [string range $text $first $last]
    }
    set position [expr {$last + 1}]
}
append result [string range $text $position end]

# -----------------------------------------------------------------------------
# Sources and bench must all come from the copy
# -----------------------------------------------------------------------------

if {[catch {json::json2dict $result} design]} {
    fail "$description does not parse: $design"
}
set listed {}
foreach key {files inc} {
    lappend listed {*}[dict get $design $key]
}
foreach key {files inc data} {
    lappend listed {*}[dict get $design bench $key]
}
if {[dict get $design model] ne "null"} {
    lappend listed [dict get $design model]
}
if {[llength [dict get $design files]] == 0 || [llength [dict get $design bench files]] == 0} {
    fail "$description lists no RTL or no bench files"
}
foreach path $listed {
    if {![string match $final_dir/* $path]} {
        fail "$path of $description is not in the copy"
    }
}

set channel [open $description w]
puts -nonewline $channel $result
close $channel
puts "eco_design: $rewritten paths of $description now name $final_dir"
