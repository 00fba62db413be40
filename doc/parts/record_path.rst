.. ===========================================================================
.. record_path.rst
.. Record FIFO, record transmitter, clock and reset wrappers
.. ===========================================================================

==================================================
Record path, clock gate and reset wrappers
==================================================

1 Design
========

A finished record leaves the labeler's port register on ``clk_px``, waits in
an asynchronous FIFO of eight entries and leaves the block as three beats of
the AXI4-Stream record port on ``clk_rec``. The FIFO is the only crossing
between the two clocks. The units are listed below.

==================== ==========================================================
Unit                 Function
==================== ==========================================================
``dsu_rec_fifo``     Eight entries of 97 bits, Gray pointers, the clear of
                     both pointers after a reset of either domain, the count
                     of records lost to a ``clk_rec`` reset
``dsu_rec_tx``       Record register, beat counter and the record port
``dsu_sync``         Two-flop synchronizer
``dsu_reset_sync``   Reset synchronizer with the ``test_mode`` bypass
``dsu_clock_gate``   Kit clock gate ``sky130_fd_sc_hd__sdlclkp_1``
==================== ==========================================================

Every register captures on the rising edge. No register of ``dsu_rec_fifo``
has an asynchronous reset. Its handshake registers take their values from a
restart that each side runs when it sees its own reset through a
synchronizer, and its pointers are cleared only by the handshake. The
transmitter's control registers are reset asynchronously by the synchronized
``clk_rec`` reset, so ``rec_tvalid`` falls at once. Storage words and the
record register have no reset.

2 Record FIFO
=============

2.1 Storage and depth
---------------------

Each entry holds ``record_data`` and ``record_summary`` and has its own
clock gate, enabled by the write enable of that entry. An entry is occupied
from its write until the third beat of its record has been transferred, so
the record being sent still counts as held by the FIFO.

Eight entries cover the round trip at the port's full rate with room for
the labeler's bursts. With ``rec_tready`` held high, a record written into
an empty FIFO is offered 3 or 4 ``clk_rec`` edges later, its three beats
take three more, and the writer sees the freed entry after the second
``clk_px`` edge that follows the last beat. An entry is therefore busy for
138 to 150 ns while records leave every 60 ns, and three entries keep the
port busy. The labeler writes at most one record every 4 ``clk_px``
cycles, so at its full rate the FIFO gains one entry in every six records.
The writer first has to wait after 33 to 35 records written at that rate,
depending on the phase of the burst against ``clk_rec``. A ``clk_rec``
reset discards at most eight records, which ``records_lost_count`` holds in
4 bits.

2.2 Pointers
------------

Both pointers are 4-bit Gray counts, three address bits and a wrap bit,
held as Gray registers, so an enable that changes near an edge moves a
pointer by one step or not at all. Each crosses through a ``dsu_sync``.

The writer takes a record in a cycle in which ``record_valid`` and
``record_ready`` are high. ``record_ready`` is high while the write side
runs and the write pointer is less than eight ahead of the synchronized
read pointer. The reader sees the write pointer one ``clk_px`` edge after
the write (the published copy). Because the writer's own registers are reset
at the same time as the FIFO, a px reset that falls near a write edge can
leave that entry half written. The published copy is therefore not updated
while the px reset is asserted, in the edge after it ends, or until request
A of section 2.3 has cleared both pointers, and such an entry is never read.

The reader offers a record (``read_valid``) while the read side runs and
its load entry differs from the synchronized write pointer. The load entry
is the read pointer plus one while the transmitter holds a record of the
current FIFO contents (``read_held``). The read pointer moves when the third
beat of such a record is transferred. The storage word is selected by the
load entry and is qualified by the synchronized write pointer.

2.3 Clear handshake
-------------------

A reset of either domain requests a clear of both pointers. The clear uses
two four-phase handshakes, one for each direction, and every crossing signal
is a single register bit.

================= ================== ==========================================
Handshake         Request            Acknowledge
================= ================== ==========================================
A, px reset       ``px_request``     ``rec_acknowledge``, from the read side
B, rec reset      ``rec_request``    ``px_acknowledge``, from the write side
================= ================== ==========================================

