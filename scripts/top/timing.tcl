# =============================================================================
# timing.tcl   Trial top: extraction and shift timing at one corner
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)
set top_dir      $::env(TOP_DIR)
set ::top_corner $::env(TOP_CORNER)
set_thread_count $::env(NUM_CORES)

set corner_tags {ss SS ff FF}
if {![dict exists $corner_tags $::top_corner]} {
    error "top timing: TOP_CORNER is $::top_corner, not one of [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $::top_corner]

# -----------------------------------------------------------------------------
# Views and routed top
# -----------------------------------------------------------------------------

# The block is its timing model, and the drivers' buffer comes from the kit
read_liberty $::env(TOP_MODEL_LIB)
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TOP_BLOCK_LEF)
read_def $top_dir/route.def

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# Cut resistances as in the block's extraction, which the technology LEF
# leaves out
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_dir/route_$::top_corner.spef

# -----------------------------------------------------------------------------
# Shift timing
# -----------------------------------------------------------------------------

read_sdc $::env(TOP_SDC)

# Model pins with timing arcs. The unread inputs have none, and stay untimed.
set arcs {}
set channel [open $::env(TOP_MODEL_LIB) r]
set pin ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        continue
    }
    if {$pin ne "" && [regexp {^\s*timing\s*\(} $line]} {
        dict set arcs $pin 1
    }
}
close $channel

# Every signal port with an arc in the model and outside case analysis must
# be timed
set untimed {}
set without_arcs 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {scan_en scan_mode clk hclk VDD VSS}} {
        continue
    }
    if {![dict exists $arcs $name]} {
        incr without_arcs
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay max]
    } else {
        set paths [find_timing_paths -to $port -path_delay max]
    }
    if {[llength $paths] == 0} {
        lappend untimed $name
    }
}

set rows {}
foreach clock {clk hclk} {
    foreach {check delay} {setup max hold min} {
        set worst none
        set failing 0
        foreach group [list $clock ${clock}_top] {
            set paths [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1000000 \
                -endpoint_path_count 1 -sort_by_slack]
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq "none" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    incr failing
                }
            }
        }
        if {$worst ne "none"} {
            set worst [format %.1f $worst]
        }
        lappend rows [format "%-5s %-6s %-6s %10s %8d" $::top_corner $clock $check $worst $failing]
    }
}

sta::redirect_file_begin $top_dir/timing_$::top_corner.rpt
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded
sta::redirect_file_end

set channel [open $top_dir/timing_$::top_corner.txt w]
foreach row $rows {
    puts $channel $row
}
puts $channel [format "%-5s ports without arcs %d" $::top_corner $without_arcs]
puts $channel [format "%-5s untimed ports %d %s" $::top_corner [llength $untimed] [join [lrange $untimed 0 9] { }]]
close $channel
puts [join $rows "\n"]
puts "top timing: [llength $untimed] untimed ports"
