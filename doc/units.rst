=================================
Achillea-FME unit interfaces
=================================

.. sectnum::

Conventions
===========

Every unit takes ``clk`` and ``rst``, an active-high reset that is
synchronous to ``clk`` and already synchronized. A signal "in cycle t" is the
value a register holds after rising edge t. A unit with latency ``L`` gives in
cycle ``t + L`` the result of inputs presented in cycle ``t``. Latencies are
the constants of ``fme_pkg`` and are exact unless stated as a bound. Records
(``htag_t``, ``vtag_t``, ``job_t``) are defined in ``fme_pkg``. Control
registers (valid bits, pointers, state) are reset; data registers need not be.
Every SRAM wrapper has a ``scan_mode`` input that holds its enables off.
Every memory wrapper clocks its macro through a gate per clock pin, which
opens only in the cycles in which that port is enabled, or while
``scan_en`` is 1. A macro's read data therefore holds from one read to the
next access.

Window, ``fme_window``
======================

Fill port ``in_valid``, ``in_data[119:0]``, ``in_ready`` is the ``ref_``
port behind a two-entry skid buffer whose ready is a register. Fills go to
buffer 0, then 1, alternately; a fill starts only while that buffer is not
full. After the 768th beat the buffer's ``full`` bit sets. A one-cycle pulse
on ``release_buf[b]`` clears ``full[b]``.

Read port: ``rd_valid``, ``rd_buf``, ``rd_y`` and ``rd_x`` (10-bit two's
complement window row and first column, not yet clamped), ``rd_tag``. In cycle
``t + WIN_LAT`` the unit gives ``out_valid``, ``out_tag`` (equal to the
``rd_tag`` of cycle ``t``) and ``out_samples``, where sample ``n`` (bits
``10n+9:10n``, ``n`` 0 to 14) is ``R(rd_x + n, rd_y)`` of buffer ``rd_buf``.
The sequencer reads only full buffers.

Original, ``fme_original``
==========================

Fill port as the window's, for the ``org_`` port: 704 beats a buffer.
``full`` and ``release_buf`` as for the window.

Read port: ``rd_valid``, ``rd_buf``, ``rd_tx``, ``rd_ty`` (tile position in
units of 8), ``rd_slot``. From cycle ``t + ORG_LAT`` the unit gives eight
consecutive cycles of ``out_valid``, ``out_slot`` (= ``rd_slot``),
``out_row`` (0 to 7) and ``out_samples``, sample ``c`` (bits ``10c+9:10c``)
being ``O[8 rd_ty + row][8 rd_tx + c]``. Reads are at least eight cycles
apart.

Coefficients, ``fme_coef``
==========================

``h_rd`` with ``h_set`` and ``h_phase`` in cycle ``t`` sets ``h_taps`` from
cycle ``t + COEF_LAT`` until the result of the next ``h_rd``. Tap ``k`` is in
bits ``10k+9:10k``, two's complement. ``v_rd`` and ``v_taps`` are the same
for the vertical tables. Each pass has its own pair of macros.

Table access: ``acc_valid`` is a one-cycle request with ``acc_write``,
``acc_pass`` (0 horizontal, 1 vertical), ``acc_entry`` (``16 s + p``),
``acc_tap`` (0 to 15) and ``acc_wdata``. The unit answers with a one-cycle
``acc_done`` and, for a read, ``acc_rdata`` (10 bits, valid with
``acc_done``, 0 for taps 12 to 15). A write is a read-modify-write of one
macro word, taps 12 to 15 are ignored. Accesses come only while no ``h_rd``
or ``v_rd`` is issued.

Lane, ``fme_lane``
==================

Horizontal input: ``h_valid``, ``h_samples`` and ``h_tag`` straight from the
window output. Lane ``L`` acts only when ``h_tag.lane_en[L]`` is set. It
filters ``w[L..L+11]`` with ``h_taps`` as latched in the cycle whose tag has
``load_coef`` set (copy ``w[5+L] << 4`` when ``bypass``), and writes the
result as row ``h_tag.row`` of slot ``h_tag.slot`` in half ``h_tag.half`` of
its H-to-V register file. When ``capture`` is set it also writes
``w[6+L] << 4`` as the same row of slot ``cap_slot``. Rows arrive in order 0
to 19, so a word is written when its fourth row is known. A sample at the lane
input in cycle ``t`` may be read by a column load command in cycle
``t + H_LAT`` or later.

Column load: ``v_ld_valid`` with ``v_ld_half``, ``v_ld_slot``, ``v_ld_word``
(0 to 4) and ``v_ld_bank`` in cycle ``t`` reads word ``32 half + 5 slot +
word`` and places its four samples at indices ``4 word`` to ``4 word + 3`` of
column register ``v_ld_bank``. Output commands may use them from cycle
``t + V_LD_LAT``.

