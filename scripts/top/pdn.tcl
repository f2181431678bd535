# =============================================================================
# pdn.tcl   Trial top: supply ring and M9 straps onto the block
# =============================================================================

set top_dir $::env(TOP_DIR)
set_thread_count $::env(NUM_CORES)

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TOP_BLOCK_LEF)
read_def $top_dir/floorplan.def

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set instance [$block findInst u_fme]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {^u_fme$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^u_fme$} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Block supply straps
# -----------------------------------------------------------------------------

# Shapes of one block supply pin in top coordinates (dbu), west to east
proc supply_straps {net} {
    set transform [$::instance getTransform]
    set straps {}
    foreach mpin [[[$::instance findITerm $net] getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend straps [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    lsort -integer -index 1 $straps
}

set vdd_straps [supply_straps VDD]
set vss_straps [supply_straps VSS]
foreach strap [concat $vdd_straps $vss_straps] {
    if {[lindex $strap 0] ne "M9"} {
        error "top pdn: block supply shape on [lindex $strap 0], M9 expected"
    }
}

# The top's straps take the block's width, pitch and pair spacing, so that
# each one lines up with a block strap of its net
proc microns {value} {
    expr {$value / double($::dbu)}
}
lassign [lindex $vss_straps 0] layer vss_x0 - vss_x1
lassign [lindex $vss_straps 1] layer next_x0
lassign [lindex $vdd_straps 0] layer vdd_x0
set strap_width   [microns [expr {$vss_x1 - $vss_x0}]]
set strap_pitch   [microns [expr {$next_x0 - $vss_x0}]]
set strap_spacing [microns [expr {$vdd_x0 - $vss_x1}]]
set core_x0       [[$block getCoreArea] xMin]
set strap_offset  [microns [expr {($vss_x0 + $vss_x1) / 2 - $core_x0}]]
if {$vdd_x0 < $vss_x0 || $strap_spacing <= 0} {
    error "top pdn: the block's straps do not start with VSS followed by VDD"
}
puts [format "top pdn: %d VDD and %d VSS block straps, %.2f um wide at %.2f um pitch, pair spacing %.2f um" \
    [llength $vdd_straps] [llength $vss_straps] $strap_width $strap_pitch $strap_spacing]

# -----------------------------------------------------------------------------
# Ring and straps
# -----------------------------------------------------------------------------

# The ring stands 6 um off the block and leaves 6.28 um to the die edge. The
# top's supply enters on it.
define_pdn_grid -name top -voltage_domains CORE -starts_with GROUND -pins {M8 M9}
add_pdn_ring -grid top -layers {M8 M9} -widths 2.0 -spacings 1.0 -core_offsets 6.0
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -starts_with GROUND -extend_to_core_ring
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# -----------------------------------------------------------------------------
# Straps joined to the block's
# -----------------------------------------------------------------------------

# The grid stops its straps short of the block. Each one that lines up with a
# block strap is carried on to overlap that strap's end by one strap width,
# on the M9 opening that the abstract leaves there.
set overlap [expr {$vss_x1 - $vss_x0}]
set joined 0
foreach net {VDD VSS} straps [list $vdd_straps $vss_straps] {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    foreach strap $straps {
        lassign $strap layer x0 y0 x1 y1
        foreach end {south north} {
            set stub ""
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                    continue
                }
                if {[$box xMin] != $x0 || [$box xMax] != $x1} {
                    continue
                }
                if {($end eq "south" && [$box yMax] <= $y0) || ($end eq "north" && [$box yMin] >= $y1)} {
                    set stub $box
                }
            }
            if {$stub eq ""} {
                error [format "top pdn: no top strap meets the %s end of block %s strap at x %.3f um" \
                    $end $net [microns $x0]]
            }
            if {$end eq "south"} {
                set box [list [$stub xMin] [$stub yMin] $x1 [expr {$y0 + $overlap}]]
            } else {
                set box [list $x0 [expr {$y1 - $overlap}] $x1 [$stub yMax]]
            }
            odb::dbSBox_destroy $stub
            odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M9] {*}$box STRIPE
            incr joined
        }
    }
}
puts "top pdn: $joined top straps carried onto the block's strap ends"

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $top_dir/pdn.odb
write_def $top_dir/pdn.def
