.. ===========================================================================
.. labeler.rst
.. Run builder, labeler and blob store
.. ===========================================================================

===================================
Run builder, labeler and blob store
===================================

1 Design
========

The blob extraction turns the defect flags of stage 38 into blob records.
The run builder forms the runs of each row, the labeler walks every new run
against the runs of the previous row and keeps the blob of every stored run
in two label maps, and the blob store keeps one 96-bit record for each
label in the three record macros. A blob whose last run has been passed is
retired, its record is rewritten in the output format and waits for the
record FIFO, and its label returns to the free map once the record has
entered the FIFO. The units are listed below.

==================== ==========================================================
Unit                 Function
==================== ==========================================================
``dsu_runs``         x position, run start, end, area, severity sum and peak,
                     run index in its row, stage-39 event registers
``dsu_labeler``      Sheet control, overlap walk, line buffer ports, item
                     queue, label maps, merge, allocation, retirement, flush,
                     waiting records, counters and summary record
``dsu_blob_store``   Record read-modify-write, forwarding, merge accumulator,
                     output format, threshold test, record port register
==================== ==========================================================

All three run on ``clk_px``. Every register captures on the rising edge.
Control registers are reset by the synchronized ``clk_px`` reset, which is
asserted asynchronously. The label maps, the waiting-record array and the
datapath registers have no reset, and their contents are qualified by reset
valid bits and pointers. The units use no clock gate.

The pipeline below counts cycles from cycle n, in which an event stands in
the stage-38 registers.

======== ===================================================================
Cycle    Work
======== ===================================================================
n        Run builder decides run start and end
n + 1    Stage-39 event registers, overlap walk, line buffer write, items
         of the pixel written to the item queue
n + 2    Select stage takes the next item of the queue head
n + 3    First lookup stage reads both labels from the previous-row map
n + 4    Second lookup stage applies two relabels and compares the labels
n + 5    Merge stage, one item a cycle
n + 6    Record request to the blob store, record read address
n + 8    Compute stage with forwarding
n + 9    Record write, retirement outcome register
n + 10   A retired blob can be chosen for the FIFO
n + 13   Earliest cycle in which its record enters the FIFO
======== ===================================================================

2 Run builder
=============

The run builder counts x from 0 at a start of sheet and wraps it after
4,095. A run starts at a defect pixel that follows a pixel without defect,
or at x = 0. It ends at the pixel before the next pixel without defect, at
x = 4,095, or at an end of sheet, which closes a partial row. A run is
stored when fewer than 256 runs have started before it in its row. Later
runs of the row are dropped and counted in ``runs_over_limit``, and take no
part in any blob. A stored run that is later dropped for want of a label
still takes its place among the 256 of its row.

Area, severity sum and peak of a run are exact (13, 20 and 8 bits). The
event registers below hold what the labeler sees in cycle n + 1.

========================= ====== ===============================================
Register                  Bits   Contents
========================= ====== ===============================================
``run_pixel_valid``       1      A pixel
``run_pixel_x``           12     Its x
``run_pixel_in_run``      1      The pixel is a defect of a stored run
``run_row_last``          1      The pixel has x = 4,095
``run_end_valid``         1      A stored run ended with this event
``run_end_index``         8      Its index in the row
``run_end_start``         12     Its first x
``run_end_last``          12     Its last x
``run_end_area``          13     Its pixel count
``run_end_sum``           20     Its severity sum
``run_end_peak``          8      Its peak severity
``run_over_limit``        1      A run beyond 256 in its row started
``run_sheet_start``       1      Start of sheet
``run_sheet_end``         1      End of sheet
``run_word_dropped``      1      Dropped word
``run_min_area``          20     ``min_area`` taken at the start of sheet
``run_min_peak``          8      ``min_peak`` taken at the start of sheet
========================= ====== ===============================================

3 Sheets
========

A start of sheet is labeled when no summary record is waiting as it
reaches the labeler in cycle n + 1. The labeler then copies
``run_min_area`` and ``run_min_peak`` into its active thresholds, which
judge every blob of that sheet. A start of sheet that finds a summary
waiting begins an unlabeled sheet. Its pixels reach the score stream as
usual, but the labeler takes no item from them, so the sheet has no blob
record and no summary. It is counted in ``sheets_unlabeled``.

