# =============================================================================
# pair_spares.tcl   Netlist copy with spare flops paired or tied
# =============================================================================
#
# Usage: tclsh tools/equiv/pair_spares.tcl IN.v OUT.v LIST
#
# LIST "-" names no flop, for the spare database, where no spare is used.
#
# Registers are paired by name, so each spare flop that LIST names takes the
# name of the register it holds. Every other spare flop has no partner, and
# a pin that it reaches leaves its register unpaired, so it becomes a
# TIEHI on its QN once that net is found to reach SI pins alone. With
# scan_en held low no SI pin is read, and its D, tied low, gives QN high
# from the first edge on.

lassign $argv input output list

set names {}
set channel [open [expr {$list eq "-" ? "/dev/null" : $list}] r]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq "" || [string match #* $line]} {
        continue
    }
    if {[llength $line] != 2} {
        puts stderr "pair_spares: $list: not a name pair: $line"
        exit 1
    }
    dict set names {*}$line
}
close $channel
if {$list ne "-" && [dict size $names] == 0} {
    puts stderr "pair_spares: $list names no flop"
    exit 1
}

set channel [open $input r]
set text [read $channel]
close $channel

# Spare flops, each with its QN net
set flops {}
foreach {match name body} [regexp -all -inline {\n\s*SDF\w+\s+(spare_\w+_flop\d*)\s*\(([^;]*);} $text] {
    if {![regexp {\.QN\((\S+?)\)} $body -> qn]} {
        puts stderr "pair_spares: $name has no QN net"
        exit 1
    }
    dict set flops $name $qn
}
dict for {name register} $names {
    if {![dict exists $flops $name]} {
        puts stderr "pair_spares: $name is not a spare flop of $input"
        exit 1
    }
}

# Pins on each spare QN net
set loads {}
foreach {match pin net} [regexp -all -inline {\.(\w+)\((spare_\w+_flop\d*_qn)\)} $text] {
    dict lappend loads $net $pin
}

set tied 0
dict for {name qn} $flops {
    if {[dict exists $names $name]} {
        set register [dict get $names $name]
        set pattern "(\n\\s*SDF\\w+\\s+)${name}(\\s*\\()"
        set count [regsub -- $pattern $text "\\1\\\\[string map {& \\& \\ \\\\} $register] \\2" text]
    } else {
        set others [lsearch -all -inline -not -exact [dict get $loads $qn] QN]
        if {[llength $others] == 0 || [llength [lsearch -all -inline -not -exact $others SI]] > 0} {
            puts stderr "pair_spares: the unused $name drives [join $others {, }], not SI pins alone"
            exit 1
        }
        set count [regsub -- "(\n\\s*)SDF\\w+\\s+$name\\s*\\(\[^;\]*;" $text "\\1TIEHIx1_ASAP7_75t_R $name (.H($qn));" text]
        incr tied
    }
    if {$count != 1} {
        puts stderr "pair_spares: $name is declared $count times in $input"
        exit 1
    }
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "pair_spares: [dict size $names] spare flops named as their registers, $tied unused ones tied"
