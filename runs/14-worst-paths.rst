======================================
Worst paths and the clk tree of run 14
======================================

The routed layout of run 14, which is signed off and released, was timed
again to see which paths hold its margins and how the clk tree spreads its
insertion delay. ``scripts/path_report.tcl`` lists the ten worst paths of
each group at one corner, ``scripts/clock_regions.tcl`` gives the clk
insertion by unit and by place, and ``scripts/clock_picture.tcl`` draws the
tree. ``make path-report`` (SS and FF), ``make clock-regions`` (SS) and
``make clock-picture`` run them on the layout in ``REPORT_DEF`` and the
parasitics in ``REPORT_SPEF``, and write to ``REPORT_DIR``. Here they read
the routed DEF of run 14 and the SPEF of its sign-off, which serves every
corner and equals the flow's ``final_rcx.spef`` below its date line.

Each timing session loads one corner and the functional constraints, and
reads the SPEF before and after the SDC, so that the port budgets count
from the same reference register as in sign-off. A session stops when a
loaded net has no parasitics. At 4 threads the SS report took 196 s, the FF
report 207 s and the insertion table 144 s, each in 2.6 GB, and the
picture 13 s. The worst slacks and their paths equal sign-off's::

    path_report   Setup at SS: worst slack 14.08 ps over every path
    path_report   Hold at FF: worst slack 11.28 ps over every path
    sign-off      figures: ... setup_slack_ns=0.014077 hold_slack_ns=0.011285 ...

On run 13 the same scripts gave 13.09 and 11.49 ps, and the group tables
below carry that run's worst slack of each group. The routed repair of run
14 stops at 8 ps, so the worst hold is now a scan hop that keeps no hold
buffer. Most hold buffers on the setup paths were placed after the clock
tree, by a repair that kept its 15 ps margin, so setup changed little.

Setup at SS
===========

The worst and tenth slack of each group are given below, in ps. A path
falls in the first group that fits it: crossing bounds, input, output,
register to macro, macro to register, register to register.

================== ======= ======= ======= ==========================================
Group              Worst   Tenth   Run 13  Limited by
================== ======= ======= ======= ==========================================
Register           14.1    16.5    14.0    multiplier depth in the lane filters
Register to macro  16.3    41.8    17.9    write enable fanout, hold buffers
Input              16.5    22.2    13.1    port budget, clock spread, hold buffers
Output             85.4    89.5    85.2    reset gating of the output ports
Macro to register  123.0   144.7   123.0   SRAM clock to output, read select
Crossing bounds    425.5   474.9   425.4   nothing near the one-period bound
================== ======= ======= ======= ==========================================

In the listings, times are in ps. Data runs from the launching clock pin
(or the port) to the endpoint, launch and capture are the clock latencies
of the path (for a port, that of the reference register), and cells counts
the logic after the launching element. The macros have typical views only,
derated by 10% at every corner, so every figure on a path to or from a
macro is an estimate.

Register to register
--------------------

All ten run from the coefficient registers of a lane filter to its split
products, through 14 to 17 cells. On the worst path an AND3x2 decodes the
coefficient bit for 17 loads (70 ps of slew, 61 ps), and full adders follow.
Launch and capture share the lane gate, so 35 of the 54 ps between them come
back as reconvergence credit. Cloning the decode cells, so that each copy
drives half the products, is the next step. Hold does not limit these
endpoints (83.8 ps at FF on the worst). The ten worst register paths at SS
are listed below::

      slack    data  launch capture   cells  start                                      end
       14.1   629.1   358.9   304.8      16  g_lane[1].u_lane.v_coefs[46]$_DFFE_PP_/QN  g_lane[1].u_lane.u_vfilter.g_split_product.product_high[4][16]$_DFF_P_/D
       14.3   630.3   359.3   304.9      15  g_lane[2].u_lane.v_coefs[56]$_DFFE_PP_/QN  g_lane[2].u_lane.u_vfilter.g_split_product.product_high[5][19]$_DFF_P_/D
       14.6   619.4   355.0   299.5      15  g_lane[1].u_lane.v_coefs[37]$_DFFE_PP_/QN  g_lane[1].u_lane.u_vfilter.g_split_product.product_high[3][16]$_DFF_P_/D
       14.8   636.7   360.6   308.2      14  g_lane[2].u_lane.v_coefs[51]$_DFFE_PP_/QN  g_lane[2].u_lane.u_vfilter.g_split_product.product_low[5][18]$_DFF_P_/D
       15.9   632.5   362.0   306.4      15  g_lane[0].u_lane.h_coefs[1]$_DFFE_PP_/QN   g_lane[0].u_lane.u_hfilter.product[0][16]$_DFF_P_/D
       15.9   627.4   359.3   305.1      14  g_lane[2].u_lane.v_coefs[56]$_DFFE_PP_/QN  g_lane[2].u_lane.u_vfilter.g_split_product.product_high[5][14]$_DFF_P_/D
       16.0   629.3   359.3   305.1      15  g_lane[2].u_lane.v_coefs[56]$_DFFE_PP_/QN  g_lane[2].u_lane.u_vfilter.g_split_product.product_high[5][13]$_DFF_P_/D
       16.0   636.2   354.4   309.7      17  g_lane[3].u_lane.v_coefs[26]$_DFFE_PP_/QN  g_lane[3].u_lane.u_vfilter.g_split_product.product_high[2][16]$_DFF_P_/D
       16.2   622.9   354.9   301.6      17  g_lane[3].u_lane.v_coefs[36]$_DFFE_PP_/QN  g_lane[3].u_lane.u_vfilter.g_split_product.product_high[3][16]$_DFF_P_/D
       16.5   634.2   358.7   306.0      15  g_lane[3].u_lane.v_coefs[86]$_DFFE_PP_/QN  g_lane[3].u_lane.u_vfilter.g_split_product.product_high[8][14]$_DFF_P_/D