A summary is waiting from the end of its sheet in cycle n + 1 until it
enters the record FIFO. It enters after every blob record of the sheet, so
a labeled sheet never starts while records of the sheet before it are
still inside the labeler, and its thresholds never reach a blob of another
sheet. Section 8 gives the time the summary takes to leave.

The counts of a summary cover the windows listed below. Each count
saturates at its largest value.

==================== ========================================================
Count                Events counted
==================== ========================================================
``words_dropped``    Dropped-word pulses after the previous labeled end of
                     sheet, up to and including this end of sheet
``runs_over_limit``  Runs beyond 256 in a row, in the same window, unlabeled
                     sheets included
``sheets_unlabeled`` Unlabeled starts of sheet in the same window
``runs_no_label``    Runs of this sheet dropped for want of a label
``blobs_sent``       Blob records of this sheet
``blobs_suppressed`` Blobs of this sheet below ``MIN_AREA`` or ``MIN_PEAK``
``records_lost``     ``records_lost_count`` of every pulse after the previous
                     summary was loaded, up to the cycle before this one is
                     loaded
==================== ========================================================

4 Overlap walk
==============

4.1 Previous row
----------------

The line buffer holds the start and end of every stored run, 256 a row.
Port 0 writes a run at address 256 h + index in the cycle its end reaches
the labeler, where h is the half of the current row. Port 1 reads the
other half. The half changes at every row end. Bits 23:12 of a word hold
the start and bits 11:0 the end.

The walk keeps two previous-row runs in head registers, the head run and
the one after it, with a touched bit each. The first two runs of every row
are also kept in registers, so the heads of a new row are loaded at its
first pixel. Three more entries are read ahead into a prefetch buffer,
which gives a new head in every cycle in which the head run is passed.

4.2 Walk order
--------------

The walk runs in step with x, one pixel a cycle, with no stall and no run
queue. A defect pixel of a stored run at x overlaps a previous-row run
[s, e] when s - 1 <= x <= e + 1, which is the 8-connectivity rule of
interface section 6 taken pixel by pixel. The head run is passed at the
pixel x = e + 2, and only then. The runs of a row are at least two pixels
apart, so one pixel passes at most one run and overlaps at most the head
and the run after it, and it overlaps both only when a new run starts in
the one-pixel gap between them.

The walk issues the items below, in this order within one pixel.

============== ===========================================================
Item           Issued when
============== ===========================================================
Pass           The head run is passed and no new run touched it
Merge          A run overlaps a second previous-row run
End            A stored run ends
Final pass     The last previous-row run is left at x = 4,095 and no new
               run touched it
Row end        x = 4,095
Sheet end      End of a labeled sheet
============== ===========================================================

The first previous-row run that a new run overlaps gives its label and
issues no item. Each further overlap issues one merge, which names the
run's label source (that first run, or the run's own label register) and
the newly overlapped run. The overlaps of a long run are therefore
retired while the run is still open, one a cycle, and its totals are
added when it ends. A row of up to 256 runs is labeled in full whatever
its overlaps (for example 256 one-pixel runs at x = 0, 2, ..., 510 under
one run from 0 to 510 followed by one-pixel runs at 512, 514, ...).

The items of one pixel form one bundle in the item queue, which holds four
bundles. The select stage takes one item a cycle, so the walk never waits.
Merges, passes and ends together come to at most one item for each pixel
over any stretch of a row. In the model the queue never overflows on any
pattern of three rows cut down to six pixels (exhaustive search), where
row ends come far closer together than in a real row, and it holds at most
two bundles on dense random and regular rows of 4,096 pixels.

5 Label maps and merge
======================

5.1 Maps
--------

The labeler has 256 labels. The current-row map and the previous-row map
each hold one 8-bit label and one valid bit for each of the 256 run
indices. A run's entry is written by its end item. At a row end the
current-row map is copied into the previous-row map and the current-row
valid bits are cleared. A label in a valid entry always names an open blob,
because no merged-away label is ever stored.

5.2 Lookup and merge stages
---------------------------

The lookup reads the labels and valid bits of the previous-row runs the
item names. Every item names at most two, and two only for a merge from a
previous-row run, which always names neighbours j and j + 1, so one read
of an even and an odd entry serves every item. The first lookup stage
takes the entry within each sixteen-way group and then the group, and
registers the two labels. The second lookup stage applies the relabel of
the merge stage in the cycle of the read and then the relabel of the merge
stage in its own cycle. The group select is kept in the first stage so
that the compare path of the second stage starts at the label registers.

