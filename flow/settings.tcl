# =============================================================================
# settings.tcl   Layout settings by stage of the flow
# =============================================================================

set design_name         achillea_fme
set site_name           asap7sc7p5t
set tap_master          TAPCELL_ASAP7_75t_R
set tie_low_master      TIELOx1_ASAP7_75t_R
set tie_low_pin         L

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline from the scan netlist's cell area and the macros
set core_utilization    0.63
set aspect_ratio        1.4
set core_margin         2.16

# Die width and height (um) fixed at RTL freeze, from the frozen netlist's
# cells at their scan size and the macros at 63% of the core
set frozen_die          {281.232 200.880}

# Rows and M4 tracks share a 2.16 um period, so the outline, the margin and the
# macro rows are kept on it and every macro pin lands on a track.
set vertical_grid       2.16
set horizontal_grid     0.432
set track_pitch         0.048

# Halo without rows around every macro. Row pieces narrower than
# row_min_width would get no tap, so they are dropped.
set macro_halo          1.08
set row_min_width       14.0

# Stacked macros stand six M4 tracks apart. Abutted, the lowest pin of the
# upper macro lies beside the full-height M4 obstruction of the lower one,
# and the router cannot reach it without a spacing fault.
set macro_stack_gap     0.288

# Channels between the pin edges of a column pair
set channel_width(A)    17.28
set channel_width(B)    25.92
set channel_width(C)    17.28
set channel_density     60

# Macro columns from the west edge. Each entry gives the column, the side
# that its pins face, and instance patterns from south to north. A pattern
# matches the instance name without escapes and captures the sort index.
set macro_columns {
    W1 east {
        fakeram_256x64  {^u_window\.g_buffer\[0\]\.g_bank\[([0-3])\]\.}
    }
    W2 west {
        fakeram_256x64  {^u_window\.g_buffer\[0\]\.g_bank\[([4-7])\]\.}
    }
    W3 east {
        fakeram_256x64  {^u_window\.g_buffer\[1\]\.g_bank\[([0-3])\]\.}
    }
    W4 west {
        fakeram_256x64  {^u_window\.g_buffer\[1\]\.g_bank\[([4-7])\]\.}
    }
    O1 east {
        fakeram_256x64  {^u_original\.g_buffer\[0\]\.g_bank\[([0-2])\]\.}
        fakeram7_128x64 {^u_coef\.g_macro\[([01])\]\.u_h_table\.}
    }
    O2 west {
        fakeram_256x64  {^u_original\.g_buffer\[1\]\.g_bank\[([0-2])\]\.}
        fakeram7_128x64 {^u_coef\.g_macro\[([01])\]\.u_v_table\.}
    }
}
set column_counts       {W1 4 W2 4 W3 4 W4 4 O1 5 O2 5}

# Channel that each column pair faces
set column_channels     {W1 A W2 A W3 B W4 B O1 C O2 C}

# H-to-V register files, one per lane, in the lane bands east of the columns
set lane_macro          fakeregfile_64x64
set lane_pattern        {^g_lane\[([0-3])\]\.u_lane\.}
set lane_count          4
set lane_offset         30.24

# Queue register files at the north-east corner, west to east
set queue_macro         fakeregfile_64x64
set queue_patterns      {{^u_desc_queue\.} {^u_result_queue\.}}
set queue_gap           17.28

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Edge of each port prefix. The clock and reset ports share the south end of
# the east edge, within clock_pin_span of the corner.
set pin_sides {
    ref_      west
    org_      west
    desc_     north
    res_      north
    ahb_      south
    scan_     east
    clk       east
    rst_n     east
    hclk      east
    hresetn   east
}
set clock_pins          {clk rst_n hclk hresetn}
set clock_pin_span      12.0
set pin_layer_horizontal M6
set pin_layer_vertical   M5

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set power_net           VDD
set ground_net          VSS
set supply_voltage      0.7
set supply_pin_layer    M9

# -----------------------------------------------------------------------------
# Placement and routing layers
# -----------------------------------------------------------------------------

set min_routing_layer   M2
set max_routing_layer   M7
set place_density       0.68
set max_utilization     0.70

# Repair keeps to the flavours that synthesis maps to. The SRAM flavour is
# slow and serves hold buffers only, from the clock tree on.
set repair_dont_use     {*_ASAP7_75t_SRAM}

# Design repair keeps slew and load this far (%) inside their limits from the
# clock tree on, because sign-off's extraction reads a little more than the
# flow's
set repair_slew_margin  10
set repair_cap_margin   10

# Hold is repaired to this slack (ps) at SS and FF after the clock tree, on
# estimated wires. The routed layout is repaired again on extracted ones.
set repair_hold_margin  15

# Hold margin (ps) of the repair on the routed layout, which reads sign-off's
# extraction. The router's timer then reads register paths within 2 ps of
# sign-off at FF (run 13: 11.6 against 11.5), and flat timing at the top
# reads hold inside a block 4 to 6 ps lower than the block alone.
set eco_hold_margin     8

# Setup slack (ps) that an endpoint must keep at SS to take an extra hold
# buffer at its pin after hold repair
set hold_setup_reserve  60

# Setup slack (ps) at SS under which an endpoint's path gives up a hold
# buffer that the routed arrivals no longer need
set eco_setup_margin    5

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set clock_buffers {
    BUFx4_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L
}
set clock_root_buffer   BUFx24_ASAP7_75t_L
set clock_max_skew      40
set clock_cluster_size  30
set clock_cluster_span  50
set clock_buffer_reach  150

# Ungated registers are grouped by location, and each group hangs on a buffer
# of the drive that the RTL gives the lane and SATD gates
set clock_tap_groups    10
set clock_tap_buffer    BUFx4_ASAP7_75t_L

# Each macro clock pin's gate stands beside its pin and hangs on the trunk,
# with the drive of a leaf buffer for the pin's 25 fF
set macro_clock_gate    ICGx4_ASAP7_75t_L

# Trunk nets, from the root to the gates, at double width and spacing
set clock_trunk_layers  M6:M7

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Flops outside these instances become scan flops
set scan_excluded       {u_rst_sync u_hrst_sync}
set scan_enable_port    scan_en
set scan_ties_per_cell  16
set scan_chain_max      300

# Chains per clock, in the order of the scan ports: chain 0 on hclk, then
# chains 1 to 71 on clk
set scan_domains        {hclk 1 clk 71}

# First stage of every synchronizer, by instance name. No chain may end on
# one, because its output must feed the second stage alone.
set scan_sync_first     {\.u_\w+_sync\.meta\M}

# The chains are stitched by location after placement
set scan_stitched       1

# -----------------------------------------------------------------------------
# Routing and finishing
# -----------------------------------------------------------------------------

# A quarter of every signal layer's capacity is held back for the pin access
# and grid vias that the global router does not count. Without it the channel
# C mouth reaches 120% of what detailed routing can fill; with it, 104%.
set routing_layer_adjustment 0.25

# Fill and decap cells, widest first. Every flavour is taken, because a gap
# must be filled with the threshold implant of the cells beside it.
set filler_patterns {
    DECAPx10_ASAP7_75t_*
    DECAPx6_ASAP7_75t_*
    DECAPx4_ASAP7_75t_*
    DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_*
    FILLER_ASAP7_75t_*
    FILLERxp5_ASAP7_75t_*
}
