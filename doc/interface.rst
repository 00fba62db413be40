.. ===========================================================================
.. interface.rst
.. DSU ports, streams, registers and record formats
.. ===========================================================================

=================================
DSU interface specification
=================================

1 Overview
==========

The DSU takes one pixel pair per ``clk_px`` cycle on a valid-only stream at
its west edge. It scores every accepted pixel as a CIEDE2000 colour
difference, returns the score on the east edge at a fixed latency, and
extracts the pixels over tolerance as blobs. Each finished blob leaves as one
record of three 32-bit beats on an AXI4-Stream port clocked by ``clk_rec``.
Configuration travels in-band on the pixel stream.

2 Ports
=======

The block has the ports below. Every input is sampled and every output is
launched on the rising edge of the clock given.

=================== ===== ==== ========= ==================================
Port                Dir   Bits Clock     Function
=================== ===== ==== ========= ==================================
``clk_px``          in    1              Pixel clock, 80 MHz
``clk_rec``         in    1              Record clock, 50 MHz, asynchronous
``rst_px_n``        in    1    async     ``clk_px`` domain reset, active low
``rst_rec_n``       in    1    async     ``clk_rec`` domain reset, active low
``px_in_valid``     in    1    clk_px    Pixel stream word valid
``px_in_data``      in    56   clk_px    Pixel stream word
``score_out_valid`` out   1    clk_px    Score valid
``score_out_data``  out   16   clk_px    Score word
``rec_tvalid``      out   1    clk_rec   Record beat valid
``rec_tready``      in    1    clk_rec   Record beat accepted
``rec_tdata``       out   32   clk_rec   Record beat
``rec_tlast``       out   1    clk_rec   Third beat of a record
``rec_tuser``       out   1    clk_rec   Summary record (all three beats)
``scan_en``         in    1              Scan shift enable
``test_mode``       in    1              Test mode, resets from their ports
``scan_in``         in    8    chain     Scan chain inputs
``scan_out``        out   8    chain     Scan chain outputs
=================== ===== ==== ========= ==================================

``clk_rec`` may run at any frequency up to 50 MHz, at any phase to
``clk_px``. The drain figures of sections 7.3 and 9 are at 50 MHz.

Scan chains 0 to 6 are clocked by ``clk_px`` and chain 7 by ``clk_rec``.
``scan_en`` and ``test_mode`` are held low in functional operation.

3 Pixel stream
==============

3.1 Word kinds
--------------

Bits 55:52 of a word give its kind, as listed below.

===== ==================== ==============================================
Kind  Name                 Payload
===== ==================== ==============================================
0     Pixel                Region tag, scan RGB, reference RGB
1     Start of sheet       None (bits 51:0 are ignored)
2     End of sheet         None (bits 51:0 are ignored)
3     Configuration write  Address (20 bits) and data (32 bits)
4-15  Reserved             Dropped and counted
===== ==================== ==============================================

The bit layout of a pixel word is given below.

============ ==================
Bits         Field
============ ==================
55:52        Kind (0)
51:48        Region tag
47:40        Scan R
39:32        Scan G
31:24        Scan B
23:16        Reference R
15:8         Reference G
7:0          Reference B
============ ==================

In a configuration write (kind 3) bits 51:32 hold the address and bits 31:0
the data.

3.2 Sheets
----------

A sheet is a start-of-sheet word, rows of exactly 4,096 pixels, at most 4,096
rows, and an end-of-sheet word. The first pixel of a sheet has x = 0 and
y = 0, and x runs to 4,095 before y advances. Words without ``px_in_valid``
are ignored and may stand anywhere.

The table below gives the outcome of each kind of word inside and outside a
sheet. A dropped word has no other effect than to increment the dropped-word
count of the next summary record.

==================== ============================ ===========================
Kind                 Outside a sheet              Inside a sheet
==================== ============================ ===========================
Pixel                Dropped                      Accepted (dropped after
                                                  row 4,095)
Start of sheet       Starts a sheet               Dropped
End of sheet         Dropped                      Ends the sheet
Configuration write  Accepted                     Dropped
Reserved             Dropped                      Dropped
==================== ============================ ===========================

An end of sheet in the middle of a row closes that row as the last row of
the sheet. A configuration write to an address that is not in section 4 is
dropped.