Each side sees its own reset through a ``dsu_sync`` (``u_px_reset_seen``,
``u_rec_reset_seen``). While that view reports the reset, the side restarts.
Its request is set, its acknowledge is cleared, and its hold count is loaded
with 8 (``clk_px``) or 6 (``clk_rec``). A side runs, that is it writes or
takes records, only when its synchronized reset is high, was high at the
previous edge and is no longer seen, and when neither handshake is in
progress as it sees them. The sample of the previous edge covers the edge in
which a late first stage of the reset view has not yet reported a short
reset.

The steps of each handshake are given below. A side that sees the other's
request stops, because its running condition includes the request.

==== ========== ==================================================================
Step Side       Action
==== ========== ==================================================================
1    Requester  Restart: request high, use of the FIFO stopped, hold count loaded
2    Responder  Sees the request, stops, clears its own pointer
3    Responder  Raises its acknowledge at the next edge
4    Requester  After its hold count has run out, sees the acknowledge and clears
                its own pointer
5    Requester  Lowers its request at the next edge
6    Responder  Sees the request low and lowers its acknowledge
7    Both       Run again once neither request nor acknowledge is seen
==== ========== ==================================================================

The responder clears its pointer only while the request shows that the
requester has stopped, and the requester clears its own only after the
acknowledge shows that the responder has stopped. The requester's clear comes
one edge before its request falls, and the responder's one edge before its
acknowledge rises, so the other side's pointer synchronizer holds the cleared
value by the time the flag arrives.

A restart keeps its request high instead of withdrawing it, and the hold
count makes the requester ignore the acknowledge for its first 8 or 6 edges.
Without the hold, a requester restarted just after a previous handshake can
take the acknowledge of that earlier request while the responder has already
run again. Three edges on each side are the least with which no such case
exists, and the values used leave twice that or more.

Both resets may be asserted together, as at power-up, or one after the
other, and both handshakes then run at once. Each side clears its pointer in
both, and the FIFO ends empty with equal pointers. At power-up both resets
must be asserted, because the handshake registers take defined values only
from their own side's restart.

2.4 Reset sequences
-------------------

The cycle counts below were measured in the unit testbench with the phase of
``clk_rec`` drifting across every relation to ``clk_px``. E2 and R2 are the
edges at which the internal ``clk_px`` and ``clk_rec`` resets end
(interface specification, section 10.1).

==================================================== ===========================
Event                                                Count
==================================================== ===========================
``rst_px_n`` falls to ``record_ready`` low           At once
``rst_px_n`` falls to the last take of a record      3 or 4 ``clk_rec`` edges, 5
                                                     with ``sync_jitter.sv``
E2 to ``record_ready`` high, reader idle             18 to 20 ``clk_px`` edges
E2 to ``record_ready`` high at power-up              18 to 21 ``clk_px`` edges
``rst_rec_n`` falls to ``rec_tvalid`` low            At once
``rst_rec_n`` falls to ``record_ready`` low          5 to 8 ``clk_px`` edges
``rst_rec_n`` falls to ``records_lost_valid``        6 to 9 ``clk_px`` edges
R2 to ``record_ready`` high                          12 or 13 ``clk_rec`` edges
Write to ``rec_tvalid``, FIFO empty                  3 or 4 ``clk_rec`` edges
Last beat to a freed entry seen by the writer        2 to 4 ``clk_px`` edges
==================================================== ===========================

After a px reset the reader takes records until request A reaches it. The
last edge at which it can take one is the third or fourth ``clk_rec`` edge
after the fall with ``dsu_sync``, and the fifth when a first stage takes a
change one edge late, as ``sync_jitter.sv`` does and as the 12.5 ns bound
on a path into a first stage (section 5) allows. The transmitter can take
two records in that time, at the first and fourth edge or at the second
and fifth. The interface specification, section 10.2, states the fifth
edge as the bound.

2.5 Reset of one domain alone
-----------------------------

The outcome of each reset alone, in mid-traffic, is given below.

======================== ================================== ==================================
Item                     ``rst_px_n`` alone                 ``rst_rec_n`` alone
======================== ================================== ==================================
Records in the FIFO      Discarded, not counted             Discarded and counted, the record
                                                            being sent included
