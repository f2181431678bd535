# =============================================================================
# barrier_netlist.tcl   Frame barrier logic added to the routed netlist
# =============================================================================

# New cells, new flops by clock, and nets whose pins changed, which
# barrier.tcl places and routes
set barrier_cells {}
set barrier_flops {}
set touched_nets  {}

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

proc plain_name {name} {
    string map {\\ ""} $name
}

proc touch {net} {
    dict set ::touched_nets [$net getName] 1
}

proc register {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "barrier: no register $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "barrier: [plain_name [$inst getName]]/$pin has no net"
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Every input port enters through one buffer, or an inverter for the scan
# controls, and the logic reads that cell's output
proc port_input {port kind} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "barrier: no port $port"
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
        error "barrier: port $port has [llength $loads] loads, not one $kind"
    }
    set cell [[lindex $loads 0] getInst]
    if {![string match ${kind}x* [[$cell getMaster] getName]]} {
        error "barrier: port $port enters through [[$cell getMaster] getName], not a $kind"
    }
    return [pin_net $cell Y]
}

# Inversions from source to net through inverters and buffers alone, or -1
proc inversions {net source} {
    set count 0
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq $source} {
            return [expr {$count % 2}]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return -1
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match INVx* $master]} {
            incr count
        } elseif {![string match BUFx* $master]} {
            return -1
        }
        set net [pin_net [$driver getInst] A]
    }
    return -1
}

# Registers and macros that a net reaches through logic
proc cone_ends {net} {
    set ends {}
    set seen [dict create [$net getName] 1]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                dict set ends [plain_name [$inst getName]] 1
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue $next
                }
            }
        }
        if {[dict size $seen] > 20000} {
            error "barrier: the cone of [$net getName] runs past 20000 nets"
        }
    }
    return [dict keys $ends]
}

proc single_load {net pattern pin} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[string match $pattern [[[$iterm getInst] getMaster] getName]] && [string match $pin [[$iterm getMTerm] getName]]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "barrier: [$net getName] has [llength $found] loads on $pattern/$pin, not one"
    }
    return [lindex $found 0]
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# A new cell of the approved list, its output on a new net of its own name
proc gate {master name args} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL" || ![dict exists $::approved $master]} {
        error "barrier: $master is not on the approved list"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    if {$inst eq "NULL"} {
        error "barrier: cannot create $name"
    }
    lappend ::barrier_cells $inst
    foreach {pin net} $args {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "barrier: $master has no pin $pin"
        }
        attach $iterm $net
    }
    set output [odb::dbNet_create $::block ${name}_out]
    attach [$inst findITerm Y] $output
    return $output
}

proc inverter {name net} {
    gate INVx1_ASAP7_75t_R $name A $net
}

# A new scan flop with its QN on a new net. D, clock and scan pins are
# joined later.
set flop_master SDFHx1_ASAP7_75t_R

proc flop {name domain} {
    set cell [$::db findMaster $::flop_master]
    if {![dict exists $::approved $::flop_master]} {
        error "barrier: $::flop_master is not on the approved list"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "barrier: $name exists already"
    }
    set inst [odb::dbInst_create $::block $cell [string map {[ \\[ ] \\]} $name]]
    lappend ::barrier_cells $inst
    dict set ::barrier_flops [$inst getName] $domain
    regsub {\$.*} $name "" base
    set output [odb::dbNet_create $::block "[string map {. _ [ _ ] ""} $base]_n"]
    attach [$inst findITerm QN] $output
    return $inst
}

proc drive {inst net} {
    attach [$inst findITerm D] $net
}

# An existing flop's D pin moves behind a new gate, whose function joins the
# old D net with the new term
proc gate_d {register master name args} {
    set inst [register $register]
    set old [pin_net $inst D]
    set args [string map [list @D $old] $args]
    set net [gate $master $name {*}$args]
    attach [$inst findITerm D] $net
}

# =============================================================================
# Registers that the change reads
# =============================================================================

