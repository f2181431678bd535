# =============================================================================
# handoff.tcl   Hand-off views of the routed block at one corner
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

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

set lib_dir $platform_dir/lib/NLDM
define_corners $corner

foreach flavor {RVT LVT SLVT SRAM} {
    foreach file [list \
            asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz \
            asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
            asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz \
            asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz \
            asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib] {
        read_liberty $lib_dir/$file
    }
}

# The macros have a typical view only, which every corner shares
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# -----------------------------------------------------------------------------
# Routed design and parasitics
# -----------------------------------------------------------------------------

read_db $results_dir/final.odb

# The views' constraints are the functional ones without input drivers,
# whose delay the timing model would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The kit's rules hold one RC model, so every corner's SPEF comes from the
# same extraction
set spef_file $handoff_dir/${design_name}_$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $spef_file
read_spef $spef_file

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $handoff_dir/${design_name}_$corner.lib

# Port paths at this corner, to compare with the model. These paths carry
# the derates, while the model's arcs do not, because the top derates them.
sta::redirect_file_begin $handoff_dir/${design_name}_$corner.ports.rpt
report_checks -from [all_inputs] -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -to [all_outputs] -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -to [all_outputs] -path_delay min -group_path_count 3 -format full_clock_expanded
sta::redirect_file_end

# -----------------------------------------------------------------------------
# Abstract, netlist and constraints
# -----------------------------------------------------------------------------

# These views do not depend on the corner and are written at the slow one
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef

    # Only logic goes into the netlist, as for equivalence and flat timing
    set physical_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
                lappend physical_masters $name
            }
        }
    }
    write_verilog -remove_cells $physical_masters $handoff_dir/$design_name.v

    write_sdc -digits 3 $handoff_dir/$design_name.sdc
}