Register to macro
-----------------

The worst five end at the write data of lane 0's H-to-V register file, whose
typical view asks for 50 ps of setup. The write enable ``capture_write``, at
(182.8, 62.0) um against the file at (197.4, 27.0) um, drives an INVx3, then
a BUFx8 and an INVx6 with 35 loads each (104 ps of slew) into the OAI22 of
every data bit. Four or five hold buffers follow on each bit (161 to 225
ps), two of them from the routed repair. Splitting the enable by half word
and taking off surplus hold buffers come next. The ten worst paths into a
macro at SS are listed below::

      slack    data  launch capture   cells  start                                          end
       16.3   607.2   353.1   313.0       9  g_lane[0].u_lane.capture_write$_DFF_P_/QN      g_lane[0].u_lane.u_buffer.u_macro/wdata_in[33]
       23.6   597.6   355.4   313.0       9  g_lane[0].u_lane.h_stage_bypass[3]$_DFF_P_/QN  g_lane[0].u_lane.u_buffer.u_macro/wdata_in[63]
       25.2   598.3   353.1   313.0       9  g_lane[0].u_lane.capture_write$_DFF_P_/QN      g_lane[0].u_lane.u_buffer.u_macro/wdata_in[2]
       27.1   596.4   353.1   313.0       9  g_lane[0].u_lane.capture_write$_DFF_P_/QN      g_lane[0].u_lane.u_buffer.u_macro/wdata_in[14]
       30.0   593.5   353.1   313.0       9  g_lane[0].u_lane.capture_write$_DFF_P_/QN      g_lane[0].u_lane.u_buffer.u_macro/wdata_in[1]
       33.4   594.0   362.6   326.5       9  g_lane[2].u_lane.capture_write$_DFF_P_/QN      g_lane[2].u_lane.u_buffer.u_macro/wdata_in[51]
       36.1   597.9   355.4   331.2       9  g_lane[3].u_lane.capture_write$_DFF_P_/QN      g_lane[3].u_lane.u_buffer.u_macro/wdata_in[50]
       37.0   597.1   355.4   331.2       9  g_lane[3].u_lane.capture_write$_DFF_P_/QN      g_lane[3].u_lane.u_buffer.u_macro/wdata_in[62]
       40.0   587.4   356.2   325.3       9  g_lane[1].u_lane.capture_write$_DFF_P_/QN      g_lane[1].u_lane.u_buffer.u_macro/wdata_in[7]
       41.8   592.3   355.4   331.2       9  g_lane[3].u_lane.capture_write$_DFF_P_/QN      g_lane[3].u_lane.u_buffer.u_macro/wdata_in[49]

Input
-----

