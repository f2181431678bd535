# =============================================================================
# handoff.tcl   Hand-off views of the routed block at one corner
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]

set platform_dir $::env(PLATFORM_DIR)
set results_dir  $::env(RESULTS_DIR)
set handoff_dir  $::env(HANDOFF_DIR)
set corner       $::env(VIEW_CORNER)
set_thread_count $::env(NUM_CORES)
file mkdir $handoff_dir

# -----------------------------------------------------------------------------
# Liberty of the one corner
# -----------------------------------------------------------------------------

# One corner a session, because with several loaded every timing model
# takes the slow clock-to-output
set corner_tags {ss SS tt TT ff FF}
if {![dict exists $corner_tags $corner]} {
    error "handoff: VIEW_CORNER is $corner, not one of [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $corner]

define_corners $corner
foreach file [corner_liberty_files $platform_dir $tag] {
    read_liberty $file
}

# -----------------------------------------------------------------------------
# Routed design and parasitics
# -----------------------------------------------------------------------------

read_db $results_dir/final.odb

# The views' constraints are the functional ones without input drivers,
# whose delay the timing model would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The make rules copy this corner's SPEF into the views before the session,
# by default the sign-off extraction of the routed layout
read_spef $handoff_dir/${design_name}_$corner.spef

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $handoff_dir/${design_name}_$corner.lib

# Port paths at this corner, with the derates. The model's setup and hold
# arcs carry the derates too, while its delay arcs leave them to the top.
sta::redirect_file_begin $handoff_dir/${design_name}_$corner.ports.rpt
report_checks -from [all_inputs] -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -to [all_outputs] -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -to [all_outputs] -path_delay min -group_path_count 3 -format full_clock_expanded
sta::redirect_file_end

# -----------------------------------------------------------------------------
# Abstract and constraints
# -----------------------------------------------------------------------------

# These views do not depend on the corner and are written at the slow one.
# The netlist view is the final stage's own netlist, which the equivalence
# check proves, so it is copied rather than written here.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef
    write_sdc -digits 3 $handoff_dir/${design_name}_func.sdc

    # Naming a mode turns the functional one into it and drops its
    # constraints, so the shift file is resolved on the same tree
    set_mode shift
    read_sdc $::env(VIEW_SHIFT_SDC)
    write_sdc -digits 3 $handoff_dir/${design_name}_shift.sdc
}
