.. ===========================================================================
.. mutant_survivors.rst
.. Run record: surviving mutants and their tests or proofs
.. ===========================================================================

=========================================
Surviving mutants of the function check
=========================================

1 Runs
======

Commit 45e247e split the labeler's flush search ahead of the
``flush_setup`` select and moved the severity of the tolerance unit to
stage 38. The mutant tool draws its mutants from the RTL, so the draw
changed with it. The mutant check was run twice on the RTL of that commit
with the same draw, first with the bench cases of the commit and then with
bench run ``flush`` extended by the cases of section 2.5. The second run
used two threads::

    signoff run signoff/dsu.toml --only mutants -j 2

Both runs set aside sixteen mutants by the tool's own rule and redrew
them. Their results are listed below.

================== ========================== ========================== ===========
Item               Bench cases of 45e247e     Run ``flush`` extended     Bar
================== ========================== ========================== ===========
Mutants, all       28 of 30 caught, 1 set     29 of 30 caught, 1 set     85%
                   aside                      aside
Mutants, control   17 of 20 caught            17 of 20 caught            70%
Survivors          25, 29, 92, 100, 105       29, 92, 100, 105           \-
================== ========================== ========================== ===========

The second run reported its survivors as follows::

    PASS  mutants      2 of 2 items passed, 805 s
    survivor 29 (all): rtl/dsu_labeler.v:414: u_labeler.start_labeled stuck at 0
      as the condition of 'end else if (start_labeled) begin', in the logic of
      u_labeler.head_index
    survivor 92 (control): rtl/dsu_labeler.v:1359: u_rec_fifo.lost_valid stuck at 1
      as the condition of 'count_lost <= lost_sum[8] ? 8'hFF : lost_sum[7:0];', in
      the logic of u_labeler.count_lost
    survivor 100 (control): rtl/dsu_blob_store.v:136: '(stage2_kind == KIND_COMMIT) |
      (stage2_kind == KIND_RETIRE)' stuck at 1 in 'stage2_valid & (...)', in the
      logic of u_blob_store.stage2_writes
    survivor 105 (control): rtl/dsu_labeler.v:495: 'labeling & ~row_switch' stuck
      at 1 in 'labeling & ~row_switch & ~start_labeled', in the logic of
      u_labeler.fetching

and mutant 25 as caught::

    25,all,caught,test=flush,"rtl/dsu_labeler.v:182: 'quad_many[position] =
      pair_many[2*position] | pair_many[2*position + 1]' stuck at 1 in
      'quad_many[2*position] | quad_many[2*position + 1]', in the logic of
      u_labeler.used_more"

The four survivors are the mutants that survived the draw of the RTL of
commit efac91f, renumbered. Mutant 25 is new. The mutants are listed below
by the register whose logic they change, which is also how
``tests/formal/mutants.py`` names them.

================= ============ ============ ==================================
Register          efac91f      45e247e      Outcome
================= ============ ============ ==================================
``used_more``     \-           25           Caught by bench run ``flush``
``head_index``    28           29           Proved equivalent at the ports
``count_lost``    92           92           Proved equivalent at the ports
``stage2_writes`` 100          100          Undecided (section 5)
``fetching``      104          105          Proved equivalent at the ports
================= ============ ============ ==================================

2 Survivors
===========

2.1 Head index kept at a start of sheet (29)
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

The order holds in every state that meets the invariant J of the label
order lemma (section 4.3). J follows one label through the labeler and the
blob store. The label can be free, held by an open blob (a valid map entry,
a label of the lookup or merge stage, the open run's label or a commit
request), retired (from the retirement request to the outcome register),
waiting for the FIFO, or being sent. J allows at most one of the last three
states at a time, and none of them while the label is free, held or in a
valid map entry, except entries that the end-of-sheet flush has already
checked. A free label is not held either. A fold follows only while its
label is free and is not the allocation candidate, so the request after a
fold can name that label only as the commit of a new label, and the request
after a send cannot name it at all.

2.4 Line buffer read outside a sheet (105)
------------------------------------------

The mutant lets the previous-row prefetch read the line buffer while no
labeled sheet is open and in the cycle of a row end. Both the row end and
the next labeled start of sheet clear the prefetch queue, its read flags and
its index, so no data read in those cycles reaches the walk. Port 0 writes
only while a sheet is labeled, and in the row-end cycle it writes the other
half, so the extra reads never meet a write. The mutant changes only the
read enable and address of the line buffer, which is the class that the
tool sets aside when its analysis finishes.

2.5 One label in use at a flush (25)
------------------------------------

The mutant holds ``used_more`` high, so the setup cycle of an end-of-sheet
flush records more than one label in use when there is exactly one. The
flush checks that label, then spends a cycle on the empty pending set, and
ends one cycle late. The summary record is loaded only after the flush, so
it can enter the FIFO one cycle late, and a start of sheet in that cycle
is then not labeled.

