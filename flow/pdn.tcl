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

# Straps. M7 to M9 run at the M6 pitch. At 21.6 um the M6 and M7 segments
# between feeds dropped too much, and the cells and register files east of
# the last M9 strap hung on M6 alone.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.80 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 10.80 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.80 -offset 4.000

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

# M5 straps cross the M4 supply pins of every SRAM and meet the core's M6.
# The grid's halo is half the row halo, so that the rails next to a macro
# keep a core strap above them.
set grid_halo [expr {$macro_halo / 2.0}]
define_pdn_grid -name memories -macro -voltage_domains CORE \
    -cells {fakeram_256x64 fakeram7_128x64} \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] \
    -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.000
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Each register file draws over 9 mW in 8.4 by 28 um, several times the
# density of the core around it, so it gets a dense mesh of its own up to M7.
# That M7 lands on the core's M8, which crosses every register file at least
# twice, because a core M7 strap of each net need not cross a macro that is
# narrower than the 10.8 um pitch.
define_pdn_grid -name register_files -macro -voltage_domains CORE \
    -cells {fakeregfile_64x64} \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] \
    -grid_over_boundary
add_pdn_stripe -grid register_files -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 1.000
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 2.70 -offset 1.000
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.160 -pitch 4.20 -offset 0.800
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid register_files -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen

check_power_grid -net $power_net
check_power_grid -net $ground_net

write_stage pdn
