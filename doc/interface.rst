===============================
Achillea-FME interface
===============================

.. sectnum::

Ports
=====

The ports of ``achillea_fme`` are listed below. Every output comes from a
register through at most one AND gate, which holds the ready and valid
outputs and ``res_data`` at 0 while the synchronized clk reset is asserted.
Fills and descriptors enter a two-entry skid buffer, so their ready is a
register too. A transfer takes place on a rising edge of ``clk`` at
which both valid and ready are 1. A source holds valid and its data from the
cycle valid rises until the transfer; the block does the same on the result
port.

=================== ===== ===== ===== =======================================================
Port                Dir   Width Clock Function
=================== ===== ===== ===== =======================================================
``clk``             in    1           engine clock, 1.40 GHz
``rst_n``           in    1     clk   engine reset, active low, asynchronous assertion
``hclk``            in    1           AHB clock, 400 MHz
``hresetn``         in    1     hclk  AHB reset, active low, released synchronously
``ref_valid``       in    1     clk   reference beat valid
``ref_data``        in    120   clk   12 samples, sample ``e`` in bits ``10e+9:10e``
``ref_ready``       out   1     clk   reference beat accepted
``org_valid``       in    1     clk   original beat valid
``org_data``        in    60    clk   6 samples, sample ``e`` in bits ``10e+9:10e``
``org_ready``       out   1     clk   original beat accepted
``desc_valid``      in    1     clk   descriptor valid
``desc_data``       in    64    clk   descriptor
``desc_ready``      out   1     clk   descriptor accepted
``res_valid``       out   1     clk   result valid
``res_data``        out   64    clk   result
``res_ready``       in    1     clk   result accepted
``ahb_hsel``        in    1     hclk  AHB-Lite slave select
``ahb_haddr``       in    16    hclk  byte address
``ahb_htrans``      in    2     hclk  transfer type
``ahb_hwrite``      in    1     hclk  write
``ahb_hsize``       in    3     hclk  transfer size
``ahb_hburst``      in    3     hclk  burst type, ignored
``ahb_hprot``       in    4     hclk  protection, ignored
``ahb_hwdata``      in    32    hclk  write data
``ahb_hready``      in    1     hclk  bus ready
``ahb_hrdata``      out   32    hclk  read data
``ahb_hreadyout``   out   1     hclk  slave ready
``ahb_hresp``       out   1     hclk  error response
``scan_en``         in    1     both  scan shift enable, test enable of every clock gate
``scan_mode``       in    1     both  test mode: resets held inactive, SRAM enables off
``scan_in``         in    N     both  scan chain inputs
``scan_out``        out   N     both  scan chain outputs, 0 in the RTL
=================== ===== ===== ===== =======================================================

``N`` is the scan chain count, 72, set from the flop count of synthesis
(18,842 flops in the frozen netlist) so that no chain holds more than 285. Chain 0 holds the hclk
flops and the other 71 chains the clk flops.

Every input is taken as driven by a ``BUFx4_ASAP7_75t_R`` and every output
as loaded by 4 fF. The port budgets are those of the specification: ``ref_``
and ``org_`` 285 ps, ``desc_`` and ``res_`` 357 ps, ``ahb_`` and ``hresetn``
1.125 ns, in and out, counted from the mean clock arrival at the registers.
In ``shift`` the same budgets apply, and the scan ports have 3.0 ns.

Values while idle
-----------------

Each output holds the value below while its valid is low, and the testbench
checks it in every cycle.

=================== ============================================================
Output              Value
=================== ============================================================
``res_data``        0 while ``res_valid`` is 0
``ahb_hrdata``      0 except in the last cycle of an OKAY read data phase
``ahb_hresp``       0 except in the two cycles of an ERROR response
``ahb_hreadyout``   1 except in wait states and the first ERROR cycle
``ref_ready``,      0 while the clk side is in reset
``org_ready``,
``desc_ready``,
``res_valid``
=================== ============================================================

Descriptor
==========

A descriptor is one 64-bit beat, with fields as given below.