set hreadyout_flop  [register {u_ctrl.u_ahb.ahb_hreadyout$_DFFE_PP_}]
set pending_flop    [register {u_ctrl.u_ahb.pending$_DFFE_PP_}]
set asserted_flop   [register {u_hrst_sync.asserted$_DFF_P_}]
set rst_out_flop    [register {u_rst_sync.rst_out_n$_DFF_P_}]
set engine_reset    [register {u_ctrl.u_status_sync.q[1]$_DFF_P_}]
set desc_hold_flop  [register {u_ctrl.u_table.desc_hold$_DFFE_PP_}]
set idle_q_flop     [register {u_ctrl.u_table.idle_q$_DFF_P_}]
set out_valid_flop  [register {u_desc_queue.out_valid$_DFFE_PP_}]
set fetching_flop   [register {u_desc_queue.fetching$_DFF_P_}]
set desc_valid_flop [register {u_seq.u_context.desc_valid$_DFFE_PP_}]
set held_flops      [list [register {u_seq.u_context.held[0]$_DFFE_PP_}] [register {u_seq.u_context.held[1]$_DFFE_PP_}]]
set flight_flops    [list [register {u_seq.u_context.flight_count[0]$_DFF_P_}] \
                         [register {u_seq.u_context.flight_count[1]$_DFF_P_}] \
                         [register {u_seq.u_context.flight_count[2]$_DFF_P_}]]

set store [$block findInst {u_desc_queue.u_store.u_macro}]
if {$store eq "NULL"} {
    error "barrier: no descriptor store macro"
}

# =============================================================================
# Structure of the queue head's start, checked before it is changed
# =============================================================================

set out_valid_n  [pin_net $out_valid_flop QN]
set desc_valid_n [pin_net $desc_valid_flop QN]

# Take enable, ~(out_valid & ~desc_valid), into the context registers only
set take_iterm [single_load $out_valid_n OR2x* *]
set take_gate  [$take_iterm getInst]
set other_pin  [expr {[[$take_iterm getMTerm] getName] eq "A" ? "B" : "A"}]
if {[inversions [pin_net $take_gate $other_pin] $desc_valid_n] != 1} {
    error "barrier: the take gate's other input is not desc_valid"
}
set take_old [pin_net $take_gate Y]
set take_ends [cone_ends $take_old]
set context_ends [lsearch -all -inline -glob $take_ends {u_seq.u_context.*}]
if {[llength $take_ends] != 65 || [llength $context_ends] != 65} {
    error "barrier: the take enable reaches [llength $take_ends] registers, [llength $context_ends] of them in u_seq.u_context, not 65"
}

# Queue read, (~desc_valid | ~out_valid) & B & C, into the queue only
set read_iterm [single_load $out_valid_n OA211x* A2]
set read_gate  [$read_iterm getInst]
set ready_old  [pin_net $read_gate A1]
if {[inversions $ready_old $desc_valid_n] != 0} {
    error "barrier: the queue read gate's A1 pin is not ~desc_valid"
}
set read_ends [cone_ends [pin_net $read_gate Y]]
if {[llength [lsearch -all -inline -not -glob $read_ends {u_desc_queue.*}]] > 0} {
    error "barrier: the queue read reaches [lsearch -all -inline -not -glob $read_ends {u_desc_queue.*}]"
}

# Head valid, fetching | out_valid & desc_valid, held in reset
set valid_gate [[driver_of [pin_net $out_valid_flop D]] getInst]
if {![string match AO32x* [[$valid_gate getMaster] getName]]} {
    error "barrier: out_valid's D comes from [[$valid_gate getMaster] getName], not an AO32"
}
set busy_old [pin_net $valid_gate A2]
if {[inversions $busy_old $desc_valid_n] != 1 || [inversions [pin_net $valid_gate A3] $out_valid_n] != 1} {
    error "barrier: the head valid gate's A2 and A3 are not desc_valid and out_valid"
}

# idle_q loads, its scan link aside
set idle_q_n [pin_net $idle_q_flop QN]
set idle_q_loads {}
foreach iterm [$idle_q_n getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend idle_q_loads $iterm
    }
}
if {[llength $idle_q_loads] == 0} {
    error "barrier: u_ctrl.u_table.idle_q drives no logic"
}

# The register file's read data bit 55 has no load in release 1.1
set read_data_pin [$store findITerm {rdata_out[55]}]
if {$read_data_pin eq "NULL"} {
    error "barrier: the descriptor store has no rdata_out\[55\]"
}
set read_data_55 [$read_data_pin getNet]
if {$read_data_55 ne "NULL" && [$read_data_55 getITermCount] + [$read_data_55 getBTermCount] > 1} {
    error "barrier: the descriptor store's rdata_out\[55\] has loads already"
}