After a reset of the ``clk_px`` domain the block is outside a sheet. It
therefore accepts configuration writes at once, and pixels and end-of-sheet
words are dropped until a start of sheet arrives.

4 Configuration
===============

4.1 Address map
---------------

Configuration writes address 32-bit words, as listed below.

================= ================== ========================================
Address           Name               Contents
================= ================== ========================================
0x00000-0x0000F   ``TOL[0..15]``     Tolerance entry of region tag 0 to 15
0x00010           ``MIN_AREA``       Smallest area of a reported blob
0x00011           ``MIN_PEAK``       Smallest peak severity of a reported blob
0x01000-0x012D8   ``SCAN_NODE[n]``   Scan colour table, node n = 0 to 728
0x02000-0x022D8   ``REF_NODE[n]``    Reference colour table, node n = 0 to 728
================= ================== ========================================

4.2 Tolerance and threshold registers
-------------------------------------

The fields of the tolerance and threshold registers are given below. Bits
that are not listed are ignored.

============ ======= =========== ============ ==============================
Register     Bits    Field       Reset        Format
============ ======= =========== ============ ==============================
``TOL[i]``   11:0    tolerance   0xFFF        Delta E, unsigned, 4 fraction
                                              bits
``TOL[i]``   23:16   gain        0x10         Unsigned, 4 fraction bits
``MIN_AREA`` 19:0    min_area    1            Pixels
``MIN_PEAK`` 7:0     min_peak    0            Severity
============ ======= =========== ============ ==============================

With the reset values no pixel is over tolerance, so an unconfigured block
reports no blob.

Writes to these registers go to shadow copies. Each copy becomes active when
the next start-of-sheet word reaches the stage that reads it: the tolerance
stage for ``TOL`` and the labeler for ``MIN_AREA`` and ``MIN_PEAK``. A sheet
is therefore judged with every value written before its start-of-sheet word,
and the last pixels of the previous sheet are still judged with that sheet's
values. The one exception is a sheet of at most 33 words for ``TOL``, or
36 words for ``MIN_AREA`` and ``MIN_PEAK``, start and end included: a write
that follows it can reach the shadow copy before the
sheet's start-of-sheet word reaches the reading stage, and then applies to
that sheet too.

4.3 Colour tables
-----------------

Each colour table holds 9 x 9 x 9 nodes. Node n = 81 r + 9 g + b holds the
CIELAB value of grid point (r, g, b), where grid index i stands for the
8-bit code 32 i. The node word is laid out as below, with each component in
units of 0.25.

======= ========= =========================================
Bits    Field     Format
======= ========= =========================================
29:20   L*        Unsigned, L* x 4
19:10   a*        Two's complement, a* x 4
9:0     b*        Two's complement, b* x 4
======= ========= =========================================

Node n is stored in bank n mod 4 at word n div 4. Banks 0 and 1 are in
macro ``_0`` of a table and banks 2 and 3 in macro ``_1``, the even bank at
macro addresses 0 to 255 and the odd bank at 256 to 511. The tables are not
cleared by reset. A colour-table write takes effect for every pixel that
follows it in the stream and for none before it.

5 Scoring
=========

5.1 Colour conversion
---------------------

Each 8-bit component c is split into a grid index c[7:5] and a fraction
c[4:0]. The three fractions are sorted so that f1 >= f2 >= f3. Node c0 is
the grid point of the three indices, c1 is c0 one step along the axis of
f1, c2 is c1 one step along the axis of f2, and c3 is c0 plus one step
along every axis. Each output component is then

    V = 32 c0 + (c1 - c0) f1 + (c2 - c1) f2 + (c3 - c2) f3

in units of 1/128 of a CIELAB unit, exactly, with no rounding. Ties between
fractions give the same V whichever axis is taken first.

5.2 Colour difference
---------------------

The delta E datapath computes CIEDE2000 (kL = kC = kH = 1) between the
reference colour (sample 1) and the scan colour (sample 2) in fixed point,
with DE_FRAC_BITS fraction bits in its internal terms and its result. The
reference model defines every operation bit for bit. The result is an
unsigned delta E with 8 integer bits and DE_FRAC_BITS fraction bits,
saturated at its largest value.

