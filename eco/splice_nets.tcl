# =============================================================================
# splice_nets.tcl   DEF with the wiring of listed nets from another DEF
# =============================================================================
#
# Usage: tclsh eco/splice_nets.tcl PATCHED.def ROUTED.def LIST START.def OUT.def
#
# The listed nets take their NETS entries from ROUTED, and every other entry
# comes from PATCHED unchanged. Each other entry is then compared with
# START's, which it must equal.

lassign $argv patched_file routed_file list_file start_file output_file

proc fail {message} {
    puts stderr "splice_nets: $message"
    exit 1
}

proc read_text {path} {
    if {[catch {open $path r} channel]} {
        fail "cannot read $path"
    }
    set text [read $channel]
    close $channel
    return $text
}

# The NETS section as its head, its entries by name in order, and its tail
proc net_entries {path text} {
    set first [string first "\nNETS " $text]
    set last  [string first "\nEND NETS" $text]
    if {$first < 0 || $last < $first} {
        fail "$path has no NETS section"
    }
    set head_end [string first "\n" $text [expr {$first + 1}]]
    set body [string range $text [expr {$head_end + 1}] $last]
    set entries {}
    foreach entry [lrange [split [string map [list "\n    - " "\x01"] "\n$body"] "\x01"] 1 end] {
        set name [lindex [split $entry " "] 0]
        dict set entries $name [string trimright "    - $entry" "\n"]
    }
    list [string range $text 0 $head_end] $entries [string range $text $last end]
}

# Pins of an entry, without its wiring
proc pins_of {entry} {
    regsub {\s*\+ ROUTED.*} $entry "" entry
    regsub {\s*;\s*$} $entry "" entry
    regsub -all {\s+} [string trim $entry] " "
}

set names [split [string trim [read_text $list_file]] "\n"]
if {[llength $names] == 0} {
    fail "$list_file names no net"
}

lassign [net_entries $patched_file [read_text $patched_file]] head entries tail
lassign [net_entries $routed_file [read_text $routed_file]] - routed -
lassign [net_entries $start_file [read_text $start_file]] - start -

# -----------------------------------------------------------------------------
# Splice
# -----------------------------------------------------------------------------

foreach name $names {
    if {![dict exists $entries $name] || ![dict exists $routed $name]} {
        fail "$name is not a net of both $patched_file and $routed_file"
    }
    set entry [dict get $routed $name]
    if {[pins_of $entry] ne [pins_of [dict get $entries $name]]} {
        fail "$name has other pins in $routed_file than in $patched_file"
    }
    if {![string match "*+ ROUTED*" $entry] && [regexp -all {\(\s*\S+\s+\S+\s*\)} [pins_of $entry]] > 1} {
        fail "$name has no wiring in $routed_file"
    }
    dict set entries $name $entry
}

# -----------------------------------------------------------------------------
# Other nets against the start
# -----------------------------------------------------------------------------

set listed {}
foreach name $names {
    dict set listed $name 1
}
set changed {}
dict for {name entry} $entries {
    if {[dict exists $listed $name]} {
        continue
    }
    if {![dict exists $start $name] || [dict get $start $name] ne $entry} {
        lappend changed $name
    }
}

set channel [open $output_file w]
puts -nonewline $channel $head
puts $channel [join [dict values $entries] "\n"]
puts -nonewline $channel [string trimleft $tail "\n"]
close $channel

puts "splice_nets: [llength $names] nets spliced, [llength $changed] other nets differ from the start"
if {[llength $changed] > 0} {
    fail "other nets differ from $start_file, first [lrange $changed 0 9]"
}