With one open blob at the end of sheet the flush retires it, and that
retirement keeps the blob store busy until well after the extra cycle (for
a sent blob, its record also goes first). The bench's flushes of one open
blob therefore left the summary where it was. The extra cycle decides the summary's time only
when the one label in use belongs to no open blob and returns in the setup
cycle of the flush or the cycle after. This happens when a pass retires the
only blob of the sheet a few pixels before the end of sheet, and its record
enters the FIFO, or its suppression frees the label, in that window.

The reference model with the same change applied gave the fewest idle
cycles after the end-of-sheet word at which the next start of sheet is
labeled. The sheet had a one-pixel blob at x = 100 of row 0, which pixel
102 of row 1 passes, and ended after the last pixel of row 1. The results
are listed below by the length of row 1.

============================ ============== ============ ============
Blob                         Row 1 pixels   Design       Mutant
============================ ============== ============ ============
Sent (``MIN_AREA`` 1)        102 to 108     15 to 8      Same
Sent (``MIN_AREA`` 1)        109 and 110    7            8
Sent (``MIN_AREA`` 1)        111 to 115     7            7
Suppressed (``MIN_AREA`` 5)  102 to 104     11 to 8      Same
Suppressed (``MIN_AREA`` 5)  105 and 106    7            8
Suppressed (``MIN_AREA`` 5)  107 to 115     7            7
============================ ============== ============ ============

Bench run ``flush`` now ends with both cases of that window (109 pixels
for the sent blob, 105 for the suppressed one), each followed by a start of
sheet after the model's fewest idle cycles. The design labels that sheet,
and the bench passes on it::

    signoff run signoff/dsu.toml --only lock,design,bench -j 1
    PASS  bench        15 of 15 items passed, 55 s

The mutant does not label it, and in the mutant run the bench then waits
in vain for its summary::

    +test=flush +signoff_mutant=25
    ERROR watchdog: run passed 119825 clk_px cycles
    BENCH FAIL

The same run also holds starts of sheet one cycle before and in the first
cycle that is labeled after a sheet with one open blob sent, one
suppressed and none. The reference model placed that boundary one cycle
early, because it cleared the waiting summary before the start of sheet of
the same cycle was judged. The FIFO takes the summary at the edge that ends
that cycle, so the start of sheet still finds it waiting (interface,
section 9), as the RTL does. The model was corrected, and with the model as
it was, the new cases fail on the RTL::

    ERROR stimulus entry 5660 waited 100001 cycles for summary 7
    BENCH FAIL

3 Check in simulation
=====================

Before the proofs, the ten bench runs of commit efac91f were repeated with
a monitor of internal signals beside the bench, which counted the cycles in
which each mutant's change takes effect and those in which its changed
value is then used. Mutants 28, 92 and 100 of that draw leave the signals
that the monitor reads unchanged, so they were counted on the unmutated
RTL. Mutant 104 was counted on a copy of the RTL with the mutation. The
monitor is not kept in the repository, and the count was not repeated on
commit 45e247e. The totals over all ten runs are given below, with the
numbers of the new draw.

====== ================================================ ======== =========
Mutant Change                                           Takes    Then
                                                        effect   used
====== ================================================ ======== =========
29     Stale head index at a labeled start of sheet     13       0
92     Nonzero lost count outside its pulse             0        0
100    Fold or send with its label in the stage behind  478      0
105    Line buffer read with no labeled sheet open      19       0
====== ================================================ ======== =========

For mutant 29 no head was valid in any of the 43,806 cycles between such a
start of sheet and the next row end. For mutant 100 every case had no
request one cycle behind, only a stage register that still held the label.
For mutant 105 the data of all 19 extra reads entered the prefetch queue,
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

The lemma of mutant 100 is proved on a model of its own (section 4.3),
which the script runs before the checks of that mutant.

The script applies each mutation as a text change of the RTL and stops
when that text is not found exactly once. Each mutant is named by the
register whose logic it changes and carries the tool's description of it
without the line number. ``--draw`` looks the numbers up by that
description in the tool's ``mutants.csv``, so a draw that renumbers the
same mutants needs no change to the script.

Earlier runs of the script left J of the head index without the queue and
lookup stages, J of the prefetch without the inside of a sheet, and the
forwarding match without the labeler's part. The changes are as follows.

* The prefetch mutant changes the line buffer's read port, so the two
  copies no longer see one read data input. Each copy now carries a model
  of the line buffer. Both write the same contents, and each reads the word
  of the address that it read at the last edge, or a free value of its own
  after an edge without a read, as the kit model's unknown.
