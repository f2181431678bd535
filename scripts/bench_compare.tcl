# =============================================================================
# bench_compare.tcl   Result lines of two logs of one bench run
# =============================================================================

proc usage {} {
    puts stderr "usage: tclsh bench_compare.tcl ?-known FILE? ?-part TEST? ?-excuse PATTERN ...? RUN REFERENCE_LOG LOG"
    exit 1
}

proc fail {message} {
    global label
    puts "bench_compare: $label: $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Arguments
# -----------------------------------------------------------------------------

set known_file ""
set part ""
set excuses {}
while {[string match -* [lindex $argv 0]]} {
    switch -- [lindex $argv 0] {
        -known  { set known_file [lindex $argv 1] }
        -part   { set part [lindex $argv 1] }
        -excuse { lappend excuses [lindex $argv 1] }
        default { usage }
    }
    set argv [lrange $argv 2 end]
}
if {[llength $argv] != 3} {
    usage
}
lassign $argv run reference_log new_log
set label $run
if {$part ne ""} {
    append label " (part $part)"
}

# -----------------------------------------------------------------------------
# Result lines of a log
# -----------------------------------------------------------------------------

# Lines that the bench prints to state a result or a cycle count. Failure
# times are dropped, since the failure itself is the result.
set result_patterns {
    {^[0-9]+ results of [0-9]+ blocks, [0-9]+ reference and [0-9]+ original beats, [0-9]+ clk cycles$}
    {^AHB responses: [0-9]+ OKAY \([0-9]+ with wait states\), [0-9]+ ERROR$}
    {^FIGURE [a-z_0-9]+ }
    {^racing writes: }
    {^block alone: }
    {^start after hold = 0: }
    {^frame [0-9]+: }
    {^table writes }
    {^clear and set }
    {^descriptors taken }
    {^first descriptor taken }
    {^parts: }
}

proc result_lines {path} {
    global result_patterns
    if {[catch {open $path r} channel]} {
        fail "cannot read $path"
    }
    set lines {}
    set identity {}
    set verdicts 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^test (\S+), seed (\S+), clk [0-9.]+ ns, hclk starts at [0-9.]+ ns$} $line -> tests seeds]} {
            lappend identity $tests $seeds
            lappend lines [list identity $line]
        } elseif {[regexp {^==== part [0-9]+ of [0-9]+: (\S+), seed ([0-9]+) ====$} $line -> name seed]} {
            lappend lines [list part "$name, seed $seed"]
        } elseif {[regexp {^part (\S+): (PASS|FAIL)$} $line -> name verdict]} {
            lappend lines [list part_verdict "$name $verdict"]
        } elseif {[regexp {^BENCH (PASS|FAIL)$} $line -> verdict]} {
            incr verdicts
            lappend lines [list verdict "BENCH $verdict"]
        } elseif {[regexp {^BENCH FAIL: AHB at [0-9.]+ ns: (.*)$} $line -> message]} {
            lappend lines [list failure "BENCH FAIL: AHB: $message"]
        } elseif {[regexp {^BENCH FAIL: [0-9.]+ ns: (.*)$} $line -> message]} {
            lappend lines [list failure "BENCH FAIL: $message"]
        } elseif {[string match "BENCH FAIL: *" $line]} {
            lappend lines [list failure $line]
        } else {
            foreach pattern $result_patterns {
                if {[regexp $pattern $line]} {
                    lappend lines [list result $line]
                    break
                }
            }
        }
    }
    close $channel

    # A run that stopped early ends with a line that no finished run has
    if {[llength $identity] != 2} {
        fail "$path has no run line, or more than one"
    }
    if {$verdicts > 1} {
        fail "$path has more than one verdict"
    }
    if {[lindex $lines end 0] ne "verdict"} {
        lappend lines [list stop "(no verdict: the run stopped here)"]
    }
    return [list $identity $lines]
}

