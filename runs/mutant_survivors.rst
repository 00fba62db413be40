.. ===========================================================================
.. mutant_survivors.rst
.. Run record: four surviving mutants that change no output
.. ===========================================================================

=========================================
Surviving mutants of the function check
=========================================

1 Run
=====

The function check was run on the RTL of commit efac91f with four threads::

    signoff run signoff/dsu.toml --only lock,design,bench,coverage,mutants -j 4

All ten bench runs passed, and coverage and both mutant bars held, as
listed below. Sixteen mutants were set aside by the tool's own rule and
redrawn.

================== ========================== ===========
Item               Result                     Bar
================== ========================== ===========
Bench runs         10 of 10 pass              All
Line coverage      95.5%                      90%
Branch coverage    94.4%                      90%
Mutants, all       29 of 30 caught, 1 set     85%
                   aside
Mutants, control   17 of 20 caught            70%
================== ========================== ===========

Four mutants survived, one of the whole draw and three of the control
draw. The tool reported them as follows::

    survivor 28 (all): rtl/dsu_labeler.v:380: u_labeler.start_labeled stuck at 0
      as the condition of 'end else if (start_labeled) begin', in the logic of
      u_labeler.head_index
    survivor 92 (control): rtl/dsu_labeler.v:1325: u_rec_fifo.lost_valid stuck at 1
      as the condition of 'count_lost <= lost_sum[8] ? 8'hFF : lost_sum[7:0];', in
      the logic of u_labeler.count_lost
    survivor 100 (control): rtl/dsu_blob_store.v:136: '(stage2_kind == KIND_COMMIT) |
      (stage2_kind == KIND_RETIRE)' stuck at 1 in 'stage2_valid & (...)', in the
      logic of u_blob_store.stage2_writes
    survivor 104 (control): rtl/dsu_labeler.v:461: 'labeling & ~row_switch' stuck
      at 1 in 'labeling & ~row_switch & ~start_labeled', in the logic of
      u_labeler.fetching

The tool's equivalence proof gave no verdict on any of them within its time
limit. Each was worked through against the RTL, and none changes an output
of the block under any input that the specification allows, so no test can
tell them from the design. Section 4 gives the proofs that were then run.

2 Survivors
===========

2.1 Head index kept at a start of sheet (28)
--------------------------------------------

The mutant leaves ``head_index`` unchanged at a labeled start of sheet
instead of clearing it. It differs only after a sheet that ended in the
middle of a row, where the walk had already passed some previous-row runs.
The same start of sheet clears ``head0_valid`` and ``head1_valid``, and
only a row end sets them again, which also clears ``head_index``. Every use
of the index (the pass item, the final pass, the merge and source indices)
is qualified by a valid head, so the stale index is never read before the
first row end of the new sheet clears it.

2.2 Lost-record count added in every cycle (92)
-----------------------------------------------

The mutant adds ``records_lost_count`` to ``count_lost`` in every cycle
instead of only in the cycle of a ``records_lost_valid`` pulse. The record
FIFO registers the count and the pulse from the same condition and drives
the count to zero outside its pulse. That condition is false while the
synchronized ``clk_px`` reset is low, and the labeler shares that reset,
so the count has been loaded with zero at least once before the labeler
leaves reset. Both resets are asserted at power-up (DSU print-defect
scoring unit, section 3.2), which covers the first release. The mutant
therefore adds zero outside each pulse, and the count never changes.

2.3 Forwarding match after a fold or send (100)
-----------------------------------------------

The mutant lets a fold or a send in the compute stage set ``hit_write`` for
the request one cycle behind it when both name the same label. That request
would then take the unwritten result of the fold or send as its record. No
such request exists, because of the request order of the labeler (Run
builder, labeler and blob store, sections 5.3, 6.3 and 7):

* A fold names the loser of a merge. The merge rewrites every map entry and
  run label that holds it and frees it, so the next request that names it
  is the commit of a new label, which starts from the neutral record and
  reads nothing. That commit comes two cycles after the fold at the
  earliest.
* A send names a retired blob. Its label has no map entry and is not free
  until its record enters the FIFO, so no request names it in the next
  cycle.

When the stage behind holds no request, the changed match only reaches the
write register, which is not written to the macro and is not forwarded
without a valid write.

2.4 Line buffer read outside a sheet (104)
------------------------------------------

