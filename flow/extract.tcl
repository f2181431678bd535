# =============================================================================
# extract.tcl   Parasitics of a routed DEF, as sign-off extracts them
# =============================================================================

source [file join [file dirname [info script]] views.tcl]

set platform_dir $::env(PLATFORM_DIR)
set def_file     $::env(EXTRACT_DEF)
set spef_file    $::env(EXTRACT_SPEF)

read_layout_def $platform_dir $def_file

# The technology LEF gives the cuts no resistance. These are the kit's via
# values (ohm), with V8's taken for V9, which the kit leaves out.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The router's own extraction read about 15% more wire capacitance than
# sign-off's on the routed layout of run 13, and hold at FF 3.4 ps high. The
# flow's timing after routing therefore uses this extraction.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
