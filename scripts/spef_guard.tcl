# =============================================================================
# spef_guard.tcl   Loaded drivers that the SPEF leaves unannotated
# =============================================================================

# Up to five drivers with a load and no parasitics. A line of the annotation
# report that names no pin or port, or a report without its count, is an
# error.
proc loaded_unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found \d+ partially unannotated drivers} $annotation]} {
        error "the annotation report gives no count of partially unannotated drivers"
    }
    set loaded {}
    foreach line [lrange [split $annotation "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        set port [[ord::get_db_block] findBTerm $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
            set load_count [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
        } elseif {$port ne "NULL"} {
            set net [$port getNet]
            set load_count [expr {$net eq "NULL" ? 0 : [$net getITermCount]}]
        } else {
            error "unparsed line in the annotation report: $line"
        }
        if {$load_count > 0} {
            lappend loaded $name
        }
        if {[llength $loaded] >= 5} {
            break
        }
    }
    if {![regexp {Found 0 partially unannotated drivers} $annotation] && [llength $loaded] == 0} {
        lappend loaded "(partially unannotated drivers)"
    }
    return $loaded
}
