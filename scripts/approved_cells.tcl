# =============================================================================
# approved_cells.tcl   Yield-approved cell list from the kit views
# =============================================================================
#
# Usage: tclsh scripts/approved_cells.tcl OUT_DIR [PLATFORM_DIR]

proc fail {message} {
    puts stderr "approved_cells: $message"
    exit 1
}

if {[llength $argv] < 1 || [llength $argv] > 2} {
    fail "usage: tclsh scripts/approved_cells.tcl OUT_DIR \[PLATFORM_DIR\]"
}
set out_dir [lindex $argv 0]
if {[llength $argv] == 2} {
    set platform [lindex $argv 1]
} elseif {[info exists env(FLOW_HOME)]} {
    set platform [file join $env(FLOW_HOME) platforms asap7]
} else {
    fail "FLOW_HOME is not set and no platform folder was given"
}

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

# The standard-cell library is five Liberty families in four threshold
# flavours. The multi-bit flops (DFFHQN*V*X) and DFHV2X have placeholder
# views and no layout in the kit GDS, so they are not read.
set families {AO OA INVBUF SIMPLE SEQ}
set flavours {LVT RVT SLVT SRAM}
set corners  {SS TT FF}
set lef_tags {L R SL SRAM}

set liberty_files {}
foreach family $families {
    foreach flavour $flavours {
        foreach corner $corners {
            set pattern "asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*.lib*"
            set found [lsort [glob -nocomplain -directory [file join $platform lib NLDM] $pattern]]
            if {[llength $found] == 0} {
                fail "missing Liberty file [file join $platform lib NLDM $pattern]"
            }
            foreach path $found {
                lappend liberty_files [list $flavour $corner $path]
            }
        }
    }
}

set lef_files {}
foreach tag $lef_tags {
    set pattern "asap7sc7p5t_28_${tag}_1x_*.lef"
    set found [glob -nocomplain -directory [file join $platform lef] $pattern]
    if {[llength $found] != 1} {
        fail "expected one LEF file [file join $platform lef $pattern], found [llength $found]"
    }
    lappend lef_files [lindex $found 0]
}

# -----------------------------------------------------------------------------
# Liberty: inputs and sequential kind of every cell
# -----------------------------------------------------------------------------

# Only the lines that matter pass the filter, which keeps the read to seconds.
set filter {^\s*(cell|pin|direction|ff|latch|statetable|clock_gating_integrated_cell)\s*[(:]}

foreach entry $liberty_files {
    lassign $entry flavour corner path
    if {[catch {open [list | zcat -f $path | grep -E $filter] r} channel]} {
        fail "cannot read $path: $channel"
    }
    set cell ""
    set pin ""
    set cells_in_file 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell $name
            set pin ""
            incr cells_in_file
            set inputs($cell,$corner) 0
            set liberty_flavour($cell) $flavour
        } elseif {$cell eq ""} {
            continue
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*direction\s*:\s*"?(\w+)} $line -> direction]} {
            if {$direction eq "input" && $pin ne ""} {
                incr inputs($cell,$corner)
            }
        } else {
            set sequential($cell) 1
        }
    }
    if {[catch {close $channel} message]} {
        fail "cannot read $path: $message"
    }
    if {$cells_in_file == 0} {
        fail "no cells in $path"
    }
}

# Every cell must be characterised alike at every corner
foreach cell [array names liberty_flavour] {
    set count $inputs($cell,[lindex $corners 0])
    foreach corner $corners {
        if {![info exists inputs($cell,$corner)]} {
            fail "$cell has no Liberty model at the $corner corner"
        }
        if {$inputs($cell,$corner) != $count} {
            fail "$cell has $count inputs at one corner and $inputs($cell,$corner) at $corner"
        }
    }
    set input_count($cell) $count
}

# -----------------------------------------------------------------------------
# LEF: placeable cells, physical cells and macros
# -----------------------------------------------------------------------------

