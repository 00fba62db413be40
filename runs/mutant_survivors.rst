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

``tests/formal/mutants.py`` builds a Yosys miter of the mutated module
against the design's and proves by induction that an invariant J over the
registers of both copies holds in every state and keeps every output equal.
Each case fixes part of J (and, where needed, an input) before one clock
step and proves the part of J that follows after it. Registers that J keeps
equal are one variable in both copies, so identical logic merges and each
case ends in seconds. The reset input is tied off, because a reset loads
the same values into both copies of every register that a mutation reaches,
or holds it.
Each proof also runs one control case that leaves out a needed part of J
and must fail. It was run on a copy of ``rtl/`` as last committed and again
on the working tree, whose ``dsu_labeler.v`` has the new flush scan, with the same
verdicts. The lines that decide are::

    python3 tests/formal/mutants.py
    mutant 92   lemma: lost count zero outside pulse       SUCCESS
    mutant 92   all equal, lost pulse                      SUCCESS
    mutant 92   all equal, no pulse                        SUCCESS
    mutant 92   control: any lost count                    FAIL (expected FAIL)
    mutant 92   PROVED
    mutant 28   heads invalid, no row end                  FAIL
    mutant 100  all equal but hit_write                    FAIL
    mutant 104  labeled start                              SUCCESS

The outcome for each mutant is listed below.

====== ============ ==========================================================
Mutant Verdict      J and the state that stopped the proof
====== ============ ==========================================================
92     Proved       Both copies equal. The lemma shows on ``dsu_rec_fifo``
                    that ``records_lost_count`` is zero outside its pulse
                    after any ``clk_px`` edge, and the labeler leaves reset
                    two edges after its reset input rises
28     Undecided    Equal but ``head_index`` while both heads are invalid.
                    The step fails at ``queue_entry[3]``: the item queue
                    stores the stale index in fields whose item bits are
                    clear, so J must also let those fields differ through
                    the queue and the lookup stages
100    Undecided    Equal but ``hit_write``. The step fails because a
                    differing match reaches the compute stage in states that
                    the labeler's label order excludes, which J over the
                    blob store alone cannot state
104    Undecided    Equal outside a sheet but the prefetch registers. The
                    steps outside a sheet and at a labeled start hold. J
                    inside a sheet (buffer data that may differ while not
                    valid, and the line buffer's read data after an extra
                    read) is not encoded
====== ============ ==========================================================

No input that the specification allows was found to kill any of the four.
The sign-off function check after the record model was made exact gave the
same survivors (numbered 28, 92, 100 and 105 in that draw)::

    PASS  mutants      2 of 2 items passed, 400 s
    survivor 28 (all): rtl/dsu_labeler.v:414: ... in the logic of u_labeler.head_index
    survivor 92 (control): rtl/dsu_labeler.v:1350: ... in the logic of u_labeler.count_lost
    survivor 100 (control): rtl/dsu_blob_store.v:136: ... in the logic of u_blob_store.stage2_writes
    survivor 105 (control): rtl/dsu_labeler.v:495: ... in the logic of u_labeler.fetching

5 Open
======

Mutants 28, 100 and 104 rest on the argument of section 2 and the counts of
section 3 until J is extended as listed above. Both bars are met with all
four. A change of the RTL at those lines, or another seed, draws different
mutants.
