# =============================================================================
# achillea_fme_views_shift.sdc   Shift constraints for the hand-off views
# =============================================================================

# Times in ps, loads in fF

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set clk_period  10000
set hclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get 10% each way
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# Shift mode: the scan muxes pass the chains and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Shift mode: the resets are held inactive and the SRAM enables off
set_case_analysis 1 [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Loads
# -----------------------------------------------------------------------------

# As in the functional views, the inputs get no BUFx4 driver, because the
# top counts its own

# Each output sees a BUFx4 input and about 20 um of wire
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. The
# functional ports keep their functional budgets in this mode.
source /opt/signoff/sdc.tcl
set clk_edge  [at_mean_arrival clk]
set hclk_edge [at_mean_arrival hclk]

# -----------------------------------------------------------------------------
# clk: reference and original fill, west edge
# -----------------------------------------------------------------------------

set fill_inputs  [get_ports {ref_valid ref_data[*] org_valid org_data[*]}]
set fill_outputs [get_ports {ref_ready org_ready}]

set_input_delay  {*}$clk_edge -max 285 $fill_inputs
set_input_delay  {*}$clk_edge -min 0   $fill_inputs
set_output_delay {*}$clk_edge -max 285 $fill_outputs
set_output_delay {*}$clk_edge -min 0   $fill_outputs

# -----------------------------------------------------------------------------
# clk: descriptor in and result out, north edge
# -----------------------------------------------------------------------------

set queue_inputs  [get_ports {desc_valid desc_data[*] res_ready}]
set queue_outputs [get_ports {desc_ready res_valid res_data[*]}]

set_input_delay  {*}$clk_edge -max 357 $queue_inputs
set_input_delay  {*}$clk_edge -min 0   $queue_inputs
set_output_delay {*}$clk_edge -max 357 $queue_outputs
set_output_delay {*}$clk_edge -min 0   $queue_outputs

# -----------------------------------------------------------------------------
# clk: engine reset
# -----------------------------------------------------------------------------

# The input delay only puts rst_n on clk for the checks. It counts from the
# clock source, because the bound below leaves out the clock latency.
set_input_delay 0 -clock clk [get_ports rst_n]

# rst_n is asynchronous and only the two-flop synchronizer u_rst_sync samples
# it. One clk period keeps its wire short against the synchronizer latency.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# rst_n may change at any time, so a hold check against clk has no meaning
set_false_path -hold -from [get_ports rst_n]

# -----------------------------------------------------------------------------
# hclk: AHB-Lite slave and its reset, south edge
# -----------------------------------------------------------------------------

# hresetn is released on an hclk edge, as AHB-Lite requires of the system, so
# it is timed like the bus inputs.
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                            ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

set_input_delay  {*}$hclk_edge -max 1125 $ahb_inputs
set_input_delay  {*}$hclk_edge -min 0    $ahb_inputs
set_output_delay {*}$hclk_edge -max 1125 $ahb_outputs
set_output_delay {*}$hclk_edge -min 0    $ahb_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Chain 0 holds the hclk flops and the other chains the clk flops
set clk_scan_inputs  {}
set clk_scan_outputs {}
foreach port [get_ports {scan_in[*]}] {
    if {[get_full_name $port] ne {scan_in[0]}} {
        lappend clk_scan_inputs $port
    }
}
foreach port [get_ports {scan_out[*]}] {
    if {[get_full_name $port] ne {scan_out[0]}} {
        lappend clk_scan_outputs $port
    }
}
set hclk_scan_inputs  [get_ports {scan_in[0]}]
set hclk_scan_outputs [get_ports {scan_out[0]}]
set scan_controls     [get_ports {scan_en scan_mode}]

# The tester drives and samples the scan ports at 30% of the period
set_input_delay  {*}$clk_edge  -max 3000 $clk_scan_inputs
set_input_delay  {*}$clk_edge  -min 0    $clk_scan_inputs
set_output_delay {*}$clk_edge  -max 3000 $clk_scan_outputs
set_output_delay {*}$clk_edge  -min 0    $clk_scan_outputs
set_input_delay  {*}$hclk_edge -max 3000 $hclk_scan_inputs
set_input_delay  {*}$hclk_edge -min 0    $hclk_scan_inputs
set_output_delay {*}$hclk_edge -max 3000 $hclk_scan_outputs
set_output_delay {*}$hclk_edge -min 0    $hclk_scan_outputs

# The scan controls reach flops and clock gates of both clocks
set_input_delay  {*}$clk_edge  -max 3000 $scan_controls
set_input_delay  {*}$clk_edge  -min 0    $scan_controls
set_input_delay  {*}$hclk_edge -max 3000 $scan_controls -add_delay
set_input_delay  {*}$hclk_edge -min 0    $scan_controls -add_delay

# -----------------------------------------------------------------------------
# Crossings between clk and hclk
# -----------------------------------------------------------------------------

# Request to the clk side: req enters u_req_sync, and address, direction and
# data stay stable while req is high. One clk period lets the fields settle
# before the synchronized req captures them, two clk edges later.
set request_flops [get_pins {u_ctrl.u_ahb.req*/CLK}]
set_max_delay $clk_period -ignore_clock_latency -from $request_flops -to [get_clocks clk]

# Request to the clk side: the clocks are asynchronous, so no hold relation exists
set_false_path -hold -from $request_flops -to [get_clocks clk]

# Answer to the hclk side: ack and the status bits enter synchronizers, and
# the outcome and read data are written one clk edge before ack rises. One
# clk period keeps them ahead of the synchronized ack.
set answer_flops [get_pins {u_ctrl.u_table.ack*/CLK u_ctrl.u_table.reply_*/CLK u_ctrl.status_clk*/CLK}]
set_max_delay $clk_period -ignore_clock_latency -from $answer_flops -to [get_clocks hclk]

# Answer to the hclk side: the clocks are asynchronous, so no hold relation exists
set_false_path -hold -from $answer_flops -to [get_clocks hclk]
