# =============================================================================
# spare_plan.tcl   Spare cells for the planned netlist changes
# =============================================================================
#
# Usage: tclsh scripts/spare_plan.tcl -spares SPARE_CELLS -layout DEF
#            -barrier BARRIER_CELLS -estimate ESTIMATE -report REPORT
#
# Exits 1 when a cell of either change finds no free spare within reach.

proc fail {message} {
    puts "spare plan: error: $message"
    exit 1
}

set switches {-spares -layout -barrier -estimate -report}
if {[llength $argv] != 2 * [llength $switches]} {
    fail "usage: tclsh scripts/spare_plan.tcl [join [lmap option $switches {list $option FILE}]]"
}
set files {}
foreach {option value} $argv {
    if {$option ni $switches} {
        fail "unknown option $option"
    }
    dict set files $option $value
}
foreach option $switches {
    if {![dict exists $files $option]} {
        fail "missing option $option"
    }
    if {$option ne "-report" && ![file readable [dict get $files $option]]} {
        fail "cannot read [dict get $files $option]"
    }
}

# Distances are kept in nm, as integers
set reach 20000

proc nanometres {microns} {
    expr {round($microns * 1000.0)}
}

proc microns {nanometres} {
    format %.3f [expr {$nanometres / 1000.0}]
}

proc plain {name} {
    string map {\\ ""} $name
}

# =============================================================================
# Spare kinds and decompositions
# =============================================================================

# Logic of each spare kind, as arguments and expression
set kind_logic {
    inv    {{a}          {!$a}}
    buf    {{a}          {$a}}
    hold   {{a}          {$a}}
    nand2  {{a b}        {!($a && $b)}}
    nor2   {{a b}        {!($a || $b)}}
    and2   {{a b}        {$a && $b}}
    or2    {{a b}        {$a || $b}}
    xor2   {{a b}        {$a != $b}}
    ao21   {{a1 a2 b}    {$a1 && $a2 || $b}}
    ao22   {{a1 a2 b1 b2} {$a1 && $a2 || $b1 && $b2}}
    aoi21  {{a1 a2 b}    {!($a1 && $a2 || $b)}}
    oai21  {{a1 a2 b}    {!(($a1 || $a2) && $b)}}
}
set kinds [concat flop [dict keys $kind_logic] tiehi tielo]

# Sequential families, one spare each
set sequential_family {
    SDFH   flop
}

# Combinational families: inputs, function, and the spare cells that build
# it, each as {kind output inputs}, with Y the master's output. Every entry
# is checked below over all its input values.
set decompositions {
    INV    {A}               {!$A}
           {{inv Y A}}
    BUF    {A}               {$A}
           {{buf Y A}}
    NAND2  {A B}             {!($A && $B)}
           {{nand2 Y A B}}
    NOR2   {A B}             {!($A || $B)}
           {{nor2 Y A B}}
    AND2   {A B}             {$A && $B}
           {{and2 Y A B}}
    OR2    {A B}             {$A || $B}
           {{or2 Y A B}}
    XOR2   {A B}             {$A != $B}
           {{xor2 Y A B}}
    AO21   {A1 A2 B}         {$A1 && $A2 || $B}
           {{ao21 Y A1 A2 B}}
    AO22   {A1 A2 B1 B2}     {$A1 && $A2 || $B1 && $B2}
           {{ao22 Y A1 A2 B1 B2}}
    AOI21  {A1 A2 B}         {!($A1 && $A2 || $B)}
           {{aoi21 Y A1 A2 B}}
    OAI21  {A1 A2 B}         {!(($A1 || $A2) && $B)}
           {{oai21 Y A1 A2 B}}
    AND3   {A B C}           {$A && $B && $C}
           {{and2 ab A B} {and2 Y ab C}}
    AND4   {A B C D}         {$A && $B && $C && $D}
           {{and2 ab A B} {and2 cd C D} {and2 Y ab cd}}
    AND5   {A B C D E}       {$A && $B && $C && $D && $E}
           {{and2 ab A B} {and2 cd C D} {and2 abcd ab cd} {and2 Y abcd E}}
    OR3    {A B C}           {$A || $B || $C}
           {{or2 ab A B} {or2 Y ab C}}
    OR4    {A B C D}         {$A || $B || $C || $D}
           {{or2 ab A B} {or2 cd C D} {or2 Y ab cd}}
    OR5    {A B C D E}       {$A || $B || $C || $D || $E}
           {{or2 ab A B} {or2 cd C D} {or2 abcd ab cd} {or2 Y abcd E}}
    NAND3  {A B C}           {!($A && $B && $C)}
           {{and2 ab A B} {nand2 Y ab C}}
    NOR3   {A B C}           {!($A || $B || $C)}
           {{or2 ab A B} {nor2 Y ab C}}
    AO31   {A1 A2 A3 B}      {$A1 && $A2 && $A3 || $B}
           {{and2 a12 A1 A2} {ao21 Y a12 A3 B}}
    AO32   {A1 A2 A3 B1 B2}  {$A1 && $A2 && $A3 || $B1 && $B2}
           {{and2 a12 A1 A2} {ao22 Y a12 A3 B1 B2}}
    AO211  {A1 A2 B C}       {$A1 && $A2 || $B || $C}
           {{or2 bc B C} {ao21 Y A1 A2 bc}}
    AO222  {A1 A2 B1 B2 C1 C2} {$A1 && $A2 || $B1 && $B2 || $C1 && $C2}
           {{ao22 ab A1 A2 B1 B2} {ao21 Y C1 C2 ab}}
}