5.3 Tolerance test and score word
---------------------------------

Delta E truncated to 4 fraction bits (d, 12 bits, saturated) is compared with
the tolerance t of the pixel's region tag. The pixel is over tolerance when
d > t, and its severity is then

    s = min(255, ((d - t) x gain) >> 4)

A pixel that is not over tolerance has no severity. The score word is laid
out as below.

======= ============ ================================================
Bits    Field        Format
======= ============ ================================================
15      defect       1 when the pixel is over tolerance
14:0    delta_e      Delta E x 128, truncated, saturated at 0x7FFF
======= ============ ================================================

``score_out_valid`` is high exactly L = 38 cycles after the cycle in which
the pixel was presented with ``px_in_valid``, for every accepted pixel and
for no other word. L is the same at every DE_FRAC_BITS setting.

6 Blobs
=======

A run is a horizontal stretch of pixels over tolerance in one row. Two runs
in adjacent rows belong to one blob when they touch under 8-connectivity,
that is, when run [s1, e1] of one row and run [s2, e2] of the next satisfy
s1 <= e2 + 1 and s2 <= e1 + 1. A blob is the set of runs joined in this way
within one sheet. A blob's area is its number of pixels, its peak is the
largest severity of its pixels, and its severity sum is the sum of their
severities.

Each row keeps at most 256 runs. Later runs of that row are dropped and
counted, and take no part in any blob. A run that finds no free label is
dropped and counted in the same way.

A blob ends when a row has no run that touches it, or at the end of the
sheet. A blob whose area is at least ``MIN_AREA`` and whose peak is at least
``MIN_PEAK`` is then sent as a blob record. Any other blob is counted as
suppressed.

7 Record stream
===============

7.1 Blob record
---------------

A blob record is three beats, beat 0 first, with ``rec_tuser`` low and
``rec_tlast`` high on beat 2. Its fields are laid out as below.

====== ======= =========== =================================================
Beat   Bits    Field       Format
====== ======= =========== =================================================
0      11:0    x_min       Smallest x of the blob
0      23:12   x_max       Largest x of the blob
0      31:24   peak        Largest severity
1      11:0    y_min       Smallest y of the blob
1      23:12   y_max       Largest y of the blob
1      31:24   area_hi     Area bits 19:12
2      11:0    area_lo     Area bits 11:0 (area saturates at 2^20 - 1)
2      15:12   sum_exp     Severity sum exponent e
2      31:16   sum_mant    Severity sum mantissa m
====== ======= =========== =================================================

The severity sum S is accumulated in 28 bits and saturates at 2^28 - 1. It
is sent as m x 2^e: when S < 2^16, e = 0 and m = S, and otherwise e is the
bit length of S less 16 and m = S >> e.

7.2 Summary record
------------------

After the last blob record of a sheet one summary record follows, with
``rec_tuser`` high on all three beats. Its counts cover the words and runs
since the previous summary record and saturate at their largest value.

====== ======= =================== =========================================
Beat   Bits    Field               Count
====== ======= =================== =========================================
0      15:0    blobs_sent          Blob records of the sheet
0      31:16   blobs_suppressed    Blobs below ``MIN_AREA`` or ``MIN_PEAK``
1      15:0    runs_no_label       Runs dropped for want of a free label
1      31:16   runs_over_limit     Runs beyond 256 in a row
2      15:0    words_dropped       Words dropped by the ingress
2      23:16   records_lost        Records lost to a ``clk_rec`` reset
2      31:24   sheets_unlabeled    Sheets scored but not labeled
====== ======= =================== =========================================

Outside a reset (section 10.2) records are never dropped. Every record of a
sheet leaves before its summary, and the summary before any record of a
later sheet.

7.3 Handshake
-------------

A beat is transferred on a rising edge of ``clk_rec`` at which
``rec_tvalid`` and ``rec_tready`` are both high. Once ``rec_tvalid`` is high
it stays high, with ``rec_tdata``, ``rec_tlast`` and ``rec_tuser`` held, until
that beat is transferred. With ``rec_tready`` held high a record takes three
``clk_rec`` cycles, so the block drains one record per 4.8 ``clk_px`` cycles.

8 Pipeline
==========