An item stays in the second lookup stage for more than one cycle only
behind an end item that waits for a label. That end follows another end,
so no relabel happens in the cycle of the read or during the wait, and the
two relabels still cover every change to the map since the read.

An item does not enter the first lookup stage while a row end is in the
first lookup or the merge stage, because the previous-row map is copied
when the row end merges. A row end therefore costs two cycles of the merge
stage.

The merge stage handles one item a cycle as listed below.

============== ==============================================================
Item           Merge stage
============== ==============================================================
Merge          With labels a and b both valid and different, the smaller
               wins. Every map entry and the run's label register that hold
               the larger are rewritten to the smaller, the larger returns
               to the free map, and a fold of its record is requested.
               Otherwise the run takes whichever label is valid.
End            The run takes its label source, or the lowest free label.
               With no free label the run is dropped and counted. The entry
               is written and a commit of the run's totals is requested.
Pass           The valid bit of the run is cleared. When no other valid
               previous-row entry holds its label, the blob has ended and a
               retirement with y_max = y - 1 is requested.
Row end        The maps are copied and the row count y advances.
Sheet end      Flush, section 6.4.
============== ==============================================================

The second lookup stage already holds both labels of a merge after both
relabels, so it compares them and registers the winner, the loser and the
relabel flag. The merge cycle then holds only the broadcast of the
registered loser to the 512 map entries, the 512 equality tests and the
writes. A merge whose first label is the run's own takes it from the
run-label next state of the merge stage in the same cycle.

A touched previous-row run keeps its valid bit until the row end, so a
blob that continues in the current row always has a valid entry and is
never retired by a pass.

5.3 Label allocation
--------------------

An end item that needs a new label takes the candidate register, which
holds the lowest label that was free in the previous cycle. Because that
label may have been taken in the previous cycle, an end item that needs a
new label in the cycle right after another allocation waits one cycle in
the merge stage. A label freed at the edge that ends cycle f can be taken
from cycle f + 2. Labels are freed at these edges:

* a merged-away label, at the end of its merge cycle m
* a suppressed blob, at the end of cycle m + 4 when its retirement
  merged in cycle m
* a sent blob, at the end of the cycle in which its record enters the FIFO

6 Blob records
==============

6.1 Record words
----------------

Word i of label k is held in macro ``u_blob_rec_i`` at address k. An open
blob is held in the internal format below. A retired blob is held in the
output format of interface section 7.1, in which word i is beat i.

====== ======= =========== ===============================================
Word   Bits    Field       Format
====== ======= =========== ===============================================
0      11:0    x_min       Smallest x
0      23:12   x_max       Largest x
0      31:24   peak        Largest severity
1      11:0    y_min       Smallest y
1      31:12   area        Bits 19:0 of the area
2      3:0     area        Bits 23:20 of the area, saturating at 2^24 - 1
2      31:4    sum         Severity sum, saturating at 2^28 - 1
====== ======= =========== ===============================================

6.2 Read-modify-write
---------------------

The blob store takes one request a cycle, in the order of the merge stage.
A request of the merge stage always goes first. A send takes a cycle in
which the merge stage made no request. The requests are listed below.

========= ========================================================================
Request   Compute stage
========= ========================================================================
Fold      The record of the merged-away label is folded into the accumulator
Commit    The run's totals and the accumulator are folded into the record, or
          start it for a new label, and the accumulator is cleared
Retire    The record is rewritten in the output format with its y_max, and is
          judged against the active thresholds
Send      The record is loaded into the record port register
========= ========================================================================

The record is read on port 1 in the request cycle r and reaches the compute
stage in cycle r + 2. The write of the result is presented on port 0 in
cycle r + 3 and is done at the falling edge of cycle r + 4. A read
presented in cycle r therefore misses the writes presented in cycles r,
r + 1 and r + 2. The compute stage compares its label with those three
writes, which are held in the write register and two history registers,
and takes the newest match in place of the macro data. The matches are
formed one cycle ahead. A port 1 read is not presented when port 0 writes
the same address in that cycle, because that word always comes from the
second history register.

A retirement is written whether or not the blob passes, which keeps the
forwarding free of the threshold test. The label of a suppressed blob is
free, and it is written again by a commit before any read.

