=========================
Run 02: first placement
=========================

The netlist of run 01 was placed on the planned floorplan: die 275.2 x
196.6 um (1.4:1), six macro columns in the west, four H-to-V register files
east of them, queue register files in the north-east. Utilization was 0.632
at the floorplan and 0.644 after placement repair. The global-route estimate
ended with no overflow after its extra passes, at 15.9% use.

Timing at SS missed on clk by 104.6 ps (TNS -1,093 ps, 34 endpoints); hclk
had 706 ps to spare. The worst path, from the flow's report:

.. code-block:: text

    g_lane[0].u_lane.u_hfilter.product[8][19]/QN   SDFHx1    78.98
    _114804_/CON                                   FAx1      40.28
    load_slew8316/Y                                BUFx2     87.27
    rebuffer2974/Y                                 INVx1    118.69
    ...
    _177024_/SN                                    FAx1      24.82
    half_sum[1][21]/D  arrival 746.97, required 642.40, slack -104.57

The half sum of six products ran through six full adders and two repair
buffers in one stage. The fix was in the RTL (run 03): the horizontal filter
got one more stage, which the H_LAT bound of 6 cycles allowed.
