=======================================
Runs 03 to 05: RTL changes for timing
=======================================

Three placements followed RTL and synthesis changes, each called for by the
paths of the run before it.

Run 03 (commit 7cee2e4) sums the horizontal filter's products in three
groups of four, then their total, each in a stage. The worst slack moved
from -104.6 to -40.9 ps. The new worst paths were ripple adders in the SATD
butterflies (``u_cost.u_sec_satd.butterfly``), which synthesis had sized to
its estimate with no room for wires.

Run 04 (commit 6157e4a) gave synthesis 10% more late derate than sign-off
instead of 5%. The SATD paths met; the worst became ``res_data`` at -37.0 ps,
behind the engine reset's fanout of the port gating, and the vertical
products at -23 ps.

Run 05 (commit a0d4c38) doubles the reset synchronizer's last stage, so one
copy gates the ports alone, and builds the vertical products from the
coefficient's two halves over two stages (V_LAT 5 to 6). The port paths and
the vertical products met. The worst slack came back to -103.4 ps, now in
lane 0's horizontal filter, where a three-input add misses behind a flop
whose output takes 137 ps and two 76 to 94 ps repair buffers: the filter's
flops are spread over 90 to 130 um between the window in the west and the
lane's register file in the east. That is a placement cause, and the next
run works on the floorplan.

==== ========== ========= ===========================================
Run  WNS (ps)   TNS (ps)  Worst endpoint
==== ========== ========= ===========================================
02   -104.6     -1,093    lane 0 horizontal half sums
03   -40.9      -464      SATD butterflies
04   -37.0      -235      ``res_data``
05   -103.4     -1,476    lane 0 horizontal group and total sums
==== ========== ========= ===========================================

Each run also grew the netlist: 94,252, 99,297, 99,296 and 104,747 cells.
The bench passed on each RTL change (four-state simulator, workload, sizes,
edges and register tests), and the workload stayed at 323 cycles a block.