All registers capture on the rising edge. A word presented in cycle n is
held by the register of stage k in cycle n + k. The stages belong to the
units as listed below, and the unit boundaries are registered as shown.

======== ================== ==================================================
Stage    Unit               Register contents in cycle n + k
======== ================== ==================================================
1        ``dsu_ingress``    Input register: valid and the raw word
2        ``dsu_tetra``      Macro address and control registers (inside the
                            macros), fractions, tetrahedron and bank rotation
3        ``dsu_tetra``      Node data captured beside the macro pins
4-6      ``dsu_tetra``      Interpolation; stage 6 holds L*, a*, b*
7-36     ``dsu_de2000``     CIEDE2000; stage 36 holds delta E
37       ``dsu_tolerance``  Score word, defect flag, tolerance excess and
                            gain, markers
38       ``dsu_tolerance``  Severity, defect flag and markers for the run
                            builder
38       ``dsu_score_out``  ``score_out_valid`` and ``score_out_data``
======== ================== ==================================================

The region tag, the pixel valid bit, the start-of-sheet and end-of-sheet
markers and the dropped-word pulse decoded in stage 1 travel beside the
datapath to stage 38, so the run builder and the labeler see every pixel,
marker and drop in stream order. The run builder takes them one stage
after the score word, together with the pixel's severity.

Configuration writes of the colour tables drive port 0 of the table macros
in the same cycle in which a pixel would drive its read address, so a write
and a read never meet on a port.

The fixed-point formats at the unit boundaries are given below.

================= ======================= =====================================
Signal            Width                   Format
================= ======================= =====================================
Tetra L*          15                      Unsigned, 1/128 units
Tetra a*, b*      15                      Two's complement, 1/128 units
Delta E           8 + DE_FRAC_BITS        Unsigned, DE_FRAC_BITS fraction bits
================= ======================= =====================================

9 Labels and record order
=========================

The labeler has 256 labels. A label names one blob, from the blob's first
run until its record enters the record FIFO, or until the blob is merged
into another or suppressed. The labels are therefore shared by open blobs
and by ended blobs that wait for room in the FIFO. With ``rec_tready`` held
high the FIFO drains one record per 4.8 ``clk_px`` cycles.

When no label is free, a run that needs a new label is dropped and counted
in ``runs_no_label``. The pixel stream is never stalled.

While the record FIFO has room, labels return at a rate set by the labeler
alone. Once it is full, a label returns only when a record leaves the FIFO,
so the cycle in which each label returns follows from the ``rec_tready``
levels and the phase of ``clk_rec`` against ``clk_px``. That cycle decides
which runs are dropped for want of a label, which label a new run takes,
and with it the order of the records of an end-of-sheet flush. For a given
phase and ``rec_tready`` sequence there is exactly one outcome, set by the
FIFO timing below, and the reference model computes it cycle for cycle.
The contents of every record and the summary counts other than
``runs_no_label`` do not depend on the phase as long as no run is dropped
for want of a label.

The FIFO timing seen from the ports is given below. Each crossing takes two
edges of the destination clock.

=========================================== ================================
Step                                        Timing
=========================================== ================================
Record taken by the FIFO                    At the ``clk_px`` edge W that
                                            ends a cycle in which it is
                                            offered and the FIFO has room
FIFO room                                   Fewer than 8 records held, as
                                            the writer sees them
First beat offered, transmitter idle        From the third ``clk_rec`` edge
                                            after ``clk_px`` edge W + 1
Next record, transmitter busy               Taken at the edge that transfers
                                            beat 2 of the previous record
Entry freed, as the writer sees it          From the cycle that follows the
                                            second ``clk_px`` edge after the
                                            edge that transfers beat 2
=========================================== ================================

Records leave in the order in which their blobs are found to have ended.
Within a row this is the order of the blobs' last runs in the previous row,
and at the end of a sheet the order of label numbers. The summary record of
a sheet follows its last blob record.

If the summary record of a sheet is still waiting when the next start of
sheet reaches the labeler, that next sheet is scored but not labeled. Its
pixels still appear on the score stream, it produces no blob records and no
summary, and it is counted in ``sheets_unlabeled`` of the next summary that
is sent. Its dropped words and runs are counted there too. The summary
still waits in the cycle that ends at the edge W at which the FIFO takes
it, so a start of sheet that reaches the labeler in that cycle begins an
unlabeled sheet as well.

