# =============================================================================
# spef_net_removed.tcl   SPEF copy without one loaded net
# =============================================================================
#
# Usage: tclsh tests/cases/spef_net_removed.tcl SPEF BAD_SPEF

lassign $argv spef_path bad_path
set input [open $spef_path r]
file mkdir [file dirname $bad_path]
set output [open $bad_path w]

proc mapped {name} {
    if {[dict exists $::name_map $name]} {
        return [dict get $::name_map $name]
    }
    return $name
}

# The first net driven by a cell output with a plain instance name and at
# least one cell input among its loads is left out. A plain name is printed
# the same by the timer, so the failure can be matched to it.
set name_map {}
set in_map   0
set section  {}
set removed  ""
while {[gets $input line] >= 0} {
    if {$section ne ""} {
        lappend section $line
        if {$line ne "*END"} {
            continue
        }
        set driver ""
        set loads 0
        foreach entry $section {
            if {[regexp {^\*I (\S+):(\S+) ([IOB])} $entry -> instance pin direction]} {
                if {$direction eq "O"} {
                    set driver [mapped $instance]/$pin
                } elseif {$direction eq "I"} {
                    incr loads
                }
            }
        }
        if {$loads > 0 && [regexp {^[A-Za-z0-9_]+/\w+$} $driver]} {
            regexp {^\*D_NET (\S+)} [lindex $section 0] -> net
            set removed [list [mapped $net] $driver]
            gets $input line
            if {$line ne ""} {
                puts $output $line
            }
            break
        }
        puts $output [join $section \n]
        set section {}
        continue
    }

    if {[string range $line 0 6] eq "*D_NET "} {
        set in_map 0
        set section [list $line]
        continue
    }
    if {$line eq "*NAME_MAP"} {
        set in_map 1
    } elseif {$in_map && [regexp {^(\*\d+) (\S+)$} $line -> key name]} {
        dict set name_map $key [string map {\\ ""} $name]
    }
    puts $output $line
}

fcopy $input $output
close $input
close $output

if {$removed eq ""} {
    puts stderr "spef_net_removed: no net with a cell driver and loads in $spef_path"
    file delete $bad_path
    exit 1
}
lassign $removed net driver
puts "spef_net_removed: net $net left out of $bad_path, driven by $driver"