* The step of the head index on the whole state gave no verdict within
  900 s, and neither did ABC ``iprove`` on the same step written as an AIG.
  The step is now split into ten cases by ``merge_valid``, ``merge_kind``
  and, for a merge item, ``merge_relabel``. Where the merge stage holds an
  item other than a row or sheet end, its label and index registers are
  equal and are shared. The script checks first that the cases cover every
  value and that J gives that equality in each case.
* The first J of the head index failed its step at the label maps: a
  relabel with no merge item in the merge stage. J now states that a
  relabel comes only with a merge item there.
* Three faults of the script itself showed on the way, each through a
  check that gave the wrong verdict. With register cells left in, Yosys
  ``opt`` took registers that a case holds still as never changing, which
  left J unsatisfiable in every case of the head index. The step at first
  compared only the listed registers, which let two mutants pass. Two
  blob-store registers with constant bits had no name of their own and
  were not compared. All three are fixed, and the script stops when a
  register bit has no name.

4.2 Results
-----------

The script was run on the RTL of commit 45e247e in two processes, one for
mutant 29 and one for the other three, with the numbers of the draw
above. Mutant 29 gave the lines below::

    python3 tests/formal/mutants.py --draw <run>/mutants/mutants.csv head_index
    mutant 29 head_index      J: step                                        SUCCESS
    mutant 29 head_index      J: outputs                                     SUCCESS
    mutant 29 head_index      J: reset                                       SUCCESS
    mutant 29 head_index      J: witness                                     MODEL (expected MODEL)
    mutant 29 head_index      control: stale index with a head valid         FAIL (expected FAIL)
    mutant 29 head_index      control: queue fields of a pass item           FAIL (expected FAIL)
    mutant 29 head_index      PROVED

Once the label order lemma was added, mutants 92, 100 and 105 were run
again in one process on the same RTL, which is also the RTL of the branch
that added it. Mutant 29 was not run again. The numbers of the draw are
the script's own, which match the draw above::

    python3 tests/formal/mutants.py --work <folder> 92 100 105
    mutant 92 count_lost      lemma: lost count zero outside pulse           SUCCESS
    mutant 92 count_lost      J: step                                        SUCCESS
    mutant 92 count_lost      J: outputs                                     SUCCESS
    mutant 92 count_lost      J: reset                                       SUCCESS
    mutant 92 count_lost      control: any lost count                        FAIL (expected FAIL)
    mutant 92 count_lost      PROVED
    mutant 100 stage2_writes  lemma A: label searches                        SUCCESS
    mutant 100 stage2_writes  lemma A: J step, pipeline terms                SUCCESS
    mutant 100 stage2_writes  lemma A: J step, fold and flush terms          SUCCESS
    mutant 100 stage2_writes  lemma A: J step, label terms                   NO VERDICT
    mutant 100 stage2_writes  lemma A: A from J                              SUCCESS
    mutant 100 stage2_writes  lemma A control: fold without candidate        FAIL (expected FAIL)
    mutant 100 stage2_writes  J: step                                        SUCCESS
    mutant 100 stage2_writes  J: outputs                                     SUCCESS
    mutant 100 stage2_writes  J: reset                                       SUCCESS
    mutant 100 stage2_writes  J: witness                                     MODEL (expected MODEL)
    mutant 100 stage2_writes  control: no label order                        FAIL (expected FAIL)
    mutant 100 stage2_writes  open: lemma A rests on the walk's pass rule and the room of the item queue and waiting records
    mutant 100 stage2_writes  NOT PROVED
    mutant 105 fetching       J: step                                        SUCCESS
    mutant 105 fetching       J: outputs                                     SUCCESS
    mutant 105 fetching       J: reset                                       SUCCESS
    mutant 105 fetching       J: witness                                     MODEL (expected MODEL)
    mutant 105 fetching       control: read data free in a sheet             FAIL (expected FAIL)
    mutant 105 fetching       PROVED

Mutant 29 took 2,269 s of Yosys time in the first run. In the second run
the three mutants took 21 min 48 s on one or two threads: about 60 s for
92, 1,088 s for 100 and 160 s for 105. Of mutant 100, the lemma took
1,046 s (label searches 8 s, pipeline terms 12 s, fold and flush terms
15 s, label terms 901 s until the limit, A from J 8 s, control 102 s), and
the miter checks 4 s. The script ends with exit code 1 while 100 is not
proved. The outcome for each mutant is listed below.

====== ============ ==========================================================
Mutant Verdict      J
====== ============ ==========================================================
29     Proved       ``head_index`` differs only while no head is valid and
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
                    before it is the commit of a new label. A follows from
                    the label order invariant (section 4.3), whose step is
                    proved for two of its three groups of terms
105    Proved       Outside a sheet the prefetch and the line buffer model
                    are free, since a labeled start clears the prefetch in
                    both copies. Inside a sheet the copies fetch alike,
                    queue data, captured read data and the model's read
                    data differ only while their valid flags are low, and
                    head bounds only while the head is invalid