The fill inputs have 285 ps and the queue inputs 357 ps, counted from the
late arrival of the reference register (359.8 ps). The port registers
capture on their early arrival (324.0 to 328.3 ps), and a port path gets no
reconvergence credit, so 32 to 36 ps go to clock spread. ``ref_valid``
reaches 49 loads through one buffer, and four hold buffers (155 ps) follow
the AO32 of the bit. On ``desc_data`` three hold buffers (118 to 122 ps)
stand at the port, ahead of the fork to the skid and output registers.
``res_ready`` updates the result queue count through nine cells. The ten
worst input paths at SS are listed below (launch 359.8 ps)::

      slack    data capture   cells  start          end
       16.5   344.6   328.3       8  ref_valid      u_window.u_skid.skid_data[75]$_DFFE_PP_/D
       16.9   264.4   324.0       6  desc_data[53]  u_desc_queue.u_skid.out_data[53]$_DFFE_PP_/D
       17.2   250.2   324.2       9  res_ready      u_result_queue.used[6]$_DFF_P_/D
       20.3   262.5   324.2       6  desc_data[33]  u_desc_queue.u_skid.out_data[33]$_DFFE_PP_/D
       20.5   260.6   324.1       6  desc_data[52]  u_desc_queue.u_skid.out_data[52]$_DFFE_PP_/D
       21.4   261.6   324.3       6  desc_data[62]  u_desc_queue.u_skid.out_data[62]$_DFFE_PP_/D
       21.4   260.8   324.8       6  desc_data[50]  u_desc_queue.u_skid.out_data[50]$_DFFE_PP_/D
       22.0   260.5   324.8       6  desc_data[60]  u_desc_queue.u_skid.out_data[60]$_DFFE_PP_/D
       22.1   259.0   324.1       7  res_ready      u_result_queue.used[0]$_DFF_P_/D
       22.2   260.3   324.8       6  desc_data[59]  u_desc_queue.u_skid.out_data[59]$_DFFE_PP_/D

Output, macro to register and crossing bounds
---------------------------------------------

All ten output paths start at the reset synchronizer
``u_rst_sync.rst_out_n`` (launch 369.7 ps, capture 359.8 ps), which gates
every output through a buffer tree and a NOR2 per port. The read of original
bank 2 takes 240 ps from the macro clock pin (launch 378.6 ps), and an AO32,
AO221 and OR5 select (127 ps into 8.9 fF at the OR5) follows into
``u_original.out_samples``. The answer path from
``u_ctrl.u_table.reply_error`` into ``ahb_hrdata`` and the request fields
into ``u_ctrl.u_table`` take about a third of their one-period bound, which
ignores clock latency. None of these needs work. The ten worst output paths
at SS are listed below::

      slack    data   cells  start                            end
       85.4   240.7       8  u_rst_sync.rst_out_n$_DFF_P_/QN  res_data[3]
       85.7   312.4       7  u_rst_sync.rst_out_n$_DFF_P_/QN  ref_ready
       86.2   239.9       8  u_rst_sync.rst_out_n$_DFF_P_/QN  res_data[2]
       86.3   239.7       7  u_rst_sync.rst_out_n$_DFF_P_/QN  res_valid
       86.9   239.1       8  u_rst_sync.rst_out_n$_DFF_P_/QN  res_data[5]
       87.4   238.7       7  u_rst_sync.rst_out_n$_DFF_P_/QN  res_data[0]
       87.5   238.6       7  u_rst_sync.rst_out_n$_DFF_P_/QN  res_data[1]
       88.8   237.2       7  u_rst_sync.rst_out_n$_DFF_P_/QN  res_data[18]
       89.2   236.9       7  u_rst_sync.rst_out_n$_DFF_P_/QN  res_data[19]
       89.5   236.5       7  u_rst_sync.rst_out_n$_DFF_P_/QN  res_data[58]

The ten worst paths from a macro at SS are listed below (three cells each)::

      slack    data capture  start                                                       end
      123.0   479.4   308.4  u_original.g_buffer[0].g_bank[2].u_sram.u_macro/rd_out[55]  u_original.out_samples[35]$_DFF_P_/D
      137.0   471.8   314.2  u_original.g_buffer[0].g_bank[2].u_sram.u_macro/rd_out[49]  u_original.out_samples[49]$_DFF_P_/D
      139.5   467.5   314.5  u_original.g_buffer[0].g_bank[2].u_sram.u_macro/rd_out[48]  u_original.out_samples[48]$_DFF_P_/D
      139.9   468.4   314.6  u_original.g_buffer[0].g_bank[2].u_sram.u_macro/rd_out[52]  u_original.out_samples[12]$_DFF_P_/D
      142.1   469.9   316.4  u_original.g_buffer[0].g_bank[2].u_sram.u_macro/rd_out[47]  u_original.out_samples[47]$_DFF_P_/D
      142.3   471.2   316.2  u_original.g_buffer[0].g_bank[2].u_sram.u_macro/rd_out[53]  u_original.out_samples[33]$_DFF_P_/D
      142.8   470.8   316.5  u_original.g_buffer[0].g_bank[2].u_sram.u_macro/rd_out[45]  u_original.out_samples[45]$_DFF_P_/D
      143.4   464.0   308.4  u_original.g_buffer[0].g_bank[2].u_sram.u_macro/rd_out[58]  u_original.out_samples[38]$_DFF_P_/D
      144.7   465.6   314.4  u_original.g_buffer[0].g_bank[2].u_sram.u_macro/rd_out[54]  u_original.out_samples[14]$_DFF_P_/D
      144.7   467.2   316.2  u_original.g_buffer[0].g_bank[2].u_sram.u_macro/rd_out[56]  u_original.out_samples[36]$_DFF_P_/D