============ ======== ==========================================================
Bits         Field    Meaning
============ ======== ==========================================================
7:0          mvx      integer motion vector x, samples, two's complement
15:8         mvy      integer motion vector y
25:16        pmvx     motion vector predictor x, quarter samples, two's complement
35:26        pmvy     motion vector predictor y
39:36        li       lambda index
42:40        bx8      block x in the CTU, units of 8 samples
45:43        by8      block y in the CTU
47:46        wcode    width 8, 16, 32 for 0, 1, 2; 3 is taken as 2
49:48        hcode    height, coded as wcode
52:50        set      base filter set ``S``
53           last     last block of its CTU
54           ctu_end  ends the CTU without a block; other fields are ignored
55           barrier  first descriptor of a frame (release 1.2, frame barrier);
                      ignored in release 1.1 and while ``hold`` is 0, but
                      returned in result bit 47 by revision B
63:56        tag      returned in the result
============ ======== ==========================================================

Result
======

A result is one 64-bit beat, with fields as given below. A ``ctu_end``
descriptor gives no result. Results leave in descriptor order.

============ ======== ==========================================================
Bits         Field    Meaning
============ ======== ==========================================================
21:0         cost     cost of the winner
32:22        mx       winner's vector x, quarter samples, two's complement
43:33        my       winner's vector y
45:44        findex   winner's filter index, 0 to 3
46           clamped  some tile read outside the window
47           barrier  revision B: the frame barrier mark (see below); 0 in
                      releases 1.1 and 1.2 and in the spare-cell database
55:48        tag      descriptor tag
63:56        --       0
============ ======== ==========================================================

Fills and CTU buffers
=====================

A CTU owns one window buffer and one original buffer. CTUs use buffer 0, 1,
0, 1 and so on, starting at 0 after a clk reset.

A reference fill is 768 beats in raster order: row ``Y`` (0 to 95), beats 0
to 7, beat ``b`` holding window columns ``12b`` to ``12b + 11``. An original
fill is 704 beats: row ``cy`` (0 to 63), beats 0 to 10, beat ``b`` holding
columns ``6b`` to ``6b + 5``; samples beyond column 63 are ignored.

Each fill goes to its next buffer as soon as that buffer is free. Until then
the skid buffer takes at most its first two beats, and ready stays 0. A
buffer is full when its last beat is written, and is freed when its CTU is
finished.

Descriptors of a CTU follow each other, and the CTU is finished by the block
descriptor with ``last`` set or by a ``ctu_end`` descriptor. The cases where
requests meet on one resource are settled as follows.

===================================== =====================================================
Case                                  Outcome
===================================== =====================================================
Descriptor for a CTU whose fills      The block waits, unstarted, until both fills of its
are incomplete                        CTU are complete. Later descriptors queue behind it.
Fill into a buffer still in use       The skid buffer takes the fill's first two beats;
                                      ready then stays 0 until the buffer is freed.
``last`` block                        Its CTU's buffers are freed when its result is
                                      written to the result queue.
``ctu_end`` descriptor                Processed in order: its CTU's buffers are freed once
                                      both fills of that CTU are complete and every earlier
                                      block has its result in the result queue.
CTU with no blocks                    Finished by a ``ctu_end`` descriptor alone; its fills
                                      must still be sent.
Footprint outside the window          Reads are clamped to the window edge and the result
                                      has ``clamped`` set (specification, clamped
                                      footprints).
1R1W read and write of one entry      Never issued by the design.
===================================== =====================================================

Register map
============

The slave decodes ``ahb_haddr``. Only word transfers (``ahb_hsize`` = 2,
address aligned) are accepted; any other size or an unmapped address gets an
ERROR response with no wait state and changes nothing. Local registers
answer with no wait state. Table and coefficient accesses cross to the clk side and insert wait
states until it answers.

=============== ======= ====== ==========================================================
Address         Name    Access Contents
=============== ======= ====== ==========================================================
0x0000          ID      RO     0x464D4501
0x0004          STATUS  RO     bit 0: engine busy, 1 unless the descriptor queue, its
                               skid buffer and both block contexts are empty and no
                               result is pending in the cost unit (results in the
                               result queue and fills do not count); bit 1: clk side
                               in reset (both synchronized to hclk); bit 2: ``held``
                               (release 1.2, frame barrier)
0x0008          CONFIG  RO     bits 3:0 ``LANES``; bits 7:4 ``revision``, 1 in revision B
                               and 0 in releases 1.0 to 1.2 and in the spare-cell
                               database
0x000C          CONTROL RW     bit 0 ``hold`` (release 1.2, frame barrier); reset to 0
                               by ``hresetn``. Release 1.1 answers ERROR.
