# =============================================================================
# top_shift.sdc   Scan shift at the trial top, from the block's views
# =============================================================================

# Times in ps, loads in fF. The session sets ::top_corner (ss or ff).

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set shift_period 10000

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_propagated_clock [get_clocks {clk hclk}]

# The neighbours' registers hang on the top's tree, which is balanced to the
# block's mean insertion delay (integration notes, Clocks and resets, run 14).
# Their launch and capture clocks are virtual clocks with that latency.
set insertion_delay {
    ss {clk 334 hclk 102}
    ff {clk 209 hclk  64}
}
dict for {clock latency} [dict get $insertion_delay $::top_corner] {
    create_clock -name ${clock}_top -period $shift_period
    set_clock_latency $latency [get_clocks ${clock}_top]
}

set_clock_uncertainty -setup 21 [get_clocks {clk clk_top}]
set_clock_uncertainty -setup 75 [get_clocks {hclk hclk_top}]
set_clock_uncertainty -hold  8  [get_clocks {clk clk_top hclk hclk_top}]

# clk and hclk are asynchronous, as in the block
set_clock_groups -asynchronous -group {clk clk_top} -group {hclk hclk_top}

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

# The model's check arcs hold the block's derates and its delay arcs take
# them here
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# Shift: scan enable and scan mode held at 1
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# clk_top: reference and original fill, west edge
# -----------------------------------------------------------------------------

set fill_inputs  [get_ports {ref_valid ref_data[*] org_valid org_data[*]}]
set fill_outputs [get_ports {ref_ready org_ready}]

set_input_delay  -clock clk_top -max 285 $fill_inputs
set_input_delay  -clock clk_top -min 0   $fill_inputs
set_output_delay -clock clk_top -max 285 $fill_outputs
set_output_delay -clock clk_top -min 0   $fill_outputs

# -----------------------------------------------------------------------------
# clk_top: descriptor in and result out, north edge
# -----------------------------------------------------------------------------

set queue_inputs  [get_ports {desc_valid desc_data[*] res_ready}]
set queue_outputs [get_ports {desc_ready res_valid res_data[*]}]

set_input_delay  -clock clk_top -max 357 $queue_inputs
set_input_delay  -clock clk_top -min 0   $queue_inputs
set_output_delay -clock clk_top -max 357 $queue_outputs
set_output_delay -clock clk_top -min 0   $queue_outputs

# -----------------------------------------------------------------------------
# clk_top: engine reset
# -----------------------------------------------------------------------------

# rst_n is asynchronous to everything, and the block's synchronizer samples
# it. The model keeps its setup arc, timed from the top's reset controller.
set_input_delay -clock clk_top 0 [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# -----------------------------------------------------------------------------
# hclk_top: AHB-Lite slave and its reset, south edge
# -----------------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                            ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

set_input_delay  -clock hclk_top -max 1125 $ahb_inputs
set_input_delay  -clock hclk_top -min 0    $ahb_inputs
set_output_delay -clock hclk_top -max 1125 $ahb_outputs
set_output_delay -clock hclk_top -min 0    $ahb_outputs

# -----------------------------------------------------------------------------
# Scan ports, east edge
# -----------------------------------------------------------------------------

# Chain 0 holds the hclk flops and the other chains the clk flops. The
# tester drives and samples the scan ports at 30% of the period.
set clk_scan_inputs  {}
set clk_scan_outputs {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    switch -glob [get_full_name $port] {
        {scan_in\[0\]} - {scan_out\[0\]} {}
        scan_in*  {lappend clk_scan_inputs $port}
        scan_out* {lappend clk_scan_outputs $port}
    }
}

set_input_delay  -clock clk_top  -max 3000 $clk_scan_inputs
set_input_delay  -clock clk_top  -min 0    $clk_scan_inputs
set_output_delay -clock clk_top  -max 3000 $clk_scan_outputs
set_output_delay -clock clk_top  -min 0    $clk_scan_outputs
set_input_delay  -clock hclk_top -max 3000 [get_ports {scan_in[0]}]
set_input_delay  -clock hclk_top -min 0    [get_ports {scan_in[0]}]
set_output_delay -clock hclk_top -max 3000 [get_ports {scan_out[0]}]
set_output_delay -clock hclk_top -min 0    [get_ports {scan_out[0]}]