The ten worst crossing paths at SS are listed below::

      slack    data   cells  start                                    end
      425.5   264.4       4  u_ctrl.u_table.reply_error$_DFFE_PP_/QN  u_ctrl.u_ahb.ahb_hrdata[0]$_DFF_P_/D
      426.0   264.0       4  u_ctrl.u_table.reply_error$_DFFE_PP_/QN  u_ctrl.u_ahb.ahb_hrdata[1]$_DFF_P_/D
      426.0   264.0       4  u_ctrl.u_table.reply_error$_DFFE_PP_/QN  u_ctrl.u_ahb.ahb_hrdata[2]$_DFF_P_/D
      434.7   243.5       4  u_ctrl.u_table.reply_error$_DFFE_PP_/QN  u_ctrl.u_ahb.ahb_hrdata[10]$_DFF_P_/D
      435.3   243.1       4  u_ctrl.u_table.reply_error$_DFFE_PP_/QN  u_ctrl.u_ahb.ahb_hrdata[8]$_DFF_P_/D
      465.7   217.2       2  u_ctrl.u_ahb.req_wdata[2]$_DFFE_PP_/QN   u_ctrl.u_table.wdata[2]$_DFFE_PP_/D
      470.6   212.4       2  u_ctrl.u_ahb.req_wdata[7]$_DFFE_PP_/QN   u_ctrl.u_table.wdata[7]$_DFFE_PP_/D
      472.9   210.2       2  u_ctrl.u_ahb.req_wdata[8]$_DFFE_PP_/QN   u_ctrl.u_table.wdata[8]$_DFFE_PP_/D
      473.8   209.2       2  u_ctrl.u_ahb.req_wdata[6]$_DFFE_PP_/QN   u_ctrl.u_table.wdata[6]$_DFFE_PP_/D
      474.9   214.8       2  u_ctrl.u_ahb.req_addr[12]$_DFFE_PP_/QN   u_ctrl.u_table.addr[12]$_DFFE_PP_/D

Hold at the worst setup endpoints
=================================

The hold slack at FF of the worst setup endpoints is given below. It was
read with ``find_timing_paths -to`` each pin in one more FF session, loaded
as ``path_report.tcl`` loads it (147 s). The hold buffers on each setup path
in ``worst_paths_func_SS.rpt`` are split into those in the layout after the
clock tree and those added by the routed repair.

===================================================================== ======== ======= ========== ======= =========
Endpoint                                                              Setup SS Hold FF Buffers,   Buffers Delay at
                                                                      (ps)     (ps)    clock tree routed  SS (ps)
===================================================================== ======== ======= ========== ======= =========
``g_lane[1].u_lane.u_vfilter.g_split_product.product_high[4][16]``    14.1     83.8    0          0       0
``g_lane[2].u_lane.u_vfilter.g_split_product.product_high[5][19]``    14.3     69.1    0          0       0
``g_lane[0].u_lane.u_buffer.u_macro/wdata_in[33]``                    16.3     47.9    3          2       225.4
``g_lane[0].u_lane.u_buffer.u_macro/wdata_in[63]``                    23.6     47.3    2          2       160.8
``g_lane[0].u_lane.u_buffer.u_macro/wdata_in[2]``                     25.2     44.3    3          2       218.7
``u_window.u_skid.skid_data[75]``                                     16.5     41.5    3          1       155.3
``u_desc_queue.u_skid.out_data[53]``                                  16.9     38.9    3          0       122.1
``u_result_queue.used[6]``                                            17.2     30.6    0          0       0
``u_desc_queue.u_skid.out_data[33]``                                  20.3     38.0    3          0       120.4
``u_original.out_samples[35]``                                        123.0    122.0   0          0       0
===================================================================== ======== ======= ========== ======= =========

