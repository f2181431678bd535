# =============================================================================
# setup.tcl   Libraries, views and design of a layout stage
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
set results_dir  $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)
file mkdir $results_dir

# -----------------------------------------------------------------------------
# Liberty at SS and FF
# -----------------------------------------------------------------------------

set lib_dir    $platform_dir/lib/NLDM
set vt_flavors {R RVT L LVT SL SLVT SRAM SRAM}
set macros     {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}

define_corners ss ff

foreach {corner tag} {ss SS ff FF} {
    foreach {suffix flavor} $vt_flavors {
        foreach file [list \
                asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz \
                asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
                asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz \
                asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz \
                asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib] {
            read_liberty -corner $corner $lib_dir/$file
        }
    }

    # The macros have a typical view only, which both corners share
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# -----------------------------------------------------------------------------
# Design, from the netlist or from the previous stage
# -----------------------------------------------------------------------------

if {$input_stage eq ""} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach suffix [dict keys $vt_flavors] {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_verilog $::env(SYNTH_NETLIST_FILES)
    link_design $design_name
} else {
    read_db $results_dir/$input_stage.odb
}

read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# Tracks exist from the floorplan on
if {$input_stage ne ""} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
}

# -----------------------------------------------------------------------------
# Approved cells
# -----------------------------------------------------------------------------

# Every standard cell that the approved list leaves out is kept from repair
set channel [open $::env(APPROVED_CELLS) r]
set approved {}
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
        dict set approved $line 1
    }
}
close $channel
if {[dict size $approved] == 0} {
    error "setup: the approved cell list $::env(APPROVED_CELLS) is empty"
}

set refused 0
foreach cell [get_lib_cells */*_ASAP7_75t_*] {
    if {![dict exists $approved [get_name $cell]]} {
        set_dont_use $cell
        incr refused
    }
}
puts "setup: [dict size $approved] approved cells, $refused others kept from use"

foreach pattern $repair_dont_use {
    set_dont_use [get_lib_cells */$pattern]
}

# -----------------------------------------------------------------------------
# Stage results
# -----------------------------------------------------------------------------

proc write_stage {stage} {
    write_db  $::results_dir/$stage.odb
    write_def $::results_dir/$stage.def
}

# -----------------------------------------------------------------------------
# Shared reports
# -----------------------------------------------------------------------------

# Worst and total slack per clock and check, at the corners that sign-off
# times setup and hold at. Returns the failing endpoint count and the table.
proc timing_summary {title} {
    set lines [list $title "" [format "%-8s %-9s %10s %12s %10s" clock check "WNS (ps)" "TNS (ps)" failing]]
    set missed 0
    foreach clock [all_clocks] {
        set group [get_name $clock]
        foreach {check corner delay} {setup ss max hold ss min hold ff min} {
            set worst [find_timing_paths -path_group $group -corner $corner -path_delay $delay -group_path_count 1]
            set failing [find_timing_paths -path_group $group -corner $corner -path_delay $delay \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
            set total 0.0
            foreach path $failing {
                set total [expr {$total + [get_property $path slack]}]
            }
            set slack none
            if {[llength $worst] > 0} {
                set slack [format %.1f [get_property [lindex $worst 0] slack]]
            }
            lappend lines [format "%-8s %-9s %10s %12.1f %10d" $group "$check/$corner" $slack $total [llength $failing]]
            incr missed [llength $failing]
        }
    }
    return [list $missed [join $lines "\n"]]
}

proc write_paths {file} {
    sta::redirect_file_begin $file
    report_checks -corner ss -path_delay max -group_path_count 3 -format full_clock_expanded
    report_checks -corner ss -path_delay min -group_path_count 1
    report_checks -corner ff -path_delay min -group_path_count 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
}

# Signal nets with two or more pins and no wire
proc unrouted_nets {} {
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            lappend unrouted [$net getName]
        }
    }
    return $unrouted
}

# Design repair with the scan controls free. The functional constraints hold
# scan_en and scan_mode constant, and the timer then leaves the nets behind
# them without slews, while sign-off checks slew and load on every net.
proc repair_design_every_net {} {
    set controls [get_ports {scan_en scan_mode}]
    unset_case_analysis $controls
    repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
    set_case_analysis 0 $controls
}