6.3 Retirement and record order
-------------------------------

A blob passes when its area is at least the active ``MIN_AREA`` and its
peak at least the active ``MIN_PEAK``. The outcome register holds the
result in cycle r + 3. A passing blob is then appended to the waiting
records and counted in ``blobs_sent``, and can be sent from cycle r + 4.
Any other blob returns its label at the end of cycle r + 3 and is counted
in ``blobs_suppressed``. The waiting
records hold up to 256 labels in the order they retired. A send takes the
oldest, when no record is in the record port register or on its way to it,
so sends start at least 4 cycles apart. The label of a sent blob is held
until its record enters the FIFO.

Records leave in the order their blobs were found to have ended. Within a
row that is the order in which the walk passes the last previous-row run
of each blob.

6.4 End-of-sheet flush
----------------------

An end of sheet flushes every open blob in label order. The sheet item is
the last item of its sheet, and it enters the merge stage in cycle n + 5,
or later when items of the sheet are still queued ahead of it. It stays
there for the whole flush. The first flush cycle takes the set of labels
not free, U of them. Each later cycle checks the lowest label of the set
not yet checked against both maps and requests its retirement when a
valid entry holds it, with y_max = y when a current-row entry holds it and
y - 1 otherwise. The labels of blobs that wait for the FIFO or whose
retirement is still in the blob store are in the set but have no valid
entry, so their cycles request nothing. The last check also clears both
maps and the row count.

The flush therefore takes exactly U + 1 cycles, or 2 cycles when no label
is in use, whatever the number K of open blobs among the U labels. Nothing
stalls it, because the blob store takes a request in every cycle and no
flush cycle waits for a label. The set is fixed in the first cycle, so a
label freed during the flush is still checked and found without an entry.
The cycles from an end of sheet in stage 38 at cycle n, with no item
queued ahead of it, are listed below.

=========================== ========================= =====================
Event                       Cycle                     At U = K = 256
=========================== ========================= =====================
Set taken                   n + 5                     n + 5
Checks, one label a cycle   n + 6 to n + 5 + U        n + 6 to n + 261
Retirement requests         One cycle after the check n + 7 to n + 262
Merge stage free            n + 6 + U                 n + 262
=========================== ========================= =====================

The lowest label is searched for in the labels not free and in the set
left by the last check side by side, and the first-cycle flag only selects
between the two results. Its 256 selects then stand at the end of the
search, where they do not lengthen it.

A send takes only a cycle without a request of the merge stage, so the
records of a flush start to leave once its run of retirements ends, and
then leave at the FIFO's rate. The summary record is loaded into the
record port register once the flush is done, no request is in the blob
store, no record is waiting and the port register is empty. Section 8
gives the time this takes.

The next sheet never meets the flush inside the labeler. The end of sheet
sets the waiting summary at the end of cycle n + 1, and a start of sheet
that reaches the labeler while a summary waits begins an unlabeled sheet
(section 3). Its runs issue no items and write no line buffer or map
entry, so the item queue holds only the bundles of the ending sheet, and
it is empty from the cycle after the select stage takes the sheet item. Its pixels
are scored as usual, and the pixel stream is never stalled. The first
sheet labeled after a flush is the first whose start of sheet reaches the
labeler after the summary has entered the FIFO, and by then the maps and
the row count are clear.

7 Meeting requests
==================

The table gives the outcome wherever two requests meet on one record,
label or resource.

=============================== ===========================================================
Case                            Outcome
=============================== ===========================================================
Record read while its update    The newest of the three writes still in flight is taken,
is in flight                    so updates two cycles apart or closer are all kept
Read and write of one word in   The port 1 read is not presented and the second history
the same cycle                  register supplies the word
Merge against retirement        Never on one label. A retired blob has no valid entry and
                                no run, and a merge only names labels of valid entries or
                                the run's own label. Both requests use the blob store in
                                merge-stage order
Merged-away label taken again   The fold of its record is requested before the commit that
at once                         starts it again, and forwarding takes only older writes
End of sheet right after an     The flush follows the end item in order and reads the record
update                          through forwarding
Record FIFO full                The record stays in the port register with ``record_valid``
                                high, the waiting records keep their labels, and runs that
                                find no free label are dropped and counted