# Class and number of signal pins of each macro in one LEF file
proc read_lef {path} {
    global lef_class signal_pins
    set channel [open $path r]
    set names {}
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set macro $name
            lappend names $macro
            set lef_class($macro) ""
            set signal_pins($macro) 0
        } elseif {$macro eq ""} {
            continue
        } elseif {[regexp {^\s*CLASS\s+([^;]+?)\s*;} $line -> class]} {
            set lef_class($macro) $class
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
            incr signal_pins($macro)
        } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
            incr signal_pins($macro) -1
            set pin ""
        } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $macro} {
            set macro ""
            set pin ""
        }
    }
    close $channel
    return $names
}

set library_cells {}
foreach path $lef_files {
    foreach cell [read_lef $path] {
        lappend library_cells $cell
        set placeable($cell) 1
    }
}
if {[llength $library_cells] == 0} {
    fail "no cells in the library LEF files"
}

set macros {}
foreach path [glob -nocomplain -directory [file join $platform lef] *.lef] {
    foreach name [read_lef $path] {
        if {[string match BLOCK* $lef_class($name)]} {
            lappend macros $name
        }
    }
}

# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------

set approved {}
set dont_use {}
set physical {}
set slvt {}
set rule_count [dict create below_x1 0 slvt_sequential 0 wide_ao_oa 0 no_layout 0]

# A cell without a Liberty model must be a tap, fill or decap cell, which
# has supply pins only. The kit marks some of them CLASS CORE alone.
foreach cell [lsort -unique $library_cells] {
    if {![info exists liberty_flavour($cell)]} {
        if {$signal_pins($cell) != 0} {
            fail "$cell has signal pins but no Liberty model"
        }
        lappend physical $cell
        lappend approved $cell
    }
}

foreach cell [lsort [array names liberty_flavour]] {
    set flavour $liberty_flavour($cell)
    if {$flavour eq "SLVT"} {
        lappend slvt $cell
    }

    if {![info exists placeable($cell)]} {
        dict incr rule_count no_layout
        lappend dont_use $cell
        continue
    }

    # Drive strength from the name: x1p5 is 1.5, xp33 is 0.33
    set base [lindex [split $cell _] 0]
    if {![regexp {^.*x(\d+p\d+|\d+|p\d+)[A-Za-z]*$} $base -> drive]} {
        fail "$cell has no drive strength in its name"
    }
    set drive [string map {p .} $drive]
    if {[string index $drive 0] eq "."} {
        set drive "0$drive"
    }

    if {$drive < 1.0} {
        dict incr rule_count below_x1
        lappend dont_use $cell
    } elseif {$flavour eq "SLVT" && [info exists sequential($cell)]} {
        dict incr rule_count slvt_sequential
        lappend dont_use $cell
    } elseif {[regexp {^(AOI?|OAI?)\d|^[AO]\d+[AO]\d} $base] && $input_count($cell) > 6} {
        dict incr rule_count wide_ao_oa
        lappend dont_use $cell
    } else {
        lappend approved $cell
    }
}

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

# The first three files serve the tools, slvt and macros the audit
file mkdir $out_dir
set outputs [dict create \
    approved.txt [lsort $approved] \
    dont_use.txt [lsort $dont_use] \
    physical.txt [lsort $physical] \
    slvt.txt     [lsort $slvt] \
    macros.txt   [lsort -unique $macros]]

set liberty_count [array size liberty_flavour]
set summary [list \
    "kit cells read           [expr {$liberty_count + [llength $physical]}]" \
    "tap, fill and decap      [llength $physical]" \
    "below x1 drive           [dict get $rule_count below_x1]" \
    "SLVT sequential          [dict get $rule_count slvt_sequential]" \
    "AO and OA over 6 inputs  [dict get $rule_count wide_ao_oa]" \
    "no layout view           [dict get $rule_count no_layout]" \
    "approved                 [llength $approved]" \
    "macros                   [llength [dict get $outputs macros.txt]]"]
dict set outputs summary.txt $summary

# Each file is written whole and then renamed, so a failed run leaves none half written
dict for {name lines} $outputs {
    set path [file join $out_dir $name]
    set channel [open $path.part w]
    if {[llength $lines] > 0} {
        puts $channel [join $lines \n]
    }
    close $channel
    file rename -force $path.part $path
}

foreach line $summary {
    puts "approved_cells: $line"
}