A hold buffer adds about 14 ps at FF and 39 ps at SS, so where hold is 30
ps or more above the 8 ps margin, two buffers could leave the setup path
for about 78 ps of setup. On ``desc_data`` the skid registers share the
port buffers and hold as little as 13.8 ps (see Hold at FF), so there the
buffers would have to move onto the output branch instead.

Hold at FF
==========

The worst and tenth hold slack of each group at FF are given below, in ps.
Every hold buffer on the listed hold paths was placed after the clock tree.

================== ======= ======= ======= ==========================================
Group              Worst   Tenth   Run 13  Limited by
================== ======= ======= ======= ==========================================
Register           11.3    14.3    16.5    scan shift hops with no logic
Register to macro  11.5    13.8    11.5    macro hold 50 ps, macro clocks late
Input              13.6    15.8    14.2    minimum input delay 0, port registers late
Output             48.7    51.3    48.2    scan and AHB outputs, output delay 0
Macro to register  177.0   180.1   177.0   SRAM clock to output
Crossing bounds    --      --      --      false for hold
================== ======= ======= ======= ==========================================

Register to register
--------------------

All ten are scan shift hops with no logic, whose scan input keeps its hold
check in ``func``. The worst runs from lane 2's gated branch to the
descriptor skid on tap 1, 30 ps later, and the two clock paths part after
``clkbuf_leaf_0_clk``, so only 12.4 ps come back as credit. At 11.3 ps it is
above the 8 ps margin. A chain order that keeps each hop within one clock
branch would raise it, though nothing is needed. The ten worst register hold
paths at FF are listed below (no cells)::

      slack    data  launch capture  start                                                 end
       11.3    41.8   199.9   229.8  g_lane[2].u_lane.u_vfilter.product[0][23]$_DFF_P_/QN  u_desc_queue.u_skid.out_data[3]$_DFFE_PP_/SI
       13.8    33.0   197.2   226.9  g_lane[2].u_lane.u_hfilter.product[9][1]$_DFF_P_/QN   g_lane[2].u_lane.u_hfilter.product[11][7]$_DFF_P_/SI
       14.0    35.1   191.4   223.3  g_lane[3].u_lane.v_coefs[28]$_DFFE_PP_/QN             g_lane[3].u_lane.u_vfilter.product[5][23]$_DFF_P_/SI
       14.1    33.2   191.6   221.6  g_lane[3].u_lane.u_vfilter.product[0][2]$_DFF_P_/QN   g_lane[3].u_lane.u_vfilter.product[1][0]$_DFF_P_/SI
       14.1    34.6   192.9   223.9  g_lane[1].u_lane.u_vfilter.product[4][5]$_DFF_P_/QN   g_lane[1].u_lane.u_vfilter.product[1][1]$_DFF_P_/SI
       14.1    30.0   191.4   221.1  g_lane[3].u_lane.u_hfilter.product[3][10]$_DFF_P_/QN  g_lane[3].u_lane.u_hfilter.g_quarters.group_sum[0][3]$_DFF_P_/SI
       14.2    37.4   200.3   233.0  u_desc_queue.u_skid.out_data[20]$_DFFE_PP_/QN         u_desc_queue.u_skid.skid_data[31]$_DFFE_PP_/SI
       14.2    35.1   196.0   228.3  g_lane[2].u_lane.u_vfilter.product[9][1]$_DFF_P_/QN   g_lane[2].u_lane.u_vfilter.product[9][4]$_DFF_P_/SI
       14.3    35.2   191.7   223.0  g_lane[1].u_lane.v_coefs[34]$_DFFE_PP_/QN             g_lane[1].u_lane.u_vfilter.g_split_product.product_high[3][5]$_DFF_P_/SI
       14.3    33.0   189.3   220.0  g_lane[0].u_lane.v_coefs[84]$_DFFE_PP_/QN             g_lane[0].u_lane.v_coefs[85]$_DFFE_PP_/SI

Register to macro
-----------------

