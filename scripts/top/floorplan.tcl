# =============================================================================
# floorplan.tcl   Trial top: die, block placement and top pins
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)
set top_dir      $::env(TOP_DIR)
set_thread_count $::env(NUM_CORES)
file mkdir $top_dir

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The block comes in as its abstract alone. One cell library is read for the
# site that the floorplan needs.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TOP_BLOCK_LEF)
read_verilog $::env(TOP_NETLIST)
link_design view_top

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set instance [$block findInst u_fme]
set master   [$instance getMaster]
if {![$master isBlock]} {
    error "top floorplan: u_fme is a [$master getName] without CLASS BLOCK"
}
set block_width  [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]

# -----------------------------------------------------------------------------
# Die
# -----------------------------------------------------------------------------

# The margin is a whole number of every track pitch (M2 period 0.27 um, M5
# 0.048, M6 0.064, M9 0.08) and of the row height, so the block's pins stay on
# the top's tracks. It holds the pin escapes and the M8 and M9 supply ring.
set margin 17.28
set die_width  [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $block_width}] [expr {$margin + $block_height}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

puts [format "top floorplan: die %.3f x %.3f um, block %.3f x %.3f um, margin %.2f um" \
    $die_width $die_height $block_width $block_height $margin]

# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

place_macro -macro_name u_fme -location [list $margin $margin] -orientation R0 -exact
$instance setPlacementStatus FIRM

# -----------------------------------------------------------------------------
# Top pins
# -----------------------------------------------------------------------------

# Edge of each port group at the top, by port name
set port_sides {
    {^ref_}                  west
    {^org_}                  west
    {^desc_}                 north
    {^res_}                  north
    {^ahb_}                  south
    {^(clk|hclk|rst_n|hresetn)$} east
    {^scan_}                 east
}

proc port_side {name} {
    foreach {pattern side} $::port_sides {
        if {[regexp $pattern $name]} {
            return $side
        }
    }
    error "top floorplan: port $name belongs to no edge"
}

# Block pin shapes in top coordinates: side, layer, box in microns
proc block_pin {name} {
    set iterm [$::instance findITerm $name]
    if {$iterm eq "NULL"} {
        error "top floorplan: the block has no pin $name"
    }
    set transform [$::instance getTransform]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend shapes [list [[$box getTechLayer] getName] \
                [expr {[$rect xMin] / double($::dbu)}] [expr {[$rect yMin] / double($::dbu)}] \
                [expr {[$rect xMax] / double($::dbu)}] [expr {[$rect yMax] / double($::dbu)}]]
        }
    }
    if {[llength $shapes] != 1} {
        error "top floorplan: block pin $name has [llength $shapes] shapes, one expected"
    }
    return [lindex $shapes 0]
}

# Each top pin lies on the die edge that faces its block pin, on the same
# layer and track, so that its net crosses the margin straight
set block_x0 $margin
set block_y0 $margin
set block_x1 [expr {$margin + $block_width}]
set block_y1 [expr {$margin + $block_height}]
set tolerance 0.001
set counts {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set side [port_side $name]
    lassign [block_pin $name] layer x0 y0 x1 y1
    switch $side {
        west  {set on_edge [expr {abs($x0 - $block_x0) < $tolerance}]; set location [list 0 [expr {($y0 + $y1) / 2}]]}
        east  {set on_edge [expr {abs($x1 - $block_x1) < $tolerance}]; set location [list $die_width [expr {($y0 + $y1) / 2}]]}
        south {set on_edge [expr {abs($y0 - $block_y0) < $tolerance}]; set location [list [expr {($x0 + $x1) / 2}] 0]}
        north {set on_edge [expr {abs($y1 - $block_y1) < $tolerance}]; set location [list [expr {($x0 + $x1) / 2}] $die_height]}
    }
    if {!$on_edge} {
        error [format "top floorplan: block pin %s (%s %.3f %.3f %.3f %.3f) is not on the %s edge" \
            $name $layer $x0 $y0 $x1 $y1 $side]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    dict incr counts "$side $layer"
}
dict for {key count} $counts {
    puts "top floorplan: $count pins on the $key"
}

write_db  $top_dir/floorplan.odb
write_def $top_dir/floorplan.def