Record being sent        Sent whole                         Cut, ``rec_tvalid`` low at once
Records taken before     Sent whole, at most two more than  None, the transmitter is in reset
the request arrives      the record being sent, the last by
                         the fifth ``clk_rec`` edge
Records written before   None, ``record_ready`` is low at   Discarded and counted
the writer stops         once
``records_lost_valid``   No pulse                           One pulse, with the count
``record_ready``         Low until the clear is done        Low from 5 to 8 edges after the
                                                            reset until the reader is out of
                                                            reset and the clear is done
======================== ================================== ==================================

``records_lost_count`` is the number of records that the writer had put into
the FIFO and that were not sent whole. It is zero outside its pulse. A clear
in which the ``clk_px`` side was also reset gives no pulse, because the
``clk_px`` counters are cleared.

2.6 Transfer in the first cycle after a reset
---------------------------------------------

A record offered in the cycle that E2 starts is not taken, because
``record_ready`` stays low until the clear is done. It is taken when
``record_ready`` rises, with ``record_valid`` and the data held.

``rec_tvalid`` is low at R2 and in the cycle that R2 starts, so
``rec_tready`` in that cycle transfers nothing. The next beat is the first
beat of a record written after the clear.

2.7 Ports
---------

The FIFO has the ports below. The write side runs on ``clk_px`` and the
read side on ``clk_rec``.

======================== ===== ==== ========= =====================================
Port                     Dir   Bits Clock     Function
======================== ===== ==== ========= =====================================
``clk_px``               in    1              Write clock
``rst_px_sync_n``        in    1    clk_px    Synchronized ``clk_px`` reset
``record_valid``         in    1    clk_px    Record offered
``record_ready``         out   1    clk_px    Record taken when high with valid
``record_data``          in    96   clk_px    Beat 0 in bits 31:0, beat 1 in 63:32,
                                              beat 2 in 95:64
``record_summary``       in    1    clk_px    Summary record
``records_lost_valid``   out   1    clk_px    One-cycle pulse of a lost count
``records_lost_count``   out   4    clk_px    Records lost to a ``clk_rec`` reset
``clk_rec``              in    1              Read clock
``rst_rec_sync_n``       in    1    clk_rec   Synchronized ``clk_rec`` reset
``read_valid``           out   1    clk_rec   A record can be taken
``read_take``            in    1    clk_rec   The transmitter takes the record
``read_done``            in    1    clk_rec   Third beat of the transmitter's
                                              record transferred
``read_data``            out   96   clk_rec   Record words, qualified by
                                              ``read_valid``
``read_summary``         out   1    clk_rec   Summary flag of the record
``scan_en``              in    1              Test enable of the entry clock gates
======================== ===== ==== ========= =====================================

3 Record transmitter
====================

The transmitter takes a whole record into its own register before its first
beat (``read_take``), and offers the beats on ``rec_tdata`` from that
register. Each transfer shifts the register down by one beat. ``rec_tlast``
is high on beat 2, and ``rec_tuser`` is the summary flag on all three beats.
A new record is taken in the cycle in which beat 2 of the previous one is
transferred, so with ``rec_tready`` held high and records waiting, one beat
leaves at every ``clk_rec`` edge and a record takes three cycles. Once
``rec_tvalid`` is high, it and the beat stay unchanged until the beat is
transferred. ``read_done`` marks the transfer of beat 2.

The port outputs come straight from registers. ``rec_tready`` reaches the
enables of the record register and of the FIFO's read pointer. While
``rec_tvalid`` is low, ``rec_tlast`` and ``rec_tuser`` are low.

The transmitter has the ports below, all on ``clk_rec``.

======================== ===== ==== ==================================================
Port                     Dir   Bits Function
======================== ===== ==== ==================================================
``clk_rec``              in    1    Record clock
``rst_rec_sync_n``       in    1    Synchronized ``clk_rec`` reset
``read_valid``           in    1    From the FIFO
``read_take``            out   1    Record taken, high with ``read_valid``
``read_done``            out   1    Beat 2 transferred
``read_data``            in    96   From the FIFO
``read_summary``         in    1    From the FIFO
``rec_tvalid``           out   1    Record beat valid
``rec_tready``           in    1    Record beat accepted
``rec_tdata``            out   32   Record beat
``rec_tlast``            out   1    Beat 2
``rec_tuser``            out   1    Summary record, all three beats
======================== ===== ==== ==================================================