0x1000-0x103C   LAMBDA  RW     16 entries, bits 11:0
0x1100-0x11FC   MVDRATE RW     64 entries, bits 7:0
0x1200-0x120C   FRATE   RW     4 entries, bits 7:0
0x4000-0x5FFC   HCOEF   RW     entry ``16s + p`` at ``0x4000 + 64(16s + p) + 4k`` for tap
                               ``k`` 0 to 11, bits 9:0
0x6000-0x7FFC   VCOEF   RW     as HCOEF, from 0x6000
=============== ======= ====== ==========================================================

A write to ID, STATUS or CONFIG gets ERROR. CONTROL bits 31:1 read 0 and
ignore writes. Read data above the field width is
0, and write data above it is ignored. Tap addresses 12 to 15 of a
coefficient entry are accesses like the others: when performed they read 0
and ignore writes.

Table access
------------

A table or coefficient access is carried to the clk side by a four-phase
request and acknowledge. The clk side performs it only while the descriptor
queue, its skid buffer and both block contexts are empty and no result is
pending in the cost unit, and holds ``desc_ready`` at 0 from one cycle before
that check until the access is done. Otherwise the access is refused: it gets
ERROR and changes nothing. A performed access gets OKAY (with the read data
for a read). A coefficient write changes one tap and no other.

Access during traffic, access racing a descriptor: the outcome is decided on
the clk side by the rule above, and either order is allowed; a descriptor
accepted before the check makes the access refused. While STATUS bit 1 reads
1 (the clk side is in reset, as seen from hclk), every table and coefficient
access gets ERROR and changes nothing. A clk-side access takes at most 12 clk
cycles from the request being seen to the acknowledge. A table or coefficient
access inserts at most 12 hclk wait states at the rated clocks (specification,
Clocks, resets and crossings).

Frame barrier
=============

Release 1.2 adds a frame barrier, so that the firmware can load the next
frame's tables while the motion search goes on sending descriptors. The
motion search sets ``barrier`` on the first descriptor of each frame. While
CONTROL ``hold`` is 1, a barrier descriptor that reaches the head of the
descriptor queue waits there unstarted, and every later descriptor waits
behind it. The queue goes on taking descriptors while it has room, and the
descriptors ahead of the barrier run to their results. Fills and results
are not affected.

Normal sequence
---------------

The firmware separates frame N from frame N+1 as follows.

1. Write CONTROL ``hold`` = 1 at any time during frame N, before the first
   descriptor of frame N+1 reaches the queue head.
2. Read STATUS until bit 2 ``held`` reads 1. The barrier descriptor of frame
   N+1 is then waiting at the head and every block of frame N has left the
   cost unit.
3. Write the lambda, rate and coefficient entries of frame N+1. Each access
   is performed and gets OKAY.
4. Write CONTROL ``hold`` = 0. The barrier descriptor starts and is costed
   with the tables as loaded.

Rules
-----

The barrier follows the rules below. A clk cycle count is taken from the
hclk rising edge that ends the data phase of the CONTROL write.

============================== ==========================================================
Item                           Behaviour
============================== ==========================================================
``hold`` = 0 throughout        The block behaves as release 1.1, cycle for cycle, but
                               for result bit 47 in revision B; ``barrier`` is
                               otherwise ignored.
``hold`` = 1                   A barrier descriptor at the queue head waits unstarted
                               with every later descriptor behind it. Intake goes on
                               while the queue has room. A ``ctu_end`` descriptor with
                               ``barrier`` set waits in the same way and frees its CTU's
                               buffers only after it starts.
``held`` (STATUS bit 2)        1 when, under the ``hold`` value last written, a barrier
                               descriptor waits at the head and no block is in flight or
                               pending in the cost unit. It reads 0 while bit 1 reads 1
                               and while the clk side has not yet echoed the last CONTROL
                               write. A write that leaves ``hold`` unchanged does not
                               clear ``held``.
After a read of ``held`` = 1   Every table and coefficient access is performed, never
                               refused, until the next CONTROL write or a reset of
                               either domain. The access condition of the table access
                               section widens to: the engine empty, or ``held``.
``hold`` written 0             When the CONTROL write before ended its data phase at
                               least 6 hclk cycles earlier, the waiting descriptor
                               starts within 10 clk cycles, or once both fills of its
                               CTU are complete if that is later. It never starts
                               while a table access is being performed: if one is, the
                               descriptor starts within 3 clk cycles after the access
                               ends on the clk side.
``hold`` written 1 after the   Takes effect at the next barrier descriptor.
barrier descriptor started
Back-to-back CONTROL writes    The clk side takes a new ``hold`` value only once it has
                               echoed the previous one, about 6 hclk cycles. A value
                               that stands for less than that may never reach the clk
                               side; the last value written always does.