# Exhaustive check of every decomposition
set family_kinds $sequential_family
foreach {family inputs function steps} $decompositions {
    set width [llength $inputs]
    for {set code 0} {$code < (1 << $width)} {incr code} {
        set values {}
        set bits {}
        for {set index 0} {$index < $width} {incr index} {
            set bit [expr {($code >> $index) & 1}]
            dict set values [lindex $inputs $index] $bit
            lappend bits $bit
        }
        set expected [apply [list $inputs [list expr $function]] {*}$bits]
        foreach step $steps {
            set arguments [lassign $step kind output]
            if {![dict exists $kind_logic $kind]} {
                fail "decomposition of $family uses $kind, which is no logic spare"
            }
            lassign [dict get $kind_logic $kind] names body
            if {[llength $names] != [llength $arguments]} {
                fail "decomposition of $family gives $kind [llength $arguments] inputs"
            }
            set levels {}
            foreach signal $arguments {
                if {![dict exists $values $signal]} {
                    fail "decomposition of $family reads $signal before it is driven"
                }
                lappend levels [dict get $values $signal]
            }
            dict set values $output [apply [list $names [list expr $body]] {*}$levels]
        }
        if {![dict exists $values Y] || [dict get $values Y] != $expected} {
            fail "decomposition of $family is wrong for inputs $inputs = $bits"
        }
    }
    dict set family_kinds $family [lmap step $steps {lindex $step 0}]
}

proc family_of {master} {
    if {![regexp {^([A-Z]+[0-9]*)x[0-9]+(p[0-9]+)?_ASAP7_75t_[A-Z]+$} $master -> family]} {
        return ""
    }
    return $family
}

proc drive_of {master} {
    if {![regexp {x([0-9]+)(p([0-9]+))?_} $master -> whole - fraction]} {
        return 0
    }
    expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}
}

# =============================================================================
# Spares
# =============================================================================

set spares {}
set spares_by_kind {}
set channel [open [dict get $files -spares] r]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
        continue
    }
    if {![string is list $line] || [llength $line] != 7 || ![string is double -strict [lindex $line 5]]
            || ![string is double -strict [lindex $line 6]]} {
        fail "[dict get $files -spares]:$number: unparsed line: $line"
    }
    lassign $line name group kind master clock x y
    if {$kind ni $kinds} {
        fail "[dict get $files -spares]:$number: unknown spare kind $kind"
    }
    if {[dict exists $spares $name]} {
        fail "[dict get $files -spares]:$number: spare $name listed twice"
    }
    dict set spares $name [dict create group $group kind $kind master $master clock $clock \
        x [nanometres $x] y [nanometres $y]]
    dict lappend spares_by_kind $kind $name
}
close $channel
if {[dict size $spares] == 0} {
    fail "no spares in [dict get $files -spares]"
}