====== ============ ==========================================================

The proofs of 29, 92 and 105 hold for every input sequence of the module,
which includes every sequence that the specification allows. They take a
register bit that every edge loads with a constant at that constant, as
after the first edge, and an unknown (x) value left by elaboration as 0 in
both copies.

4.3 Label order lemma
---------------------

The lemma for A is proved on the labeler and the blob store joined as in
``dsu``, in ``tests/formal/label_order/label_order.sv``. The run events, the
line buffer and record macro read data, ``record_ready`` and the lost-record
count are free inputs. One label is held in a register that never changes
and is otherwise free, so a proof for that label covers all 256. The checks
go to sby with yices, one solver call each, with the time limits given
below. The step is split into three groups of terms. Each group is proved
with every term of J taken from the cycle before, so the three together
give the whole step. Each call also checks its terms in the first cycle
after the power-up reset, and A is checked against J in the same cycle.

============================ ===============================================
Check                        Passes when
============================ ===============================================
label searches               The lowest-label searches of the free map, the
                             labels in use and the flush set return a set
                             bit, and the rest of each set holds exactly the
                             higher labels, in every state (300 s)
J step, pipeline terms       Queue pointers, sheet item, operation register,
                             relabel, compare label and send order hold after
                             the edge (600 s)
J step, fold and flush terms The candidate, the fold of a free label and the
                             flush order hold after the edge (600 s)
J step, label terms          At most one retired, waiting or sending state,
                             and none of them with a free or held label or
                             an unchecked map entry, hold after the edge
                             (900 s)
A from J                     J gives A in the same cycle (300 s)
control                      J without the candidate term of a fold fails
                             the step (600 s)
============================ ===============================================

The lemma rests on the assumptions below. The last three are properties of
the walk and of the label count, and none of them is proved here.

============================================ ==================================
Assumption                                   Source
============================================ ==================================
Both resets are asserted at power-up         Specification, section 3.2
A start and an end of sheet never reach the  Interface, section 3.1 (one kind
labeler in the same cycle                    per word), through the run
                                             builder's event registers
No bundle enters a full item queue           Run builder, labeler and blob
                                             store, section 4.2, in the model
                                             only
No passing blob is appended while 256        Follows from 256 labels, not
records wait                                 proved here
A pass that retires a label finds it in no   Run builder, labeler and blob
current-row entry, no item of the lookup     store, section 5.2
stages and not as the open run's label
============================================ ==================================

Without the second and third assumptions, A does not hold for every input
sequence of the two units. A bounded search from reset with free run events
and none of the assumptions (sby with yices, outside the script) found a
trace of 17 cycles. It gave row ends on consecutive pixels and a start and
an end of sheet in the same cycle, filled the item queue past its four
bundles, so that an old sheet item was read again, and the second flush
requested the retirement of label 0 in the cycle after the record of
label 0 was sent. The run builder cannot give those events, since its rows
are 4,096 pixels and each word has one kind, so the trace says nothing
about the design in the block. No case for the testbench follows from it.
With those two assumptions the same search found no trace in the first 19
cycles and gave no verdict for the 20th within 28 minutes, when it was
stopped.

5 Open
======

Mutant 100 stays undecided. Its blob-store half holds under A, and A holds
in every state that meets J (section 4.3), but J is not proved to hold in
every cycle, for two reasons.

* The step of the label terms gave no verdict within 900 s in the script's
  run, nor within 1,200 s in a separate call. The whole step in one call
  gave none within 900 s with yices, none with the memories mapped to bits,
  and none with ABC ``pdr`` within 600 s. Yosys's own ``sat`` returned a
  model for the whole step within about a minute, but the values that it
  reports for the first cycle contradict a term of J that it reports as
  holding there (the flush order), so that model was not taken as a
  counterexample. The label terms were also split into ten parts, each
  checked in a call of its own with every term of J from the cycle before
  and a limit of 150 s, outside the script. Only the part that keeps a free
  label from being held was proved (35 s). The parts that keep a free label
  out of unchecked map entries, that keep a retired, waiting or sent label
  free of the free map, the merge and lookup stages, the open run's label,
  commits and unchecked map entries, and the two parts that allow one such
  state and one place in the waiting records gave no verdict.
* The walk rule and the room of the item queue and of the waiting records
  are assumed. The walk rule needs an invariant on the heads, their touched
  bits and the pass items in flight, across the row end that separates two
  rows in the pipeline. The queue room needs the run geometry of both rows
  and the line buffer contents, and the record room a count of the labels.

Until then 100 rests on section 2.3, the counts of section 3 and the parts
of the lemma that are proved. Both bars are met with it. A change of the
RTL at those lines, or another seed, draws different mutants.
