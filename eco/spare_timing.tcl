# =============================================================================
# spare_timing.tcl   Port arcs and descriptor path, one corner a session
# =============================================================================

source [file join [file dirname [info script]] timing_session.tcl]

set report_file  $::env(TIMING_REPORT)
open_timing_session spare_timing

proc ps {value} {
    format %.2f $value
}

# Clock arrival at a register's rising-edge clock pin
proc clock_arrival {pin} {
    get_property $pin arrival_max_rise
}

set channel [open $report_file w]

# -----------------------------------------------------------------------------
# Slack and mean clock arrival
# -----------------------------------------------------------------------------

foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach delay {max min} {
        set path [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1]
        if {[llength $path] == 0} {
            error "spare_timing: no $delay path of $name"
        }
        puts $channel [format "slack\t%s\t%s\t%s" $name $delay [ps [get_property $path slack]]]
    }
    if {$name in {clk hclk}} {
        puts $channel [format "mean\t%s\t-\t%s" $name [ps [mean_clock_arrival $name]]]
    }
}

# Worst hold endpoints of each clock
foreach clock {clk hclk} {
    foreach path [find_timing_paths -path_group $clock -path_delay min -group_path_count 8 -endpoint_path_count 1] {
        puts $channel [format "hold\t%s\t%s\t%s" [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [ps [get_property $path slack]]]
    }
}

# -----------------------------------------------------------------------------
# Descriptor input path
# -----------------------------------------------------------------------------

set path [find_timing_paths -from [get_ports desc_*] -path_delay max -group_path_count 1]
if {[llength $path] == 0} {
    error "spare_timing: no path from the descriptor inputs"
}
set end_pin [get_property $path endpoint]
set end_inst [get_property [get_cells -of_objects $end_pin] full_name]
puts $channel [format "desc\t%s\t%s\t%s" [get_full_name [get_property $path startpoint]] [get_full_name $end_pin] \
    [ps [get_property $path slack]]]
puts $channel [format "desc_clock\t%s\t-\t%s" $end_inst [ps [clock_arrival [get_pins $end_inst/CLK]]]]
set path [find_timing_paths -from [get_ports desc_*] -path_delay min -group_path_count 1]
puts $channel [format "desc_hold\t%s\t%s\t%s" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [ps [get_property $path slack]]]

# -----------------------------------------------------------------------------
# Output arcs
# -----------------------------------------------------------------------------

# Worst path to each output, split into the launching register's clock
# arrival, its clock to QN and the data delay after QN
foreach port [get_ports -quiet {desc_* res_* ref_* org_* ahb_*}] {
    if {[get_property $port direction] ne "output"} {
        continue
    }
    set path [find_timing_paths -to $port -path_delay max -group_path_count 1]
    if {[llength $path] == 0} {
        continue
    }
    set start [get_property $path startpoint]
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set clock 0.0
    if {![get_property $start is_port]} {
        set clock [clock_arrival [get_pins [get_property [get_cells -of_objects $start] full_name]/CLK]]
    }
    puts $channel [format "output\t%s\t%s\t%s\t%s\t%s\t%s" [get_full_name $port] [get_full_name $start] \
        [ps $clock] [ps $launch] [ps [expr {$arrival - $launch}]] [ps $arrival]]
}
close $channel