# =============================================================================
# Reset terms
# =============================================================================

# hrst = asserted & ~hresetn & ~scan_mode and rst = ~rst_out_n & ~scan_mode,
# built here as their complements
set scan_mode_n [port_input scan_mode INV]
set scan_mode   [inverter barrier_scan_mode $scan_mode_n]
set hrst_n      [gate OR3x1_ASAP7_75t_R barrier_hrst_n \
                     A [pin_net $asserted_flop QN] B [port_input hresetn BUF] C $scan_mode]
set rst_n       [gate NAND2x1_ASAP7_75t_R barrier_rst_n A [pin_net $rst_out_flop QN] B $scan_mode_n]

# =============================================================================
# AHB decode on hclk
# =============================================================================

set hsel   [port_input ahb_hsel BUF]
set hready [port_input ahb_hready BUF]
set hwrite [port_input ahb_hwrite BUF]
set htrans [port_input {ahb_htrans[1]} BUF]
set hwdata [port_input {ahb_hwdata[0]} BUF]
foreach bit {0 1 2} {
    set hsize($bit) [port_input "ahb_hsize\[$bit\]" BUF]
}
for {set bit 0} {$bit < 16} {incr bit} {
    set haddr($bit) [port_input "ahb_haddr\[$bit\]" BUF]
}

# Word access to 0x4 or 0xC while ready, with no table access pending and
# hrst low
set must_be_low [gate OR4x1_ASAP7_75t_R barrier_low_size \
    A [pin_net $hreadyout_flop QN] B $hsize(2) C $hsize(0) D $haddr(1)]
set address_low [list $must_be_low $haddr(0)]
foreach {name first} {barrier_low_address_a 4 barrier_low_address_b 8 barrier_low_address_c 12} {
    set pins {}
    foreach pin {A B C D} bit [list $first [expr {$first + 1}] [expr {$first + 2}] [expr {$first + 3}]] {
        lappend pins $pin $haddr($bit)
    }
    lappend address_low [gate OR4x1_ASAP7_75t_R $name {*}$pins]
}
set any_high [gate OR5x1_ASAP7_75t_R barrier_any_high \
    A [lindex $address_low 0] B [lindex $address_low 1] C [lindex $address_low 2] \
    D [lindex $address_low 3] E [lindex $address_low 4]]
set all_low  [inverter barrier_all_low $any_high]
set all_high [gate AND5x1_ASAP7_75t_R barrier_all_high \
    A $hsel B $hready C $htrans D $hsize(1) E $haddr(2)]
set local_hit [gate AND4x1_ASAP7_75t_R barrier_local_hit \
    A $all_high B $all_low C $hrst_n D [pin_net $pending_flop QN]]

set control_hit   [gate AND2x2_ASAP7_75t_R barrier_control_hit A $local_hit B $haddr(3)]
set control_miss  [inverter barrier_control_miss $control_hit]
set write_n       [inverter barrier_write_n $hwrite]
set read_hit      [gate AND2x2_ASAP7_75t_R barrier_read_hit A $local_hit B $write_n]
set address_3_n   [inverter barrier_address_3_n $haddr(3)]

# =============================================================================
# CONTROL register and the hold handshake on hclk
# =============================================================================

set control_phase [flop {u_ctrl.u_ahb.control_phase$_SDFF_PP0_} hclk]
set hold          [flop {u_ctrl.u_ahb.hold$_DFFE_PP_} hclk]
set hold_send     [flop {u_ctrl.u_ahb.hold_send$_DFFE_PP_} hclk]
set echo_meta     [flop {u_ctrl.u_status_sync.meta[2]$_DFF_P_} hclk]
set held_meta     [flop {u_ctrl.u_status_sync.meta[3]$_DFF_P_} hclk]
set echo          [flop {u_ctrl.u_status_sync.q[2]$_DFF_P_} hclk]
set held_hclk     [flop {u_ctrl.u_status_sync.q[3]$_DFF_P_} hclk]