Labels exhausted                The run is dropped at its end item and counted in
                                ``runs_no_label``. Its line-buffer place stays, with no
                                valid map entry
Summary waiting at a start of   The new sheet is not labeled (section 3)
sheet
=============================== ===========================================================

8 Label capacity and drain
==========================

The 256 labels are shared by open blobs and by retired blobs whose record
has not yet entered the FIFO. With ``rec_tready`` held high the FIFO drains
one record per 4.8 cycles, and the labeler sends at most one record every 4
cycles. A blob retires as soon as the walk passes its last run, so the
labels of a row's ending blobs return across the row rather than at its
end. A run that ends while all 256 labels are held is dropped. The cases
below are unit tests with ``rec_tready`` high.

================================================= =========================
Rows                                              Runs dropped for want of
                                                  a label
================================================= =========================
128 blobs, 128 new blobs that end them, then 128  0
more at x = 2 to 510 (the A, B, C pattern)
256 blobs every 16 pixels, then 128 new runs at   1, the first, which ends
x = 8, 40, ...                                    while 256 labels are held
================================================= =========================

At an end of sheet with K open blobs and U labels in use, the flush takes
U + 1 cycles (section 6.4), and the records then leave at the FIFO's rate.
With ``rec_tready`` held high and the FIFO empty at the end of sheet, the
summary enters the FIFO within 5 K + U + 40 cycles after the end of sheet
stands in stage 38. A start of sheet that reaches stage 38 later is
labeled, and one that reaches it earlier begins an unlabeled sheet. At
K = U = 256 the bound is 1,576 cycles, under two fifths of a 4,096-pixel
row, and the model's summary enters the FIFO 1,468 cycles after the end of
sheet.

9 Model
=======

``model/labeler.py`` is a cycle model of the three units. Every register
that decides a label number, a free-map change, an item, a request or a
record is modelled at the cycle it changes, and the unit testbench checks
the records of the model and of the design against each other cycle by
cycle. The record FIFO and the transmitter are modelled through their
synchronizer chains at a clock phase that the caller sets, as listed below
for the default timing ``"typical"``.

=================================== =======================================
Assumption                          Value
=================================== =======================================
FIFO depth                          8 records, an entry held until the third
                                    beat of its record is transferred
``clk_rec`` edges                   Every 20 ns, ``rec_offset`` ns after the
                                    first ``clk_px`` edge (7 ns by default,
                                    11.05 ns in the top-level testbench's
                                    cases)
``rec_tready``                      Sampled at every ``clk_rec`` edge. Under
                                    ``rec_drive`` it is registered at every
                                    edge, so the level chosen at one edge is
                                    sampled at the next
Crossing                            Two destination edges, as ``dsu_sync``
Record taken by the transmitter     At the third ``clk_rec`` edge after the
                                    write pointer is published, one
                                    ``clk_px`` edge after the write
Entry freed as seen by the writer   From the cycle after the second
                                    ``clk_px`` edge that follows the last
                                    beat
``reset_px()``                      A short pulse. The record being sent and
                                    those the transmitter takes until
                                    request A reaches it are sent, and the
                                    writer waits for the clear
``reset_rec()``                     A short pulse. The writer goes on until
                                    request B reaches it, the FIFO then looks
                                    full until the clear is done, and one
                                    ``records_lost`` pulse counts every
                                    record it held
=================================== =======================================

The record path's unit test ``model_timing`` replays 60,000 cycles of
writes, ``rec_tready`` levels and resets of each domain, alone and in pairs
up to 40 cycles apart, through the RTL and through the model's FIFO with
the typical timing at the default phase. ``record_ready``, every write,
every ``records_lost`` pulse and count and the edge of every record's last
beat agree in every cycle. The model picks the records that the
transmitter still takes after a ``clk_px`` reset at the ``rec_tready``
level of the call, so the test holds ``rec_tready`` still around each
``clk_px`` reset.

Besides the calls of the testbench interface (``sheet_start``, ``pixel``,
``sheet_end``, ``word_dropped``, ``idle``, ``reset_px``, ``reset_rec`` and
``records``), the model has the calls below.

================================ =============================================
Call                             Use
================================ =============================================
``Labeler(rec_offset=...)``      First ``clk_rec`` edge in ns after the
                                 first ``clk_px`` edge