The mutant lets the previous-row prefetch read the line buffer while no
labeled sheet is open and in the cycle of a row end. Both the row end and
the next labeled start of sheet clear the prefetch queue, its read flags and
its index, so no data read in those cycles reaches the walk. Port 0 writes
only while a sheet is labeled, and in the row-end cycle it writes the other
half, so the extra reads never meet a write. The mutant changes only the
read enable and address of the line buffer, which is the class that the
tool sets aside when its analysis finishes.

3 Check in simulation
=====================

The ten bench runs were repeated with a monitor of internal signals beside
the bench, which counted the cycles in which each mutant's change takes
effect and those in which its changed value is then used. Mutants 28, 92
and 100 leave the signals that the monitor reads unchanged, so they were
counted on the unmutated RTL. Mutant 104 was counted on a copy of the RTL
with the mutation. The monitor is not kept in the repository. The totals
over all ten runs are given below.

====== ================================================ ======== =========
Mutant Change                                           Takes    Then
                                                        effect   used
====== ================================================ ======== =========
28     Stale head index at a labeled start of sheet     13       0
92     Nonzero lost count outside its pulse             0        0
100    Fold or send with its label in the stage behind  478      0
104    Line buffer read with no labeled sheet open      19       0
====== ================================================ ======== =========

For mutant 28 no head was valid in any of the 43,806 cycles between such a
start of sheet and the next row end. For mutant 100 every case had no
request one cycle behind, only a stage register that still held the label.
For mutant 104 the data of all 19 extra reads entered the prefetch queue,
and the next start of sheet or reset cleared it before the walk passed a
head.

4 Proofs
========

4.1 Method
----------

``tests/formal/mutants.py`` builds a Yosys miter of the mutated module
against the design's and proves by induction that an invariant J over the
registers of both copies holds in every state and keeps every output equal.
J lets each listed register differ only while a condition on the design's
copy holds, and adds a few facts of the design's copy. A mutant can also
rest on an input rule A. Registers that J keeps equal are one variable in
both copies, so identical logic merges. The step goes to the solver as
logic from the registers' present values to their next ones, with no
register cell left. The checks are listed below, and each mutant also has a
control that leaves out a needed part of J or A and must fail.

========= ===================================================================
Check     Passes when
========= ===================================================================
step      J and A before a clock edge give J after it, with every register of
          both copies compared
outputs   J and A give equal outputs
reset     J still holds with every reset register at its reset value. This
          covers a ``clk_px`` reset at any time, while the step ties the
          reset input off
witness   J allows a state in which the two copies differ
========= ===================================================================

The previous runs left J of 28 without the queue and lookup stages, J of
104 without the inside of a sheet, and 100 without the labeler's part. The
changes are as follows.

* Mutant 104 changes the line buffer's read port, so the two copies no
  longer see one read data input. Each copy now carries a model of the
  line buffer. Both write the same contents, and each reads the word of the
  address that it read at the last edge, or a free value of its own after
  an edge without a read, as the kit model's unknown.
* The step of 28 on the whole state gave no verdict within 900 s, and
  neither did ABC ``iprove`` on the same step written as an AIG. The step
  is now split into ten cases by ``merge_valid``, ``merge_kind`` and, for a
  merge item, ``merge_relabel``. Where the merge stage holds an item other
  than a row or sheet end, its label and index registers are equal and are
  shared. The script checks first that the cases cover every value and
  that J gives that equality in each case.
* The first J of 28 failed its step at the label maps: a relabel with no
  merge item in the merge stage. J now states that a relabel comes only
  with a merge item there.
* Three faults of the script itself showed on the way, each through a
  check that gave the wrong verdict. With register cells left in, Yosys
  ``opt`` took registers that a case holds still as never changing, which
  left J unsatisfiable in every case of 28. The step at first compared only
  the listed registers, which let 28 and 100 pass. Two blob-store
  registers with constant bits had no name of their own and were not
  compared. All three are fixed, and the script now stops when a register
  bit has no name. The lines below are from the runs after the fixes.

4.2 Results
-----------