drive $control_phase [gate AND3x1_ASAP7_75t_R barrier_control_write \
    A $local_hit B $haddr(3) C $hwrite]

# hold_now = control_phase ? hwdata[0] : hold
set phase_n   [pin_net $control_phase QN]
set phase     [inverter barrier_phase $phase_n]
set hold_q    [inverter barrier_hold [pin_net $hold QN]]
set hold_now  [gate AO22x1_ASAP7_75t_R barrier_hold_now A1 $phase A2 $hwdata B1 $phase_n B2 $hold_q]
drive $hold [gate AND2x2_ASAP7_75t_R barrier_hold_next A $hrst_n B $hold_now]

# hold_send takes hold once the echo equals it, the majority of hold_send,
# ~echo and hold
set send_q    [inverter barrier_send [pin_net $hold_send QN]]
set echo_n    [pin_net $echo QN]
set send_next [gate AO222x2_ASAP7_75t_R barrier_send_vote \
    A1 $send_q A2 $echo_n B1 $send_q B2 $hold_q C1 $echo_n C2 $hold_q]
drive $hold_send [gate AND2x2_ASAP7_75t_R barrier_send_next A $hrst_n B $send_next]

# held reads 0 until hold, the value sent and its echo agree, since the value
# sent follows hold one edge late
set hold_both [gate AND2x2_ASAP7_75t_R barrier_hold_both A $hold_now B $hold_q]
set held_bit [gate AND5x1_ASAP7_75t_R barrier_held_bit \
    A $hold_both B $send_q C [inverter barrier_echo [pin_net $echo QN]] \
    D [inverter barrier_held_hclk [pin_net $held_hclk QN]] E [pin_net $engine_reset QN]]

# Response flops: an access to CONTROL completes with OKAY in one cycle
gate_d {u_ctrl.u_ahb.ahb_hreadyout$_DFFE_PP_} OR2x2_ASAP7_75t_R barrier_hreadyout_next A @D B $control_hit
gate_d {u_ctrl.u_ahb.ahb_hresp$_DFFE_PP_}     AND2x2_ASAP7_75t_R barrier_hresp_next A @D B $control_miss
gate_d {u_ctrl.u_ahb.ahb_hrdata[0]$_DFF_P_}   AO31x2_ASAP7_75t_R barrier_hrdata_0_next \
    A1 $read_hit A2 $haddr(3) A3 $hold_now B @D
gate_d {u_ctrl.u_ahb.ahb_hrdata[2]$_DFF_P_}   AO31x2_ASAP7_75t_R barrier_hrdata_2_next \
    A1 $read_hit A2 $address_3_n A3 $held_bit B @D

# =============================================================================
# Synchronizers
# =============================================================================

set hold_meta   [flop {u_ctrl.u_hold_sync.meta$_DFF_P_} clk]
set hold_sync   [flop {u_ctrl.u_hold_sync.q$_DFF_P_} clk]
set echo_clk    [flop {u_ctrl.status_clk[2]$_DFF_P_} clk]
set held        [flop {u_ctrl.status_clk[3]$_DFF_P_} clk]
set head_bit    [flop {u_desc_queue.out_data[55]$_DFFE_PP_} clk]

# Each first stage has an inverter of its own on its D pin, so that nothing
# else hangs on the crossing
drive $hold_meta [inverter barrier_hold_cross [pin_net $hold_send QN]]
drive $hold_sync [inverter barrier_hold_meta [pin_net $hold_meta QN]]
drive $echo_meta [inverter barrier_echo_cross [pin_net $echo_clk QN]]
drive $held_meta [inverter barrier_held_cross [pin_net $held QN]]
drive $echo      [inverter barrier_echo_meta [pin_net $echo_meta QN]]
drive $held_hclk [inverter barrier_held_meta [pin_net $held_meta QN]]

set hold_clk [inverter barrier_hold_clk [pin_net $hold_sync QN]]
drive $echo_clk $hold_clk

# =============================================================================
# Queue head bit 55 and the barrier hold on clk
# =============================================================================

if {$read_data_55 eq "NULL"} {
    set read_data_55 [odb::dbNet_create $block barrier_read_data_55]
    attach $read_data_pin $read_data_55
}

