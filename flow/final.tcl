# =============================================================================
# final.tcl   Fill, supply connection, final views and reports
# =============================================================================

set ::clock_tree_built 1
set input_stage eco
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Only fill and decap cells of the approved list are placed
set filler_masters {}
foreach pattern $filler_patterns {
    set matches [lsort [lsearch -all -inline -glob [dict keys $approved] $pattern]]
    if {[llength $matches] == 0} {
        error "final: no approved cell matches $pattern"
    }
    lappend filler_masters {*}$matches
}
filler_placement $filler_masters

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

check_placement -verbose

# Decap cells carry M1 shapes, so the routed layout is checked again with
# the fill in place
set router_drc_report $results_dir/final_drc.rpt
detailed_route -check_only -output_drc $router_drc_report
set router_violations [drt::detailed_route_num_drvs]

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

write_stage final

# The netlist leaves out the cells without logic, for equivalence and
# netlist simulation
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
            lappend physical_masters $name
        }
    }
}
write_verilog -remove_cells $physical_masters $results_dir/final.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Grid faults go to a file of their own, so both nets are always checked
set grid_faults 0
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -error_file $results_dir/final_grid_$net.rpt} message]} {
        puts "final: grid check of $net failed: $message"
        incr grid_faults
    }
}

# Instances by kind, with fill counted apart from logic
set counts [dict create macro 0 tap 0 fill 0 decap 0 logic 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macro
    } elseif {[string match TAPCELL* $name]} {
        dict incr counts tap
    } elseif {[string match FILLER* $name]} {
        dict incr counts fill
    } elseif {[string match DECAP* $name]} {
        dict incr counts decap
    } else {
        dict incr counts logic
    }
}

set channel [open $results_dir/final_summary.rpt w]
puts $channel [format "%-28s %10s" item value]
dict for {kind count} $counts {
    puts $channel [format "%-28s %10d" "$kind instances" $count]
}
puts $channel [format "%-28s %10d" "router violations" $router_violations]
puts $channel [format "%-28s %10d" "signal nets without wires" [llength [unrouted_nets]]]
puts $channel [format "%-28s %10d" "supply nets failing check" $grid_faults]
close $channel

sta::redirect_file_begin $results_dir/final_utilization.rpt
report_design_area
sta::redirect_file_end