4 Clock and reset wrappers
==========================

4.1 dsu_sync
------------

``dsu_sync`` is a two-flop synchronizer of ``WIDTH`` bits with registers
``stage_1_reg`` and ``stage_2_reg``. Stage 1 feeds only stage 2. Data reaches
``data_out`` two edges after it is sampled, and ``rst_n`` clears both stages
asynchronously. In ``dsu_rec_fifo`` every ``rst_n`` is tied high, because
a synchronizer cleared by a reset would change a handshake bit at an
arbitrary time. Only Gray pointers, handshake flags and resets cross through
it.

============ ===== ======= =======================================
Port         Dir   Bits    Function
============ ===== ======= =======================================
``clk``      in    1       Destination clock
``rst_n``    in    1       Asynchronous clear, active low
``data_in``  in    WIDTH   Signal from the source domain
``data_out`` out   WIDTH   Synchronized signal
============ ===== ======= =======================================

4.2 dsu_reset_sync
------------------

``dsu_reset_sync`` asserts ``reset_out_n`` at once when ``reset_in_n``
falls and releases it two edges after ``reset_in_n`` rises, at edge E2 when
the rise comes before edge E1. A pulse shorter than a cycle still gives a
reset that ends at E2. With ``test_mode`` high, ``reset_out_n`` follows
``reset_in_n`` in both directions, so reset is controlled from its port.

================== ===== ==== ==========================================
Port               Dir   Bits Function
================== ===== ==== ==========================================
``clk``            in    1    Clock of the domain
``reset_in_n``     in    1    Reset from the port, asynchronous
``test_mode``      in    1    Bypass of the two stages
``reset_out_n``    out   1    Reset of the domain
================== ===== ==== ==========================================

4.3 dsu_clock_gate
------------------

``dsu_clock_gate`` is the kit cell ``sky130_fd_sc_hd__sdlclkp_1``
instantiated by name (``u_gate``), with ``GATE`` from ``enable`` and
``SCE`` from ``test_enable``. The cell's latch holds the enable while
``clk`` is high, so ``gated_clk`` has whole pulses only. ``test_enable`` is
driven by ``scan_en``, which opens every gate in shift mode.

================== ===== ==== ==========================================
Port               Dir   Bits Function
================== ===== ==== ==========================================
``clk``            in    1    Clock
``enable``         in    1    Functional enable, sampled while clk is low
``test_enable``    in    1    Scan enable, opens the gate
``gated_clk``      out   1    Gated clock
================== ===== ==== ==========================================

5 Crossings
===========

The synchronizers of the FIFO are listed below, each with its
``stage_1_reg`` fed by one register of the other domain or by the
domain's own synchronized reset.

============================ ========= ================================ =========================
Instance in ``dsu_rec_fifo`` Clock     Source register                  Use
============================ ========= ================================ =========================
``u_px_reset_seen``          clk_px    ``rst_px_sync_n``                Restart of the write side
``u_rec_request_px``         clk_px    ``rec_request``                  Request B
``u_rec_acknowledge_px``     clk_px    ``rec_acknowledge``              Acknowledge of A
``u_read_pointer_px``        clk_px    ``read_pointer`` (Gray)          Occupancy, lost count
``u_rec_reset_seen``         clk_rec   ``rst_rec_sync_n``               Restart of the read side
``u_px_request_rec``         clk_rec   ``px_request``                   Request A
``u_px_acknowledge_rec``     clk_rec   ``px_acknowledge``               Acknowledge of B
``u_write_pointer_rec``      clk_rec   ``write_pointer_published``      Records that can be read
============================ ========= ================================ =========================

A path into a ``stage_1_reg`` must be shorter than one ``clk_px`` period
(12.5 ns). That keeps the bits of a Gray pointer within one period of each
other, and a flag behind the pointer that it follows by one edge.