set fetching_n [pin_net $fetching_flop QN]
set head_bit_q [inverter barrier_head_bit [pin_net $head_bit QN]]
drive $head_bit [gate AO22x1_ASAP7_75t_R barrier_head_bit_next \
    A1 [inverter barrier_fetching $fetching_n] A2 $read_data_55 B1 $fetching_n B2 $head_bit_q]

# seq_idle = ~desc_valid & held == 0 & flight_count == 0
set context_idle [gate AND3x1_ASAP7_75t_R barrier_context_idle \
    A $desc_valid_n B [pin_net [lindex $held_flops 0] QN] C [pin_net [lindex $held_flops 1] QN]]
set flight_idle  [gate AND3x1_ASAP7_75t_R barrier_flight_idle \
    A [pin_net [lindex $flight_flops 0] QN] B [pin_net [lindex $flight_flops 1] QN] \
    C [pin_net [lindex $flight_flops 2] QN]]
set barrier_start [gate AND5x1_ASAP7_75t_R barrier_start \
    A $hold_clk B [inverter barrier_out_valid $out_valid_n] C $head_bit_q D $context_idle E $flight_idle]

set held_n [pin_net $held QN]
set held_q [gate INVx2_ASAP7_75t_R barrier_held A $held_n]
set held_keep [gate AO21x1_ASAP7_75t_R barrier_held_keep \
    A1 $held_q A2 [inverter barrier_desc_hold [pin_net $desc_hold_flop QN]] B $barrier_start]
drive $held [gate AND2x2_ASAP7_75t_R barrier_held_next A $rst_n B $held_keep]

# start_block = hold_clk & out_data[55] | held
set start_block_n [gate AOI21x1_ASAP7_75t_R barrier_block_n A1 $hold_clk A2 $head_bit_q B $held_q]
set start_block   [inverter barrier_block $start_block_n]

# =============================================================================
# Start gate
# =============================================================================

# Every load of the take enable reads old | block
set take_loads {}
foreach iterm [$take_old getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend take_loads $iterm
    }
}
set take_new [gate OR2x4_ASAP7_75t_R barrier_take_n A $take_old B $start_block]
foreach iterm $take_loads {
    attach $iterm $take_new
}

# The queue sees out_ready = ~desc_valid & ~block
attach [$read_gate findITerm A1] [gate AND2x2_ASAP7_75t_R barrier_ready A $ready_old B $start_block_n]

# out_valid is kept while desc_valid | block
attach [$valid_gate findITerm A2] [gate OR2x2_ASAP7_75t_R barrier_busy A $busy_old B $start_block]

# The table performs an access while idle_q | held
set allowed_n [gate AND2x2_ASAP7_75t_R barrier_access_refused A $idle_q_n B $held_n]
foreach iterm $idle_q_loads {
    attach $iterm $allowed_n
}

# =============================================================================
# Placement beside start cells
# =============================================================================

# The table's access check reads held in the same cycle as idle_q, and that
# is the tightest path held starts. Held and its inverter, which drives the
# long wire to the start gate, stand beside idle_q, so held also takes
# idle_q's clock leaf.
# The reset terms and the first gate on ahb_hreadyout stand beside the flop
# whose QN they read, because that net also drives the ports: a gate 22 um
# from the clk reset synchronizer slowed every clk output by 31 ps at SS.
set placement_anchors [dict create \
    [$held getName]                            $idle_q_flop \
    [[$block findInst barrier_held] getName]   $idle_q_flop \
    barrier_rst_n                              $rst_out_flop \
    barrier_hrst_n                             $asserted_flop \
    barrier_low_size                           $hreadyout_flop]

# =============================================================================
# Scan runs
# =============================================================================

# Each run joins one chain in this order. A synchronizer's stages stay in
# sequence, so that the first stage's QN feeds the second stage alone. Pairs
# keep the polarity of their chain's scan output. Held runs alone, so that
# its scan link stays beside it and loads its QN, which starts the table's
# access check, no more than a short wire.
set scan_groups [list \
    [list $control_phase $hold $hold_send] \
    [list $echo_meta $echo] \
    [list $held_meta $held_hclk] \
    [list $hold_meta $hold_sync] \
    [list $echo_clk $head_bit] \
    [list $held]]

puts "barrier: [llength $barrier_cells] cells added, [dict size $barrier_flops] of them flops"