The worst reach lane 1's and lane 0's register files, the descriptor queue
and window bank 7. The register file asks for 50 ps of hold, and its clock
comes from the ungated tap 5 while the lane registers hang on the lane gate.
The two paths part near the root, so the capture is 42 ps after the launch
with 9.5 ps of credit, and three hold buffers stand on the worst path. A tap
net that leaves the trunk nearer the lane gate would help. The ten worst
hold paths into a macro at FF are listed below::

      slack    data  launch capture   cells  start                                         end
       11.5   101.8   191.5   233.3       4  g_lane[1].u_lane.capture_word[21]$_DFF_P_/QN  g_lane[1].u_lane.u_buffer.u_macro/wdata_in[21]
       12.3    99.5   192.0   233.7       2  u_seq.u_vertical.v_ld_half$_DFFE_PP_/QN       g_lane[1].u_lane.u_buffer.u_macro/raddr_in[5]
       12.8    98.6   185.5   225.8       4  g_lane[0].u_lane.capture_word[28]$_DFF_P_/QN  g_lane[0].u_lane.u_buffer.u_macro/wdata_in[28]
       13.0    99.1   185.3   225.8       4  g_lane[0].u_lane.capture_word[26]$_DFF_P_/QN  g_lane[0].u_lane.u_buffer.u_macro/wdata_in[26]
       13.1    98.8   185.6   225.8       4  g_lane[0].u_lane.capture_word[46]$_DFF_P_/QN  g_lane[0].u_lane.u_buffer.u_macro/wdata_in[46]
       13.2    99.3   185.3   225.8       4  g_lane[0].u_lane.capture_word[13]$_DFF_P_/QN  g_lane[0].u_lane.u_buffer.u_macro/wdata_in[13]
       13.3    78.7   200.6   233.1       2  u_desc_queue.read_address[4]$_DFFE_PP_/QN     u_desc_queue.u_store.u_macro/raddr_in[4]
       13.5    96.3   199.9   237.3       1  u_window.u_skid.out_data[62]$_DFFE_PP_/QN     u_window.g_buffer[1].g_bank[7].u_sram.u_macro/wd_in[2]
       13.7   103.8   191.8   233.3       4  g_lane[1].u_lane.capture_word[24]$_DFF_P_/QN  g_lane[1].u_lane.u_buffer.u_macro/wdata_in[24]
       13.8    92.4   204.1   237.3       1  u_window.u_skid.out_data[77]$_DFFE_PP_/QN     u_window.g_buffer[1].g_bank[7].u_sram.u_macro/wd_in[17]

Input
-----

The minimum input delay of 0 counts from the early arrival of the reference
register (193.7 ps on clk, 59.5 ps on hclk), while the capturing registers
on clk arrive late (228 to 233 ps). Three hold buffers on each ``desc_data``
bit and four on the lane 2 scan inputs cover the difference. An earlier
clock at the skids would trade this margin for setup one for one. The ten
worst input hold paths at FF are listed below::

      slack    data  launch capture   cells  start          end
       13.6    36.9    59.5    68.7       2  scan_in[0]     u_ctrl.u_ahb.ahb_hrdata[24]$_DFF_P_/SI
       13.8    68.3   193.7   232.7       5  desc_data[17]  u_desc_queue.u_skid.skid_data[17]$_DFFE_PP_/D
       13.8    68.2   193.7   232.5       5  desc_data[27]  u_desc_queue.u_skid.skid_data[27]$_DFFE_PP_/D
       14.4    68.7   193.7   230.1       5  scan_in[50]    g_lane[2].u_lane.u_vfilter.g_split_product.product_high[6][18]$_DFF_P_/SI
       14.8    69.7   193.7   230.8       5  scan_in[45]    g_lane[2].u_lane.u_vfilter.g_split_product.product_high[8][19]$_DFF_P_/SI
       14.9    68.7   193.7   229.6       5  scan_in[54]    g_lane[2].u_lane.u_vfilter.product[6][24]$_DFF_P_/SI
       15.1    68.5   193.7   229.3       5  scan_in[53]    g_lane[2].u_lane.u_vfilter.product[6][19]$_DFF_P_/SI
       15.7    69.5   193.7   229.7       5  scan_in[51]    g_lane[2].u_lane.u_vfilter.g_split_product.product_high[6][10]$_DFF_P_/SI
       15.7    70.8   193.7   233.0       5  desc_data[18]  u_desc_queue.u_skid.skid_data[18]$_DFFE_PP_/D
       15.8    68.5   193.7   228.8       5  scan_in[57]    g_lane[2].u_lane.u_vfilter.product[7][21]$_DFF_P_/SI

Output and macro to register
----------------------------

