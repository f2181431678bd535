# =============================================================================
# touched_paths.tcl   Worst setup and hold slack through each touched net
# =============================================================================
#
# Reads a routed layout with its extraction at one corner and writes, for
# each net of TOUCHED_NETS, the worst setup and hold slack of the paths
# through it. A net that the layout lacks is written as "absent", a net that
# no timed path crosses (a tie net, say) as "untimed". With TOUCHED_STRICT
# set, an absent net is an error, since the list was written from this
# layout.

source [file join [file dirname [info script]] timing_session.tcl]

set corner       $::env(TIMING_CORNER)
set report_file  $::env(TIMING_REPORT)
set strict       [expr {[info exists ::env(TOUCHED_STRICT)] && $::env(TOUCHED_STRICT) eq "1"}]
open_timing_session touched_paths

set channel [open $::env(TOUCHED_NETS) r]
set names [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel
if {[llength $names] == 0} {
    error "touched_paths: $::env(TOUCHED_NETS) names no net"
}

# Worst slack of the paths through a net, or "untimed"
proc worst_through {net delay} {
    set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        return untimed
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack eq "INF" || $slack eq "inf"} {
        return untimed
    }
    format %.2f $slack
}

set absent {}
set out [open $report_file w]
puts $out "# net\tsetup_ps\thold_ps\tcorner $corner"
foreach name $names {
    set net [get_nets -quiet $name]
    if {[llength $net] == 0} {
        lappend absent $name
        puts $out [format "%s\tabsent\tabsent" $name]
        continue
    }
    puts $out [format "%s\t%s\t%s" $name [worst_through $net max] [worst_through $net min]]
}
close $out

puts "touched_paths: [llength $names] nets, [llength $absent] absent, corner $corner"
if {$strict && [llength $absent] > 0} {
    error "touched_paths: nets absent from the layout: [join [lrange $absent 0 4] {, }]"
}