CONTROL read after a write     A read addressed in the cycle after a CONTROL write
                               returns the written value. STATUS read then returns
                               ``held`` for the written value.
============================== ==========================================================

Bound on the start
------------------

After the write, ``hold`` crosses to clk through a two-flop synchronizer one
hclk edge after the data phase ends (3.5 clk cycles), the synchronizer takes
up to 3 clk edges, the held state clears at the next edge and the descriptor
is taken at the edge after. The sum, 8.5 cycles with one cycle for a
synchronizer that resolves late, is rounded to the bound of 10.

Resets
------

Each reset alone acts on the barrier as given below.

============================== ==========================================================
Reset                          Behaviour
============================== ==========================================================
``hresetn`` alone              Clears ``hold``. The waiting descriptor starts once the
                               clk side sees ``hold`` = 0, at most 10 clk cycles after
                               the internal hclk reset is active.
``rst_n`` alone                Queues and contexts are emptied as in release 1.1, the
                               waiting descriptor with them. ``hold`` keeps its value,
                               so the next barrier descriptor to reach the head waits.
                               ``held`` reads 0 until then.
Both                           ``hold`` is 0 and the queues are empty.
============================== ==========================================================

Barrier in the result
=====================

Revision B of release 1.3 returns the frame barrier in result bit 47, so
that a unit downstream of the results can find the frame boundary without
counting results. The firmware tells the revisions apart by CONFIG bits 7:4.
Bit 47 follows the descriptors alone and does not depend on ``hold``.

============================== ==========================================================
Case                           Result bit 47
============================== ==========================================================
Block descriptor with          1
``barrier`` set
``ctu_end`` descriptor with    Gives no result. The mark waits and is returned by the
``barrier`` set                result of the next block descriptor, however long the
                               block comes after it.
Several ``ctu_end`` barriers   One mark: the next block's result has bit 47 set once.
before one block
Block descriptor with          0, unless a ``ctu_end`` barrier came between the
``barrier`` clear              previous block descriptor and this one
``rst_n``                      Clears a waiting mark with the queues. A ``ctu_end``
                               barrier taken before the reset does not mark the first
                               result after it; one taken after the reset does.
``hresetn`` alone              No effect on the mark or on bit 47.
No descriptor with ``barrier`` Bit 47 is 0 and the block behaves as release 1.2, cycle
set                            for cycle, but for CONFIG bits 7:4.
============================== ==========================================================

Resets
======

``rst_n`` resets the clk side and ``hresetn`` the hclk side. Either may be
asserted alone, and either may assert at any time.

============================= =========================================================
Item                          Behaviour
============================= =========================================================
``rst_n`` assertion           Synchronized by two clk flops. After the second edge the
                              internal reset is active: ready and valid outputs and
                              ``res_data`` are 0 at once, all register clock gates
                              open, and on the third edge all clk logic takes its
                              reset: queues and buffers are emptied and the lambda
                              and rate tables read 0. Coefficient memory keeps its
                              contents.
``rst_n`` release             Synchronized by two clk flops; ports accept transfers from
                              the fourth clk edge after the release.
``rst_n`` minimum length      32 clk cycles (covers the synchronizer, four cycles of
                              reset with the gates open, and the hclk side seeing it)
``hresetn`` assertion         Synchronized by two hclk flops and held by a third, which
                              delay only the assertion. The internal reset is active
                              after the third hclk edge that sees ``hresetn`` low, and
                              the AHB outputs hold their idle values from the fourth.
                              Until then the slave goes on as before. The request is
                              dropped; its address, data and direction keep their
                              values.
``hresetn`` release           Immediate, as AHB-Lite releases it on an hclk edge; an
                              address phase is accepted in the first cycle after it.
``hresetn`` minimum length    16 hclk cycles (covers the synchronizer, the clk side
                              finishing its access and dropping its acknowledge).
                              Once released, ``hresetn`` stays high for at least three
                              hclk cycles.
clk reset during an access    The hclk side ends the access with ERROR as soon as it
                              sees the clk side in reset. A write is done fully or not
                              at all.
hclk reset during an access   The request is dropped; the clk side drops its
                              acknowledge. The write is done fully or not at all; the
                              next access waits until the acknowledge is low.
============================= =========================================================

The read data and outcome registers of the clk side have no reset; they change
only when an access is performed, before its acknowledge rises.