# One part of a run of several, or the whole of a run of one test, as a run
# of that test alone would print it
proc part_lines {path identity lines name} {
    lassign $identity tests seeds
    if {[llength [split $tests ,]] == 1} {
        if {$tests ne $name} {
            fail "$path is a run of $tests, not of $name"
        }
        set selected [list [list part "$name, seed $seeds"]]
        foreach entry $lines {
            if {[lindex $entry 0] ne "identity"} {
                lappend selected $entry
            }
        }
        return $selected
    }
    set selected {}
    set inside 0
    foreach entry $lines {
        lassign $entry kind text
        if {$kind eq "part"} {
            set inside [string match "$name, *" $text]
            if {$inside} {
                lappend selected $entry
            }
        } elseif {$inside && $kind eq "part_verdict"} {
            lappend selected [list verdict "BENCH [lindex $text 1]"]
            set inside 0
        } elseif {$inside && $kind eq "failure"} {
            regsub -- "^(BENCH FAIL: (AHB: )?)$name: " $text {\1} text
            lappend selected [list failure $text]
        } elseif {$inside} {
            lappend selected $entry
        }
    }
    if {[llength $selected] == 0} {
        fail "$path has no part $name"
    }
    if {[lindex $selected end 0] ni {verdict stop}} {
        lappend selected [list stop "(no verdict: the part stopped here)"]
    }
    return $selected
}

lassign [result_lines $reference_log] reference_identity reference_lines
lassign [result_lines $new_log] new_identity new_lines

# The reference run must have passed and stated its results
if {[lindex $reference_lines end 1] ne "BENCH PASS"} {
    fail "the reference run $reference_log did not pass"
}
foreach kind {results AHB} pattern [lrange $result_patterns 0 1] {
    set found 0
    foreach entry $reference_lines {
        if {[regexp $pattern [lindex $entry 1]]} {
            set found 1
        }
    }
    if {!$found} {
        fail "$reference_log has no $kind line"
    }
}
if {$part ne ""} {
    set reference_lines [part_lines $reference_log $reference_identity $reference_lines $part]
    set new_lines [part_lines $new_log $new_identity $new_lines $part]
}

# -----------------------------------------------------------------------------
# Excused failures
# -----------------------------------------------------------------------------

# Failure lines of the new log that match an excuse pattern are left out, and
# the verdicts of both logs with them, so that the new log may fail on those
# checks alone. A run that stopped early still differs.
set excused 0
if {[llength $excuses] > 0} {
    set kept {}
    foreach entry $new_lines {
        lassign $entry kind text
        if {$kind in {verdict part_verdict}} {
            continue
        }
        if {$kind eq "failure"} {
            set match 0
            foreach pattern $excuses {
                if {[string match $pattern $text]} {
                    set match 1
                }
            }
            if {$match} {
                incr excused
                continue
            }
        }
        lappend kept $entry
    }
    set new_lines $kept
    set kept {}
    foreach entry $reference_lines {
        if {[lindex $entry 0] ni {verdict part_verdict}} {
            lappend kept $entry
        }
    }
    set reference_lines $kept
}

# -----------------------------------------------------------------------------
# Known differences of this run
# -----------------------------------------------------------------------------

# Each line holds a run name and a glob pattern of the first line of the new
# log that differs. The two logs must agree up to that line, and the lines
# after it are not compared.
set known {}
if {$known_file ne ""} {
    if {[catch {open $known_file r} channel]} {
        fail "cannot read $known_file"
    }
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[catch {llength $line} fields] || $fields != 2} {
            fail "$known_file line $number is not a run name and a pattern"
        }
        if {[lindex $line 0] eq $run} {
            lappend known [lindex $line 1]
        }
    }
    close $channel
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

set count [expr {max([llength $reference_lines], [llength $new_lines])}]
for {set index 0} {$index < $count} {incr index} {
    set reference_text [lindex $reference_lines $index 1]
    set new_text [lindex $new_lines $index 1]
    if {$index >= [llength $reference_lines]} {
        set reference_text "(end of log)"
    }
    if {$index >= [llength $new_lines]} {
        set new_text "(end of log)"
    }
    if {$reference_text eq $new_text} {
        continue
    }
    foreach pattern $known {
        if {[string match $pattern $new_text]} {
            puts "bench_compare: $label: known difference at result line [expr {$index + 1}]: $new_text"
            puts "bench_compare: $label: [expr {[llength $reference_lines] - $index}] reference and\
                  [expr {[llength $new_lines] - $index}] new lines from there on not compared"
            exit 0
        }
    }
    puts "bench_compare: $label: result line [expr {$index + 1}] differs"
    puts "  reference $reference_log: $reference_text"
    puts "  new       $new_log: $new_text"
    exit 1
}
if {[llength $known] > 0} {
    fail "the known difference ([join $known {, }]) is no longer seen: take it off $known_file"
}
if {[llength $excuses] > 0} {
    puts "bench_compare: $label: [llength $new_lines] result lines equal, $excused failures excused"
} else {
    puts "bench_compare: $label: [llength $new_lines] result lines equal"
}
