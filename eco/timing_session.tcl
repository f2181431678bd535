# =============================================================================
# timing_session.tcl   One corner of a routed layout, for the ECO reports
# =============================================================================
#
# open_timing_session SCRIPT reads the Liberty of TIMING_CORNER (ss, tt or
# ff), the layout TIMING_DEF, its extraction TIMING_SPEF and the constraint
# files TIMING_SDC, on NUM_CORES threads. The constraints come after the
# parasitics, as in the final timing. SCRIPT names the caller in errors.

source [file join [file dirname [info script]] .. flow views.tcl]

proc open_timing_session {script} {
    set platform_dir $::env(PLATFORM_DIR)
    set corner       $::env(TIMING_CORNER)
    set_thread_count $::env(NUM_CORES)

    set corner_tags {ss SS tt TT ff FF}
    if {![dict exists $corner_tags $corner]} {
        error "$script: TIMING_CORNER is $corner, not one of [dict keys $corner_tags]"
    }
    foreach file [corner_liberty_files $platform_dir [dict get $corner_tags $corner] $::env(TIMING_SEQ_DIR)] {
        read_liberty $file
    }

    read_layout_def $platform_dir $::env(TIMING_DEF)
    read_spef $::env(TIMING_SPEF)

    set ::clock_tree_built 1
    foreach sdc $::env(TIMING_SDC) {
        read_sdc $sdc
    }
}