# =============================================================================
# Release 1.2 change as built
# =============================================================================

set barrier_cells {}
set type_counts {}
set channel [open [dict get $files -barrier] r]
set number 0
set section ""
while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
        if {$section eq "instances" && [llength $barrier_cells] > 0} {
            break
        }
        continue
    }
    if {$line eq "Cells added, by type"} {
        set section types
        continue
    }
    if {[regexp {^type\s+count$} $line]} {
        continue
    }
    if {[regexp {^instance\s+type\s+x \(um\)\s+y \(um\)$} $line]} {
        set section instances
        continue
    }
    if {![string is list $line]} {
        fail "[dict get $files -barrier]:$number: unparsed line: $line"
    }
    switch -- $section {
        types {
            if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]]} {
                fail "[dict get $files -barrier]:$number: unparsed line: $line"
            }
            dict set type_counts [lindex $line 0] [lindex $line 1]
        }
        instances {
            if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]]
                    || ![string is double -strict [lindex $line 3]]} {
                fail "[dict get $files -barrier]:$number: unparsed line: $line"
            }
            lassign $line name master x y
            lappend barrier_cells [dict create name $name master $master \
                x [nanometres $x] y [nanometres $y]]
        }
        default {
            fail "[dict get $files -barrier]:$number: unparsed line: $line"
        }
    }
}
close $channel

set listed {}
foreach cell $barrier_cells {
    dict incr listed [dict get $cell master]
}
if {[llength $barrier_cells] == 0 || [lsort -stride 2 $listed] ne [lsort -stride 2 $type_counts]} {
    fail "[dict get $files -barrier]: the instance list ([llength $barrier_cells] cells) does not match the count by type"
}

set unknown {}
foreach cell $barrier_cells {
    set master [dict get $cell master]
    if {![dict exists $family_kinds [family_of $master]]} {
        dict set unknown $master 1
    }
}
if {[dict size $unknown] > 0} {
    fail "no decomposition for master [join [dict keys $unknown] {, }]"
}

# =============================================================================
# Revision B estimate
# =============================================================================

# Each line is a count, the kinds of one cell group joined by + with
# choices split by |, and the anchor register
set estimate {}
set channel [open [dict get $files -estimate] r]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    if {![string is list $line] || [llength $line] != 3 || ![string is integer -strict [lindex $line 0]]
            || [lindex $line 0] < 1} {
        fail "[dict get $files -estimate]:$number: unparsed line: $line"
    }
    lassign $line count choices anchor
    set options {}
    foreach choice [split $choices |] {
        set group [split $choice +]
        foreach kind $group {
            if {$kind ni $kinds} {
                fail "[dict get $files -estimate]:$number: unknown spare kind $kind"
            }
        }
        lappend options $group
    }
    lappend estimate [dict create line $number count $count options $options anchor [plain $anchor]]
}
close $channel
if {[llength $estimate] == 0} {
    fail "no cells in [dict get $files -estimate]"
}

# =============================================================================
# Layout: anchor places and register clocks
# =============================================================================

set wanted_places {}
set wanted_clocks {}
foreach entry $estimate {
    dict set wanted_places [dict get $entry anchor] 1
    if {"flop" in [concat {*}[dict get $entry options]]} {
        dict set wanted_clocks [dict get $entry anchor] 1
    }
}
foreach cell $barrier_cells {
    if {[dict get $family_kinds [family_of [dict get $cell master]]] eq "flop"} {
        dict set wanted_clocks [plain [dict get $cell name]] 1
    }
}

set layout [dict get $files -layout]
set channel [open $layout r]
fconfigure $channel -encoding iso8859-1
set text [read $channel]
close $channel