The lines that decide are::

    python3 tests/formal/mutants.py
    mutant 28   J: step                                        SUCCESS
    mutant 28   J: outputs                                     SUCCESS
    mutant 28   J: reset                                       SUCCESS
    mutant 28   J: witness                                     MODEL (expected MODEL)
    mutant 28   control: stale index with a head valid         FAIL (expected FAIL)
    mutant 28   control: queue fields of a pass item           FAIL (expected FAIL)
    mutant 28   PROVED
    mutant 92   lemma: lost count zero outside pulse           SUCCESS
    mutant 92   J: step                                        SUCCESS
    mutant 92   J: outputs                                     SUCCESS
    mutant 92   J: reset                                       SUCCESS
    mutant 92   control: any lost count                        FAIL (expected FAIL)
    mutant 92   PROVED
    mutant 100  J: step                                        SUCCESS
    mutant 100  J: outputs                                     SUCCESS
    mutant 100  J: reset                                       SUCCESS
    mutant 100  J: witness                                     MODEL (expected MODEL)
    mutant 100  control: no label order                        FAIL (expected FAIL)
    mutant 100  open: the input rule A is the labeler's label order, which is not proved here
    mutant 100  NOT PROVED
    mutant 104  J: step                                        SUCCESS
    mutant 104  J: outputs                                     SUCCESS
    mutant 104  J: reset                                       SUCCESS
    mutant 104  J: witness                                     MODEL (expected MODEL)
    mutant 104  control: read data free in a sheet             FAIL (expected FAIL)
    mutant 104  PROVED

Mutant 28 took 1,888 s of Yosys time on one thread, 92 took 51 s, 100 took
3 s and 104 took 140 s. Mutant 28 ran before the last changes of the
script, which add the name check (no register bit of the labeler lacks a
name) and remove logic that no check reads. Mutants 92, 100 and 104 were
run again after them with the same lines. The outcome for each mutant is
listed below.

====== ============ ==========================================================
Mutant Verdict      J
====== ============ ==========================================================
28     Proved       ``head_index`` differs only while no head is valid and
                    no merge source is open. A queue entry differs only in
                    the pass index, the second merge label and the final
                    pass index, and only while it holds no pass, merge or
                    final item and no run end whose source is the run's own
                    label. The select, lookup and merge registers that
                    carry an index or label differ only while their stage is
                    empty or holds a row or sheet end, the compare label
                    not after the setup cycle of a sheet end, winner and
                    loser only without a relabel, and the match results
                    only while no pass or flush reads them
92     Proved       All registers equal. A: ``records_lost_count`` is zero
                    outside its pulse, from the lemma on ``dsu_rec_fifo``,
                    since the labeler leaves reset two edges after its reset
                    input rises
100    Undecided    Proved on ``dsu_blob_store`` under A: ``hit_write``
                    differs only while the compute stage holds no request
                    or the commit of a new label, and the write and history
                    data only while their valid flags are low. A: a request
                    that names the label of a fold or send in the cycle
                    before it is the commit of a new label. A is not proved
104    Proved       Outside a sheet the prefetch and the line buffer model
                    are free, since a labeled start clears the prefetch in
                    both copies. Inside a sheet the copies fetch alike,
                    queue data, captured read data and the model's read
                    data differ only while their valid flags are low, and
                    head bounds only while the head is invalid
====== ============ ==========================================================

No input that the specification allows was found to kill any of the four.
The proofs of 28, 92 and 104 hold for every input sequence of the module,
which includes every sequence that the specification allows. They take a
register bit that every edge loads with a constant at that constant, as
after the first edge, and an unknown (x) value left by elaboration as 0 in
both copies.

The sign-off function check after the record model was made exact gave the
same survivors (numbered 28, 92, 100 and 105 in that draw)::

    PASS  mutants      2 of 2 items passed, 400 s
    survivor 28 (all): rtl/dsu_labeler.v:414: ... in the logic of u_labeler.head_index
    survivor 92 (control): rtl/dsu_labeler.v:1350: ... in the logic of u_labeler.count_lost
    survivor 100 (control): rtl/dsu_blob_store.v:136: ... in the logic of u_blob_store.stage2_writes
    survivor 105 (control): rtl/dsu_labeler.v:495: ... in the logic of u_labeler.fetching

5 Open
======

Mutant 100 stays undecided. Its blob-store half holds under A, and A is the
labeler's label order: the request after a fold names the folded label only
as a new label, and a label waiting for its record is in no map entry and
no lookup, merge or operation register. A proof of A needs an invariant
over both label maps, the free map, the waiting list and the pipeline
registers of the labeler and the blob store together, which was not
attempted. Until then 100 rests on section 2.3 and the counts of section 3.
Both bars are met with it. A change of the RTL at those lines, or another
seed, draws different mutants.