The summary of a sheet waits until every open blob of the sheet has been
sent, so a start of sheet that follows an end of sheet too closely begins
an unlabeled sheet. With ``rec_tready`` high the summary enters the FIFO no
later than 5 K + U + 40 ``clk_px`` cycles after the end-of-sheet word is in
stage 38, where K is the number of blobs open at the end of the sheet and U
the number of labels in use. With no label in use and room in the record
FIFO, the summary enters the FIFO at the edge that ends the eighth cycle
after the end of sheet is in stage 38, so a start of sheet presented 8 or
more cycles after the end of sheet is then labeled. A host that needs every
sheet labeled leaves at least the larger gap between an end of sheet and
the next start of sheet.

10 Resets
=========

10.1 Reset release
------------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. With ``test_mode`` high the synchronizers
are bypassed and each domain's reset follows its port.

A word is taken only while ``clk_px`` logic is out of reset. When
``rst_px_n`` rises before rising edge E1 of ``clk_px``, the internal reset
ends at edge E2, and the first word taken is the one presented in the cycle
that edge E2 starts (sampled at edge E3). It is taken as the first word
after a reset (section 3.2): a configuration write or a start of sheet in
that cycle is accepted.

When ``rst_rec_n`` rises before rising edge R1 of ``clk_rec``, the record
side leaves reset at edge R2. ``rec_tvalid`` stays low at least until then,
so no beat can be transferred in the first cycle after the reset ends, and
``rec_tready`` in that cycle has no effect.

10.2 Reset of one domain alone
------------------------------

The outcome of a reset of each domain alone, in mid-traffic, is given below.

================== ==================================== ==================================
Item               ``rst_px_n`` alone                   ``rst_rec_n`` alone
================== ==================================== ==================================
Pixel stream       Ignored during reset, then outside   Unaffected
                   a sheet (section 3.2)
Score stream       ``score_out_valid`` low; pixels in   Unaffected
                   flight produce no score
Open blobs         Discarded, labels freed              Kept; ended blobs wait
Waiting summary    Discarded                            Kept; waits
Counters           Cleared                              Unaffected; FIFO records lost are
                                                        counted in ``records_lost``
Record FIFO        Emptied, except for the records      Emptied, the record being sent
                   that leave after the reset (below)   included; it looks full to the
                                                        writer until the reader is out of
                                                        reset
Record port        Unaffected                           ``rec_tvalid`` low at once
TOL, MIN_AREA,     Reset values                         Unaffected
MIN_PEAK
Colour tables      Kept                                 Unaffected
================== ==================================== ==================================

A ``clk_px`` reset reaches the record side through a synchronizer, so the
transmitter can still take records from the FIFO for a few ``clk_rec``
cycles after ``rst_px_n`` falls. It takes none from the sixth rising edge of
``clk_rec`` after the fall on, and at most two before it, because each
record holds the transmitter for three edges. Those records and the record
being sent when ``rst_px_n`` falls are sent whole and in FIFO order, so at
most three records written before the reset leave the record port after
it. The first beat of each is offered from the fifth edge after the fall
at the latest, and a record whose first beat is first offered later was
written after the reset. Every other record in the FIFO is discarded and
is not counted. Every record written after the reset leaves after all of
them, so no record of a sheet that the reset cut appears among the records
of a later sheet. With ``rec_tready`` held high the last of them leaves by
the eighth edge after the fall.

The FIFO pointers are never cleared by an asynchronous reset. A reset of
either side requests the clear, the other side stops its own use of the
FIFO and acknowledges, and both pointers are then cleared in their own
domains, so the transmitter never captures a record while a pointer moves
under it.

11 Test
=======

Every register is a scan flip-flop, stitched into eight chains. Chains 0 to
6 are clocked by ``clk_px`` and balanced in length, and chain 7 is clocked by
``clk_rec``. No chain crosses a clock domain and no chain ends on the first
stage of a synchronizer. Clock gates are kit ``sdlclkp`` cells with their
test enable driven by ``scan_en``. In shift mode both clocks run at 20 MHz
with ``scan_en`` and ``test_mode`` high.