``rec_ready(level)``             ``rec_tready`` level from the next cycle on
``rec_drive(mode, fraction)``    ``rec_tready`` registered at every
                                 ``clk_rec`` edge as the top-level testbench
                                 drives it: ``"low"``, ``"high"``, or
                                 ``"random"`` from the testbench's xorshift32
                                 sequence against ``fraction``
``port.sent_times``              ``clk_rec`` edge, in ns, of the last beat of
                                 every record sent
``drain()``                      Idle until every record has left
``Labeler(fifo_timing=...)``     ``"typical"`` (default), or one
                                 destination edge less (``"early"``) or more
                                 (``"late"``) at every crossing
``trace``, ``pushes``            Lists that, when set, collect the
                                 record-ready schedule and every record write
                                 with its cycle
``decode_record``,               Field dictionaries of a record's beats
``decode_summary``
================================ =============================================

At its clock phase the model equals the design bit for bit and cycle for
cycle, whether or not the FIFO fills. The case generator therefore runs it
at the phase of the top-level testbench, whose ``clk_px`` rises at
6.25 + 12.5 k ns and whose ``clk_rec`` rises at 17.3 + 20 k ns. Model
cycle k is testbench cycle k, so ``rec_offset`` is 11.05 ns, and the phase
repeats every 8 cycles. The model takes ``rec_tready`` from ``rec_drive``
with the testbench's own sequence, and every wait for a record ends in the
cycle in which the testbench's wait ends, found from ``sent_times``. Both
keep the same phase to the end of a run, so the testbench checks every
record beat, the order of the records and every summary count against one
expected value, also while the FIFO is full.

At another phase the cycle in which a label returns to the free map can
differ once the FIFO fills, and with it the label that a later run takes,
the order within an end-of-sheet flush, the number of runs dropped for want
of a label and whether a start of sheet is labeled. A testbench with other
clocks must set ``rec_offset`` to its own phase.

10 Ports
========

10.1 dsu_runs
-------------

The run builder has the ports below, besides ``clk`` and ``rst_n``.

================= ===== ==== ====================================================
Port              Dir   Bits Function
================= ===== ==== ====================================================
``pixel_valid``   in    1    Stage 38, pixel
``sheet_start``   in    1    Stage 38, start of sheet
``sheet_end``     in    1    Stage 38, end of sheet
``word_dropped``  in    1    Stage 38, dropped word
``defect``        in    1    Stage 38, pixel over tolerance
``severity``      in    8    Stage 38, severity
``min_area``      in    20   ``MIN_AREA`` shadow value
``min_peak``      in    8    ``MIN_PEAK`` shadow value
``run_*``         out        Event registers of section 2
================= ===== ==== ====================================================

10.2 dsu_labeler
----------------

The labeler has the ports below, besides ``clk``, ``rst_n`` and the
``run_*`` inputs.

========================== ===== ==== =============================================
Port                       Dir   Bits Function
========================== ===== ==== =============================================
``line_port0_enable``      out   1    Line buffer port 0 enable
``line_port0_write``       out   1    Line buffer port 0 write, always high
``line_port0_address``     out   9    Line buffer port 0 address
``line_port0_write_data``  out   32   Run start (23:12) and end (11:0)
``line_port1_enable``      out   1    Line buffer port 1 enable
``line_port1_address``     out   9    Line buffer port 1 address
``line_port1_read_data``   in    32   Line buffer port 1 read data
``request_valid``          out   1    Request to the blob store
``request_kind``           out   2    Fold 0, commit 1, retire 2, send 3
``request_label``          out   8    Record address
``request_new``            out   1    Commit of a new label
``request_row``            out   12   Row of the run, or y_max of a retirement
``request_start``          out   12   Run start
``request_last``           out   12   Run end
``request_area``           out   13   Run area
``request_sum``            out   20   Run severity sum
``request_peak``           out   8    Run peak
``active_min_area``        out   20   Active ``MIN_AREA``
``active_min_peak``        out   8    Active ``MIN_PEAK``
``summary_load``           out   1    Load the summary into the record port
``summary_data``           out   96   Summary record, beat 0 in bits 31:0
``store_busy``             in    1    Requests of the last two cycles or an
                                      outcome still in the blob store