Vertical output: ``v_valid`` with ``v_bank``, ``v_start`` (0 to 8),
``v_bypass``, ``v_load_coef``, ``v_sec`` and ``v_sec_idx`` (0 to 19) in cycle
``t``. When ``v_load_coef`` is set the lane latches ``v_taps`` in that cycle
and uses them for this and later commands. In cycle ``t + V_LAT`` the lane
gives ``out_prim``, the vertical filter of column register indices
``v_start`` to ``v_start + 11`` (``clip10((x + 8) >> 4)`` of index
``v_start + 5`` when ``v_bypass``), and ``out_sec``,
``clip10((x + 8) >> 4)`` of index ``v_sec_idx``. Outputs are don't-care in
cycles without a command. The lane reads the column register in the command
cycle, so a load into a bank may be issued from the cycle before the last
output command that reads it.

Each lane has its own clock gate, enabled while any input command or any
stage of its pipelines is valid, and always during reset. ``scan_en`` is the
gate's test enable.

Cost, ``fme_cost``
==================

Vertical input in cycle ``t``: ``vo_valid``, ``vo_tag``, ``vo_prim`` and
``vo_sec`` (four samples each, lane ``L`` in bits ``10L+9:10L``). With
``rot`` set, tile column ``4 hf + q`` is lane ``(q + 1) mod 4``; otherwise
lane ``q``. ``vo_tag.cand`` is the primary's index in stage order; when
``sec`` is set the secondary is candidate ``cand + 1``. Rows 0 to 3 of a half
form the top quarter and rows 4 to 7 the bottom.

Original input: ``org_valid``, ``org_slot``, ``org_row``, ``org_samples``.
The unit keeps one 8x8 tile per slot. A tile is written before the first
vertical output of its task and is not rewritten until the last output of
that task has been used. The tile registers run on a gate that opens only
for ``org_valid`` and during reset.

Jobs: ``job_valid`` with ``job``, one per stage task, in the order of the
stage tasks and at least 20 cycles before their first vertical output. The
unit keeps up to four. A job becomes current at the output whose tag has
``first`` set.

A candidate is complete at row 7 of half 1 of a tile task with ``last_tile``
set. Its SATD sum starts at the first output of a tile task with
``first_tile`` set. Complete candidates enter the rate, the pre-minimum and
the running minimum in order. The best at the start of stage B or C is the
winner of the previous stage of the same context, kept by the unit.

After the last candidate of a stage the unit gives a one-cycle ``win_valid``
with ``win_ctx``, ``win_stage``, ``win_qx`` and ``win_qy`` (3-bit two's
complement). After stage C it also gives ``res_valid`` with the result word
in the same cycle. The result queue always has room, because the sequencer
admits a block only while it has.

Sequencer, ``fme_seq``
======================

Takes decoded descriptors from the queue, keeps two block contexts, and
drives all command streams above. It delays each ``vtag_t`` by ``V_LAT`` to
give ``vo_valid`` and ``vo_tag`` aligned with the lane outputs. It issues
``release`` pulses to the window and original when a CTU finishes, as the
interface document states, and admits a block only while the result queue has
a free entry for it and for every block in flight. A round starts when the
last window read of the previous round is issued (the specification, Work
units). ``idle`` is 1 when no context holds a block, no block is in flight,
no descriptor waits in the sequencer's own register and no ``ctu_end``
descriptor is waiting.

A buffer is released at least eight cycles after the last read of it. Before
a block or a ``ctu_end`` of the next CTU may use a buffer again, the
sequencer waits until that buffer's release has been issued and its full bits
have been seen low, so a stale full bit is never taken for the next fill.

Queues
======

``fme_desc_queue``: the ``desc_`` port into a two-entry skid buffer, then a
64-entry queue in a ``fme_rf_64x64``. ``in_ready`` is a register and is 0
while ``hold`` is 1. ``out_valid``, ``out_data`` and ``out_ready`` give the
head. ``empty`` is 1 when the skid buffer and the queue are empty.

``fme_result_queue``: writes each ``in_valid`` word into a 64-entry queue in
a ``fme_rf_64x64`` and drives ``out_valid`` and ``out_data`` from registers,
``out_data`` being 0 while ``out_valid`` is 0. ``used`` counts the words held,
the output register included.

Control, ``fme_ctrl``
=====================

The AHB-Lite slave and register map of the interface document on ``hclk``
with reset ``hrst``, the four-phase handshake to the clk side, and on the clk
side the lambda and rate tables, given as flat vectors (entry ``n`` of
``lambda_tab`` in bits ``12n+11:12n``, of ``mvd_tab`` and ``frate_tab`` in
bits ``8n+7:8n``), and the coefficient access port. The tables run on a
gate that opens only for a table write and during reset. ``engine_idle`` comes from
the queue and the sequencer; ``desc_hold`` holds ``desc_ready`` low.
