# =============================================================================
# pdn.tcl   Power grid from the M1 rails to the M9 supply pins
# =============================================================================

set input_stage floorplan
source [file join [file dirname [info script]] setup.tcl]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

# Rails, copied on M2 to land the via stacks from M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.80 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 21.60 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 21.60 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 21.60 -offset 4.000

# The kit's via arrays stand too close from V6 up, so the cut pitch is set
# to the sign-off spacing: 0.078 um on V6 and V7, 0.114 um on V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# M5 straps cross the M4 supply pins of every memory and meet the core's M6.
# The grid's halo is half the row halo, so that the rails next to a macro
# keep a core strap above them.
set grid_halo [expr {$macro_halo / 2.0}]
define_pdn_grid -name memories -macro -voltage_domains CORE \
    -cells {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] \
    -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.000
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

check_power_grid -net $power_net
check_power_grid -net $ground_net

write_stage pdn