``store_push_valid``       in    1    Passing blob retired
``store_push_label``       in    8    Its label
``store_suppress_valid``   in    1    Suppressed blob retired
``store_suppress_label``   in    8    Its label
``record_accepted``        in    1    A record entered the FIFO
``records_lost_valid``     in    1    Records lost to a ``clk_rec`` reset
``records_lost_count``     in    4    Their number
========================== ===== ==== =============================================

10.3 dsu_blob_store
-------------------

The blob store has the ports below, besides ``clk``, ``rst_n`` and the
request, threshold, summary and status ports that match the labeler. The
96-bit record ports carry word i in bits 32 i + 31 to 32 i, for macro
``u_blob_rec_i``.

========================== ===== ==== =============================================
Port                       Dir   Bits Function
========================== ===== ==== =============================================
``blob_port0_enable``      out   1    Record macros port 0 enable
``blob_port0_write``       out   1    Record macros port 0 write
``blob_port0_address``     out   8    Record macros port 0 address
``blob_port0_write_data``  out   96   Record words 0 to 2
``blob_port1_enable``      out   1    Record macros port 1 enable
``blob_port1_address``     out   8    Record macros port 1 address
``blob_port1_read_data``   in    96   Record words 0 to 2
``record_valid``           out   1    To the record FIFO
``record_ready``           in    1    From the record FIFO
``record_data``            out   96   Record, beat 0 in bits 31:0
``record_summary``         out   1    Summary record
========================== ===== ==== =============================================

Read data of both macro kinds is captured by a register at the rising edge
with no logic in front of it (``line_read_data``, ``read_data``).

11 Resets
=========

A ``clk_px`` reset alone returns every register of the three units to its
reset value in mid-traffic. Every label is free, both maps are invalid, the
waiting records, the item queue and a record in the port register are
discarded, a waiting summary is discarded, the counters are cleared, and
the active thresholds return to 1 and 0. The labeler is then outside a
sheet until the next start of sheet.

A ``clk_rec`` reset alone reaches the labeler only through the FIFO. The
FIFO still takes records for 5 to 8 ``clk_px`` edges after ``rst_rec_n``
falls, and these are lost with the rest. While the FIFO then clears it
looks full, so a record waits in the port register with its label held,
retired blobs keep their labels and the walk goes on. The records the FIFO
lost arrive as one ``records_lost_valid`` pulse, whose count goes into
``records_lost`` of the next summary loaded. A pulse in the
cycle a summary is loaded counts in the following summary.

12 Sizes and timing
===================

12.1 Cells
----------

The figures below come from the block's synthesis script
(``flow/lib/synth.tcl`` with the settings of ``flow/dsu/config.mk``) run on
each unit alone onto the ss 1.60 V 100 C Liberty, before buffering,
placement and scan replacement. The block's synthesis keeps the hierarchy,
so ``dsu_runs`` and ``dsu_blob_store`` give the same counts as the unit
report of the release run's synthesis.

================== ======== ======== ==========================================
Unit               Cells    Flops    Main contents
================== ======== ======== ==========================================
``dsu_runs``       564      205      Run registers, event registers
``dsu_labeler``    34,218   8,678    Two maps of 256 labels with valid bits
                                     (4,608 flops) and their 512 comparators,
                                     256 waiting labels (2,048 flops), free
                                     map, flush set, item queue
``dsu_blob_store`` 3,340    779      Forwarding registers, accumulator,
                                     record port register
================== ======== ======== ==========================================

The labeler is well above the 12,000 cells of the plan's estimate. The maps
and their comparators alone take about 13,000 cells, and the waiting labels,
which keep the record order under back-pressure, about 3,000.

12.2 Timing
-----------

Each unit was placed on its own by OpenROAD global placement with ideal
clocks, repaired, and timed at ss 1.60 V 100 C with 5% OCV and 0.4 ns of
uncertainty. The register-to-register paths below are the longest of each
kind. These are estimates from an unguided placement, not from the flow.
The two lookup rows come from a later placement of the same kind.

============================================== ========== =========
Path                                           Arrival    Slack
============================================== ========== =========
Select stage through the first lookup stage    10.35 ns   1.35 ns
Second lookup stage to the compare operand     11.01 ns   0.48 ns
Free map through the label encoder             11.73 ns   0.17 ns
Merge broadcast to a map entry enable          9.15 ns    2.50 ns
Compare operand through a match tree           9.06 ns    2.38 ns
Blob store compute stage                       \-         0.04 ns
============================================== ========== =========