The scan outputs and the AHB read data (minimum output delay 0) keep 48.7
ps, and the coefficient SRAM reads into ``u_coef`` keep 177.0 ps. The ten
worst output hold paths at FF are listed below::

      slack    data  launch capture  start                                                  end
       48.7    61.6   188.8   193.7  g_lane[0].u_lane.u_vfilter.product[7][20]$_DFF_P_/QN   scan_out[21]
       49.4    62.5   188.6   193.7  g_lane[0].u_lane.u_vfilter.product[7][16]$_DFF_P_/QN   scan_out[22]
       50.2    63.3   188.7   193.7  g_lane[0].u_lane.u_vfilter.product[7][8]$_DFF_P_/QN    scan_out[27]
       50.6    58.8    59.3    59.5  u_ctrl.u_ahb.ahb_hrdata[20]$_DFF_P_/QN                 ahb_hrdata[20]
       50.7    58.9    59.3    59.5  u_ctrl.u_ahb.ahb_hrdata[21]$_DFF_P_/QN                 ahb_hrdata[21]
       50.9    59.0    59.4    59.5  u_ctrl.u_ahb.ahb_hrdata[15]$_DFF_P_/QN                 ahb_hrdata[15]
       50.9    59.0    59.3    59.5  u_ctrl.u_ahb.ahb_hrdata[28]$_DFF_P_/QN                 ahb_hrdata[28]
       51.0    59.2    59.3    59.5  u_ctrl.u_ahb.ahb_hrdata[27]$_DFF_P_/QN                 ahb_hrdata[27]
       51.1    62.9   189.9   193.7  g_lane[0].u_lane.u_vfilter.product[10][20]$_DFF_P_/QN  scan_out[32]
       51.3    59.4    59.4    59.5  u_ctrl.u_ahb.ahb_hrdata[24]$_DFF_P_/QN                 ahb_hrdata[24]

The ten worst hold paths from a macro at FF are listed below::

      slack    data  launch capture  start                                           end
      177.0   216.8   204.2   238.0  u_coef.g_macro[0].u_v_table.u_macro/rd_out[22]  u_coef.word[22]$_DFF_P_/D
      178.8   218.2   204.2   237.9  u_coef.g_macro[0].u_v_table.u_macro/rd_out[26]  u_coef.word[26]$_DFF_P_/D
      179.1   219.0   204.2   238.0  u_coef.g_macro[0].u_v_table.u_macro/rd_out[4]   u_coef.word[4]$_DFF_P_/D
      179.2   218.0   204.2   237.2  u_coef.g_macro[0].u_v_table.u_macro/rd_out[15]  u_coef.word[15]$_DFF_P_/D
      179.6   218.5   204.2   237.6  u_coef.g_macro[0].u_v_table.u_macro/rd_out[0]   u_coef.word[0]$_DFF_P_/D
      179.6   219.0   204.2   237.7  u_coef.g_macro[0].u_v_table.u_macro/rd_out[5]   u_coef.word[5]$_DFF_P_/D
      179.9   218.2   204.2   236.4  u_coef.g_macro[0].u_v_table.u_macro/rd_out[31]  u_coef.word[31]$_DFF_P_/D
      179.9   218.0   204.2   236.3  u_coef.g_macro[0].u_v_table.u_macro/rd_out[38]  u_coef.word[38]$_DFF_P_/D
      180.0   211.9   204.8   231.9  u_coef.g_macro[1].u_v_table.u_macro/rd_out[58]  u_coef.v_taps[118]$_DFFE_PP_/D
      180.1   219.2   204.2   237.7  u_coef.g_macro[0].u_v_table.u_macro/rd_out[25]  u_coef.word[25]$_DFF_P_/D

clk insertion at SS
===================

Each register and macro clock pin that clk reaches is a sink, as in the
clock check, with its latency midway between early and late arrival. Macros
are grouped by column (W1 to O2 from the west), port registers are those
that capture from the fill or queue inputs or launch to their outputs, and
the other registers go by instance name. The table by unit is given below.

=========================== ======= ========= ========= =========
Region                      Sinks   Min (ps)  Mean (ps) Max (ps)
=========================== ======= ========= ========= =========
Fill port registers             366     337.7     349.0     357.8
Queue port registers            205     335.7     349.8     351.6
Column W1 macros                  4     345.3     351.2     356.1
Column W2 macros                  4     345.5     350.9     356.0
Column W3 macros                  4     344.5     349.2     354.5
Column W4 macros                  4     346.2     349.0     351.2
Column O1 macros                  5     344.2     348.5     353.6
Column O2 macros                  5     343.3     348.1     351.8
Lane register files               8     337.8     348.3     355.5
Queue register files              4     351.9     352.3     352.7
Lane 0                        2,851     321.8     329.7     341.4
Lane 1                        2,851     319.4     330.0     337.7
Lane 2                        2,851     327.1     333.9     340.6
Lane 3                        2,851     323.4     330.0     337.6
Window                          859     329.8     342.3     354.7
Original and coefficients       471     329.2     344.2     350.6
Cost                          3,789     329.4     335.4     344.1
Sequencer                       758     329.2     336.3     345.2
Queues                          104     336.2     340.9     350.8
Control and reset               786     330.4     335.5     340.6
All sinks                    18,780     319.4     333.7     357.8
=========================== ======= ========= ========= =========