if {![regexp {\sUNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $text -> units] || $units <= 0} {
    fail "$layout: no UNITS DISTANCE MICRONS"
}

# Section of the DEF between its header line and END
proc def_section {name} {
    set start [string first "\n$name " $::text]
    set end [expr {$start < 0 ? -1 : [string first "\nEND $name" $::text $start]}]
    if {$end < 0} {
        fail "$::layout: no complete $name section"
    }
    string range $::text $start $end
}

# Component by its plain name, with backslashes allowed before any
# character that is neither a letter, a digit nor an underscore
set components [def_section COMPONENTS]
if {![regexp {^\s*COMPONENTS\s+(\d+)\s*;} $components -> declared]
        || [regexp -all -line {^\s*-\s} $components] != $declared} {
    fail "$layout: the COMPONENTS count does not match its entries"
}
set places {}
foreach name [dict keys $wanted_places] {
    set pattern ""
    foreach character [split $name ""] {
        if {[string is alnum $character] || $character eq "_"} {
            append pattern $character
        } else {
            append pattern "\\\\?\\$character"
        }
    }
    if {![regexp "\\n\\s*-\\s+$pattern\\s+(\\S+)(\[^;\]*);" $components -> master rest]} {
        continue
    }
    if {![regexp {\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $rest -> x y]} {
        fail "$layout: $name is not placed"
    }
    dict set places $name [list $x $y $master]
}
unset components

# Pins of every clock net, and the net on each pin of the clock tree
set nets [def_section NETS]
unset text
set clock_nets {}
set clock_pins {}
set position 0
while {[set position [string first "USE CLOCK" $nets $position]] >= 0} {
    set first [expr {[string last ";" $nets $position] + 1}]
    set last [string first ";" $nets $position]
    set statement [string range $nets $first $last]
    if {![regexp {^\s*-\s+(\S+)([^+]*)} $statement -> net head]} {
        fail "$layout: unparsed clock net near [string range $statement 0 80]"
    }
    set pins {}
    foreach {- instance pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $head] {
        lappend pins [plain $instance] $pin
        dict set clock_pins [plain $instance] $pin $net
    }
    dict set clock_nets $net $pins
    set position [expr {$last < 0 ? [string length $nets] : $last}]
}
unset nets

set missing {}
foreach name [dict keys $wanted_places] {
    if {![dict exists $places $name]} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    fail "anchor not in the layout: [join $missing {, }]"
}

# Clock port behind a register's CLK pin, through buffers, inverters and
# clock gates
proc clock_domain {register} {
    set net [expr {[dict exists $::clock_pins $register CLK] ? [dict get $::clock_pins $register CLK] : ""}]
    for {set depth 0} {[dict exists $::clock_nets $net] && $depth < 64} {incr depth} {
        set driver ""
        foreach {instance pin} [dict get $::clock_nets $net] {
            if {$instance eq "PIN"} {
                return $pin
            }
            if {$pin in {Y GCLK}} {
                set driver $instance
            }
        }
        set net ""
        foreach pin {A CLK} {
            if {$driver ne "" && [dict exists $::clock_pins $driver $pin]} {
                set net [dict get $::clock_pins $driver $pin]
                break
            }
        }
    }
    fail "no clock port found behind $register/CLK"
}

set clocks {}
foreach register [dict keys $wanted_clocks] {
    dict set clocks $register [clock_domain $register]
}

# =============================================================================
# Assignment
# =============================================================================

# Spares of a kind within reach of a point, nearest first, as {spare distance}.
# A flop also needs a spare of its own clock.
proc candidates {kind x y clock} {
    set found {}
    foreach name [expr {[dict exists $::spares_by_kind $kind] ? [dict get $::spares_by_kind $kind] : {}}] {
        set spare [dict get $::spares $name]
        if {$kind eq "flop" && [dict get $spare clock] ne $clock} {
            continue
        }
        set distance [expr {abs([dict get $spare x] - $x) + abs([dict get $spare y] - $y)}]
        if {$distance <= $::reach} {
            lappend found [list $name $distance]
        }
    }
    lsort -integer -index 1 $found
}

# Augmenting path from one slot over spares within the limit
proc augment {slot} {
    foreach candidate [dict get $::slot_candidates $slot] {
        lassign $candidate spare distance
        if {$distance > $::limit} {
            break
        }
        if {[info exists ::visited($spare)]} {
            continue
        }
        set ::visited($spare) 1
        if {![info exists ::owner($spare)] || [augment $::owner($spare)]} {
            set ::owner($spare) $slot
            return 1
        }
    }
    return 0
}

# Largest matching of slots of one kind to spares within the limit, as a
# dict of slot to spare. Slots with the fewest candidates go first.
proc match {slots limit} {
    set key [list $limit {*}[lsort $slots]]
    if {[dict exists $::match_cache $key]} {
        return [dict get $::match_cache $key]
    }
    set ::limit $limit
    array unset ::owner
    set order [lsort -integer -index 1 [lmap slot $slots {
        list $slot [llength [dict get $::slot_candidates $slot]]
    }]]
    foreach entry $order {
        array unset ::visited
        augment [lindex $entry 0]
    }
    set result {}
    foreach spare [array names ::owner] {
        dict set result $::owner($spare) $spare
    }
    dict set ::match_cache $key $result
    return $result
}

# Slots of one choice of options, by kind
proc slots_by_kind {items choice} {
    set grouped {}
    foreach item $items option $choice {
        foreach slot [lindex [dict get $item slots] $option] {
            dict lappend grouped [dict get $::slot_kind $slot] $slot
        }
    }
    return $grouped
}

proc match_choice {items choice limit} {
    set result {}
    dict for {kind slots} [slots_by_kind $items $choice] {
        set result [dict merge $result [match $slots $limit]]
    }
    return $result
}

# Every choice of options, the first option of each item first
proc choices {items} {
    set all [list {}]
    foreach item $items {
        set next {}
        foreach partial $all {
            for {set option 0} {$option < [llength [dict get $item options]]} {incr option} {
                lappend next [concat $partial $option]
            }
        }
        set all $next
        if {[llength $all] > 4096} {
            fail "more than 4096 choices of options in one case"
        }
    }
    return $all
}

# Each item needs the spares of one of its options. Returns the items with
# their slots, the choice of options and the matching, the largest one when
# no choice matches in full, and otherwise a full one of least farthest
# distance.
proc assign {items} {
    set ::slot_candidates {}
    set ::slot_kind {}
    set ::match_cache {}
    set distances {}
    set built {}
    set serial 0
    foreach item $items {
        set option_slots {}
        foreach option [dict get $item options] {
            set slots {}
            foreach kind $option {
                set slot [incr serial]
                set found [candidates $kind [dict get $item x] [dict get $item y] [dict get $item clock]]
                dict set ::slot_candidates $slot $found
                dict set ::slot_kind $slot $kind
                foreach candidate $found {
                    dict set distances [lindex $candidate 1] 1
                }
                lappend slots $slot
            }
            lappend option_slots $slots
        }
        dict set item slots $option_slots
        lappend built $item
    }
    set all [choices $built]

    set best_choice ""
    set best_match {}
    set best_needed 0
    foreach choice $all {
        set needed [llength [concat {*}[dict values [slots_by_kind $built $choice]]]]
        set result [match_choice $built $choice $::reach]
        if {$best_choice eq "" || [dict size $result] - $needed > [dict size $best_match] - $best_needed} {
            set best_choice $choice
            set best_match $result
            set best_needed $needed
        }
        if {[dict size $result] == $needed} {
            break
        }
    }
    if {[dict size $best_match] < $best_needed} {
        return [list $built $best_choice $best_match]
    }

    # Least limit at which some choice still matches in full
    set steps [lsort -integer [dict keys $distances]]
    set low 0
    set high [expr {[llength $steps] - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        set limit [lindex $steps $middle]
        set full 0
        foreach choice $all {
            set needed [llength [concat {*}[dict values [slots_by_kind $built $choice]]]]
            set result [match_choice $built $choice $limit]
            if {[dict size $result] == $needed} {
                set full 1
                break
            }
        }
        if {$full} {
            set high $middle
        } else {
            set low [expr {$middle + 1}]
        }
    }
    set limit [lindex $steps $low]
    foreach choice $all {
        set needed [llength [concat {*}[dict values [slots_by_kind $built $choice]]]]
        set result [match_choice $built $choice $limit]
        if {[dict size $result] == $needed} {
            return [list $built $choice $result]
        }
    }
    fail "no full matching at [microns $limit] um after one was found"
}

# =============================================================================
# Cases
# =============================================================================

# A release 1.2 cell stands at the lower-left corner that its report gives
# and an anchor at its DEF placement point. Neither is a centre, so a
# distance can be off by up to a cell's width and height.
set barrier_items {}
foreach cell $barrier_cells {
    set name [plain [dict get $cell name]]
    set master [dict get $cell master]
    set kinds_needed [dict get $family_kinds [family_of $master]]
    set clock [expr {$kinds_needed eq "flop" ? [dict get $clocks $name] : ""}]
    lappend barrier_items [dict create label $name where $master x [dict get $cell x] y [dict get $cell y] \
        clock $clock options [list $kinds_needed] master $master]
}

set estimate_items {}
foreach entry $estimate {
    set anchor [dict get $entry anchor]
    lassign [dict get $places $anchor] x y
    set x [expr {round($x * 1000.0 / $units)}]
    set y [expr {round($y * 1000.0 / $units)}]
    set clock [expr {[dict exists $clocks $anchor] ? [dict get $clocks $anchor] : ""}]
    for {set index 1} {$index <= [dict get $entry count]} {incr index} {
        lappend estimate_items [dict create label "[dict get $entry line].$index" where $anchor x $x y $y \
            clock $clock options [dict get $entry options] master ""]
    }
}

set cases [list \
    "release 1.2 change" "netlist cells" $barrier_items "lower-left corner from the release 1.2 cell report" \
    "revision B"         "cell groups in the estimate" $estimate_items "placement point of the anchor register in the DEF"]

# =============================================================================
# Report
# =============================================================================

set report [open [dict get $files -report] w]
puts $report "Spare plan check"
puts $report ""
puts $report "Spares:   [dict get $files -spares] ([dict size $spares] cells)"
puts $report "Layout:   [dict get $files -layout]"
puts $report "Barrier:  [dict get $files -barrier] ([llength $barrier_cells] cells)"
puts $report "Estimate: [dict get $files -estimate]"
puts $report ""
puts $report "Distance is Manhattan, in um, from the spare's centre to the cell's location,"
puts $report "and must be at most [microns $reach] um. A flop takes a spare flop of its own clock."
puts $report "Each case is matched alone against every spare, one cell a spare, by"
puts $report "augmenting paths per kind, which finds the largest matching. When every"
puts $report "cell is matched, the farthest distance is the least that a full matching"
puts $report "allows. A wide gate is counted as the spares that it breaks into, and an"
puts $report "estimate cell is named by its line, copy and part."

set summaries {}
set failures {}
foreach {case noun items location} $cases {
    lassign [assign $items] built choice result

    set rows {}
    set used {}
    set groups {}
    set farthest 0
    set unassigned {}
    set weaker {}
    foreach item $built option $choice {
        set slots [lindex [dict get $item slots] $option]
        set part 0
        foreach slot $slots {
            incr part
            set kind [dict get $slot_kind $slot]
            set label [dict get $item label]
            if {[llength $slots] > 1} {
                append label /$part
            }
            set clock [expr {$kind eq "flop" ? [dict get $item clock] : ""}]
            if {[dict exists $result $slot]} {
                set spare [dict get $result $slot]
                set distance [lindex [lsearch -inline -index 0 [dict get $slot_candidates $slot] $spare] 1]
                set farthest [expr {max($farthest, $distance)}]
                set group [dict get $spares $spare group]
                dict incr used "$group $kind"
                dict set groups $group 1
                lappend rows [list $label $kind $clock [dict get $item where] [dict get $item x] [dict get $item y] \
                    $spare [microns $distance]]
                set master [dict get $item master]
                if {[llength $slots] == 1 && $master ne ""
                        && [drive_of $master] > [drive_of [dict get $spares $spare master]]} {
                    dict lappend weaker $master $spare
                }
            } else {
                set count [llength [dict get $slot_candidates $slot]]
                set reason [expr {$count == 0 ? "none of its kind in reach" : "its $count in reach serve other cells"}]
                lappend rows [list $label $kind $clock [dict get $item where] [dict get $item x] [dict get $item y] - -]
                lappend unassigned [list $label $kind $reason]
            }
        }
    }
    set needed [llength $rows]
    set assigned [expr {$needed - [llength $unassigned]}]
    set summary [format "%s: %d of %d spares assigned, farthest %s um" $case $assigned $needed [microns $farthest]]
    lappend summaries $summary
    foreach entry $unassigned {
        lassign $entry label kind reason
        lappend failures "$case: $label ($kind) has no free spare within [microns $reach] um, $reason"
    }

    puts $report ""
    puts $report [string repeat = 79]
    puts $report $case
    puts $report [string repeat = 79]
    puts $report ""
    puts $report [format "%-28s %8d" $noun [llength $items]]
    puts $report [format "%-28s %8d" "spares needed" $needed]
    puts $report [format "%-28s %8d" "spares assigned" $assigned]
    puts $report [format "%-28s %8s" "farthest distance (um)" [microns $farthest]]
    puts $report [format "%-28s %8s" "result" [expr {$assigned == $needed ? "PASS" : "FAIL"}]]
    puts $report ""
    puts $report "Location: $location."
    set chosen {}
    foreach item $built option $choice {
        if {[llength [dict get $item options]] > 1} {
            lappend chosen "[dict get $item label] [join [lindex [dict get $item options] $option] +]"
        }
    }
    if {[llength $chosen] > 0} {
        puts $report "Choices taken: [join $chosen {, }]."
    }
    dict for {master names} $weaker {
        puts $report "$master is built from a spare of less drive ([join $names {, }])."
    }

    puts $report ""
    puts $report "Spares used, by group and kind"
    puts $report ""
    set header [format %-10s group]
    foreach kind $kinds {
        append header [format " %5s" $kind]
    }
    puts $report "$header [format %5s total]"
    set totals {}
    foreach group [lsort [dict keys $groups]] {
        set line [format %-10s $group]
        set sum 0
        foreach kind $kinds {
            set count [expr {[dict exists $used "$group $kind"] ? [dict get $used "$group $kind"] : 0}]
            append line [format " %5s" [expr {$count ? $count : "."}]]
            incr sum $count
            dict incr totals $kind $count
        }
        puts $report "$line [format %5d $sum]"
    }
    set line [format %-10s total]
    foreach kind $kinds {
        append line [format " %5d" [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]]
    }
    puts $report "$line [format %5d $assigned]"

    puts $report ""
    puts $report "Cells and their spares"
    puts $report ""
    puts $report [format "%-44s %-6s %-5s %-46s %9s %9s  %-24s %8s" cell kind clock \
        [expr {$case eq "revision B" ? "anchor" : "master"}] "x (um)" "y (um)" spare "distance"]
    foreach row $rows {
        lassign $row label kind clock where x y spare distance
        puts $report [format "%-44s %-6s %-5s %-46s %9s %9s  %-24s %8s" $label $kind $clock $where \
            [microns $x] [microns $y] $spare $distance]
    }
    if {[llength $unassigned] > 0} {
        puts $report ""
        puts $report "Cells without a spare"
        puts $report ""
        foreach entry $unassigned {
            puts $report [format "%-44s %-6s %s" {*}$entry]
        }
    }
}
close $report

foreach summary $summaries {
    puts "spare plan: $summary"
}
foreach failure $failures {
    puts "spare plan: FAIL $failure"
}
if {[llength $failures] > 0} {
    puts "spare plan: FAIL, [llength $failures] cells without a spare, see [dict get $files -report]"
    exit 1
}
puts "spare plan: PASS, see [dict get $files -report]"