The storage words (``storage_entry[0..7].entry_word``) reach the
transmitter's record register through the read multiplexer and are
qualified by ``u_write_pointer_rec``. A word is taken at the earliest one
``clk_px`` period and two ``clk_rec`` periods after its write, so its path
must be shorter than 52.5 ns. No scan chain may end on a ``stage_1_reg``,
and this includes the two reset views, whose first stage takes its input
from the domain's own synchronized reset.

6 Sizes and timing
==================

The figures below come from a Yosys synthesis of each unit alone with the
block's recipe onto the ss 1.60 V 100 C library, before scan replacement,
and from a timing run of the same netlist after buffering, with 5% derates
and 0.4 ns of setup uncertainty.

================== ====== ========= ===== =========== ==================
Unit               Cells  Area um2  Flops Clock gates Worst setup slack
================== ====== ========= ===== =========== ==================
``dsu_rec_fifo``   2,866  25,641    837   8           3.04 ns
``dsu_rec_tx``     396    4,419     100   0           2.25 ns
``dsu_reset_sync`` 6      68        2     0           -
``dsu_sync``       2      50        2     0           -
================== ====== ========= ===== =========== ==================

The 776 storage flops are most of the FIFO. The FIFO's slack is at
``record_ready``, with 6 ns of output delay assumed for the labeler's
input. The transmitter's is at ``read_take``, from ``rec_tready`` with its
10 ns of input delay.

7 Unit tests
============

``python3 tests/unit/recpath/run.py`` lints the five units with Verilator
and runs the cases below in Icarus with the kit's clock gate model. Every
record carries its sequence number and a check pattern in its three beats.
The testbench checks the beat rules of section 3 at every edge, the order
and contents of every record, that a record is missing only after a px reset
or a ``records_lost_valid`` pulse that followed its write, that
``record_ready`` is low while the ``clk_px`` domain is in reset and
``rec_tvalid`` low while the ``clk_rec`` domain is, and that no control
output is unknown after power-up. Each case runs with ``rtl/dsu_sync.v`` and
again with ``sync_jitter.sv``, a testbench model of the synchronizer whose
first stage takes a bit that changed in the last 3 ns either way.

================ ==================================================================
Case             Contents
================ ==================================================================
``stream``       Records at 70% of cycles, ``rec_tready`` at 100%, 55% and 15%
``full``         ``rec_tready`` low until the FIFO takes exactly 8 records, then
                 a drain to empty with equal pointers, four times
``backpressure`` Long stretches of ``rec_tready`` low, and 3,000 ``clk_rec``
                 cycles with the FIFO full, which must transfer 3,000 beats
``px_reset``     60 px resets in mid-traffic, at most three older records after
                 each, no ``records_lost_valid``
``rec_reset``    60 rec resets in mid-traffic, ``record_ready`` low while the
                 reader is in reset, one pulse each, total count equal to the
                 records missing
``both_resets``  80 resets of both domains together, overlapping or one after the
                 other
``first_cycle``  A record offered in the cycle that E2 starts and ``rec_tready``
                 high in the cycle that R2 starts, 24 times each
``reset_pairs``  480 pairs of resets with the second 0 to 600 ns after the first
``timing``       The counts of section 2.4
``model_timing`` A schedule of 20,000 ``clk_px`` cycles of writes, ``rec_tready``
                 levels and resets, some in pairs, replayed through
                 ``timing_tb.sv`` and through the record FIFO of the labeler
                 model, which must agree in every cycle (``dsu_sync`` only)
================ ==================================================================

In every case the testbench also requires that no record written before a
px reset has its first beat first offered later than the fifth ``clk_rec``
edge after the fall.

``clear_states.cpp`` searches every state of the clear of section 2.3, with
two entries, any interleaving of the two clocks with a ratio between one and
two, either value from a first stage whose input has just changed, and
resets of any length and timing. It checks that no record is written over,
taken twice or taken stale, that the lost count equals the records
discarded, and that every state returns to both sides running. At the hold
counts of the RTL it finds no fault in 24.1 million states, and at 3 and 2
edges it finds one, which the runner requires as a check of the search.

Of the cases above, the hold counts are shown only by the state search. No
testbench case fails with the hold counts at zero. The half-written entry of
section 2.2 is a physical effect that zero-delay simulation does not show,
and the publish rule that prevents it is covered by the state search only as
a sequence. Gate-level simulation of these units has not been run.