By place, each instance centre falls in the strip of a column pair with its
channel, or east of the columns in one of four lane bands of equal height,
as the table below gives.

=========================== ======= ========= ========= =========
Region                      Sinks   Min (ps)  Mean (ps) Max (ps)
=========================== ======= ========= ========= =========
W1, channel A, W2             1,093     323.4     337.6     357.8
W3, channel B, W4             1,719     321.8     335.8     354.5
O1, channel C, O2             1,530     319.4     334.8     353.6
Lane band 0                   3,701     325.6     334.4     342.5
Lane band 1                   4,216     326.0     331.6     350.2
Lane band 2                   3,737     323.2     333.2     350.2
Lane band 3                   2,784     325.1     333.4     355.5
All sinks                    18,780     319.4     333.7     357.8
=========================== ======= ========= ========= =========

The last row equals the clock check of run 14 (skew 38.4 ps, latest pin
357.8 ps) and the mean arrival of its sign-off (334 ps). Port registers and
macros arrive 14 to 19 ps after the mean, and the west strip only 3 to 6 ps
after the lane bands. No cell differs from run 13 by more than 0.1 ps,
because run 14 changed only the routed repair.

clk tree
========

The picture below shows the clk tree of run 14 over the macro outlines and
a faint map of cell density. The trunk (yellow, 26 nets) runs from the port
at the south end of the east edge to the six lane and SATD gates and the
ten tap buffers, the branches below them are cyan (100 nets) and the 853
buffers and gates red. The 728 nets from the leaf buffers to the 18,780 sink
pins are left out, because they would cover the tree.

.. image:: images/clock-tree.png

Shift mode
==========

``make path-report`` later gained the ``shift`` mode, with the flow's copies
of the sequential libraries in which a clock gate held open by ``SE`` still
passes the clock. Without them the gated registers go untimed in shift, and
the first such report read 37.94 ps of hold at SS, the figure that the flow
read before run 14. The report was run on the layout of the release, which
the release commit rebuilds byte for byte (DEF md5 969a2bbb), with the
sign-off extraction of the flow. The worst slacks equal sign-off's::

    path_report   Hold at SS: worst slack 22.77 ps over every path   (shift)
    path_report   Hold at FF: worst slack 11.28 ps over every path   (shift)
    path_report   Setup at SS: worst slack 6659.78 ps over every path (shift)

The worst and tenth hold slack of each group in ``shift`` are given below,
in ps. The worst path at both corners is the scan hop from
``g_lane[2].u_lane.u_vfilter.product[0][23]`` to
``u_desc_queue.u_skid.out_data[3]``, with no logic between them.

================== ============= ============= ==========================================
Group              SS worst/10th FF worst/10th Limited by
================== ============= ============= ==========================================
Register           22.8 / 38.1   11.3 / 14.3   scan hops with no logic
Register to macro  81.2 / 91.4   11.5 / 13.8   macro hold 50 ps, macro clocks late
Input              47.2 / 49.5   13.6 / 15.8   ``desc_valid`` at SS, ``scan_in[0]`` at FF
Output             110.0 / 116.1 48.7 / 51.3   scan outputs, output delay 0
Macro to register  175.2 / 177.2 177.0 / 180.1 SRAM clock to output
================== ============= ============= ==========================================

Setup in ``shift`` has 6.66 ns or more at SS in every group, at a 10 ns
period. The four reports took 10.6 minutes in turn at 4 threads.

Not run or not checked
======================

- The TT corner was not reported, and the ``shift`` mode only later (see
  Shift mode below). The setup at FF
  (160.58 ps) and hold at SS (22.77 ps) that the scripts also write equal
  sign-off's and are not discussed.
- The hold at the worst setup endpoints came from a session of its own,
  not from a make target.
- The hold buffer moves, the fanout split and the gate cloning were not
  tried.
- A SPEF without one loaded net (``tests/cases/spef_net_removed.tcl``)
  stopped the SS report after 112 s with ``the SPEF leaves loaded nets
  unannotated: _113053_/Y``.
