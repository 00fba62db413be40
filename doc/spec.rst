.. ===========================================================================
.. spec.rst
.. DSU block specification and implementation plan
.. ===========================================================================

======================================
DSU print-defect scoring unit
======================================

1 Design
========

The DSU compares each scanned pixel of a printed sheet with its reference
pixel, scores the colour difference as CIEDE2000 delta E, and extracts the
pixels over tolerance as blobs with their bounding box, area, peak and
summed severity. It is one flat block, ``dsu``, on sky130hd, with eight kit
SRAM macros. The pixel path and the labeler run on ``clk_px`` at 80 MHz,
and blob records leave on ``clk_rec`` at 50 MHz, which is asynchronous to
``clk_px``. The block has full scan and clock gating.

The main figures of the block are listed below. The interface is specified
in the DSU interface specification, and each unit in its own chapter.

============================ ================================================
Item                         Value
============================ ================================================
Pixel clock                  ``clk_px``, 12.5 ns
Record clock                 ``clk_rec``, 20 ns, asynchronous
Throughput                   One pixel pair per ``clk_px`` cycle, no stall
Score latency                38 ``clk_px`` cycles, at every DE_FRAC_BITS
Rows                         4,096 pixels, at most 4,096 rows a sheet
Open blobs                   256 labels, shared with ended blobs that wait
End-of-sheet flush           U + 1 ``clk_px`` cycles for U labels in use,
                             257 at most
Runs                         256 a row
Record drain                 One record per 4.8 ``clk_px`` cycles
Macros                       Five 512 x 32 and three 256 x 32 two-port SRAMs
Sign-off corners             ss 1.60 V 100 C (setup and hold), ff 1.95 V
                             -40 C (hold)
============================ ================================================

The chapters are listed below.

======================== ====================================================
Chapter                  Contents
======================== ====================================================
DSU interface            Ports, stream, configuration, formats, records,
specification            pipeline stages, resets
Pixel front end          Ingress, configuration registers, colour
                         conversion, tolerance, score output, SRAM wrappers
Delta E datapath         Fixed-point CIEDE2000 pipeline
Run builder, labeler     Runs, overlap walk, label maps, merge, blob records,
and blob store           label capacity
Record path              Record FIFO, clear handshake, transmitter, clock and
                         reset wrappers
Flow set-up, synthesis   Kit views, synthesis, constraints, CI
and constraints
Design review findings   Failing cases of the plan and their cover
Integration notes        Views, pins, clocks, supplies and reset order
======================== ====================================================

2 Units
=======

Each unit is one module in one file. SRAMs, clock gates and synchronizers
are reached only through their wrappers. The units are listed below with
the stages they own.

===================== ======== ==============================================
Unit                  Stages   Function
===================== ======== ==============================================
``dsu_ingress``       1        Input register, kind decode, sheet state,
                               configuration writes
``dsu_config``        \-       Shadow copies of ``TOL``, ``MIN_AREA``,
                               ``MIN_PEAK``
``dsu_tetra`` (two)   1-6      Table addresses, node capture, tetrahedral
                               interpolation
``dsu_de2000``        7-36     CIEDE2000, built from ``dsu_sqrt``,
                               ``dsu_cordic`` (two) and ``dsu_de_terms``
``dsu_tolerance``     2-38     Sideband delay line, active ``TOL``, tolerance
                               test, severity, score word
``dsu_score_out``     38       East-edge score register
``dsu_runs``          39       Run builder
``dsu_labeler``       39-47    Overlap walk, label maps, allocation, merge,
                               retirement, summary
``dsu_blob_store``    \-       Record read-modify-write in the record macros
``dsu_rec_fifo``      \-       Asynchronous record FIFO, 8 records
``dsu_rec_tx``        \-       Three-beat AXI4-Stream transmitter
===================== ======== ==============================================

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

Every register captures on the rising edge. ``clk_px`` clocks all logic but
the read side of the record FIFO and the transmitter, and both ports of
every macro. ``clk_rec`` clocks the read side of the FIFO and the
transmitter. The only crossing between the domains is the record FIFO: Gray
pointers and the clear handshake cross through two-stage ``dsu_sync``
synchronizers, and the record words are qualified by them.

The clock gates are kit ``sdlclkp`` cells behind ``dsu_clock_gate``, with
the test enable driven by ``scan_en``. They gate the ``TOL`` shadow entries,
``MIN_AREA``, ``MIN_PEAK``, the active ``TOL`` copy and the eight FIFO
storage entries, each by its own write enable.

3.2 Resets
----------

Each reset is asserted asynchronously and released through
``dsu_reset_sync`` in its own domain. ``test_mode`` bypasses the
synchronizers so that reset is controlled from its port in test. The
record FIFO's pointers are never reset asynchronously. A reset of either
domain requests a clear, which the other domain acknowledges before both
pointers are cleared (record path chapter, section 2.3). Both resets must be
asserted together at power-up.

3.3 Modes
---------

The sign-off modes are given below.

====== =================== =================== ==============================
Mode   ``clk_px``          ``clk_rec``         Held
====== =================== =================== ==============================
func   12.5 ns             20 ns               ``scan_en`` 0, ``test_mode`` 0
shift  50 ns               50 ns               ``scan_en`` 1, ``test_mode`` 1
====== =================== =================== ==============================

4 Latency
=========

The score latency L is the sum of the stage groups below. The plan reserved
2 cycles under the limit of 40, and the implementation keeps the planned
total of 38 at every DE_FRAC_BITS from 8 to 12, since only widths change
with the parameter.

==================================================== ========
Stage group                                          Cycles
==================================================== ========
Input register, decode and table addresses into the   2
macros' own input registers
Table read, captured beside the macro pins            1
Bank rotation, node differences, products, sums       3
CIEDE2000 (delta E datapath chapter, section 6)       30
Tolerance test and score word                         1
East-edge output register                             1
Total                                                 38
==================================================== ========

5 Memories
==========

5.1 Use
-------

The eight macros are the kit's two-port OpenRAM parts, listed below. Port 0
reads and writes, port 1 reads.

=================== ===================================== ===============================
Instance            Macro                                 Contents
=================== ===================================== ===============================
``u_table_scan_0``  ``sky130_sram_2kbyte_1rw1r_32x512_8`` Scan table, banks 0 and 1
``u_table_scan_1``  ``sky130_sram_2kbyte_1rw1r_32x512_8`` Scan table, banks 2 and 3
``u_table_ref_0``   ``sky130_sram_2kbyte_1rw1r_32x512_8`` Reference table, banks 0 and 1
``u_table_ref_1``   ``sky130_sram_2kbyte_1rw1r_32x512_8`` Reference table, banks 2 and 3
``u_line_buffer``   ``sky130_sram_2kbyte_1rw1r_32x512_8`` Runs of the current and
                                                          previous rows
``u_blob_rec_0-2``  ``sky130_sram_1kbyte_1rw1r_32x256_8`` Blob record words 0, 1 and 2
=================== ===================================== ===============================

Node n = 81 r + 9 g + b of a colour table lies in bank n mod 4. A step along
any grid axis adds 81, 9 or 1 to n, each 1 mod 4, so the four nodes of any
tetrahedron lie in four different banks and every bank is read once a
pixel.

5.2 Read timing
---------------

The macros register address and controls on the rising edge, and that
register is the pipeline stage, so the logic drives the macro pins with a
whole cycle. Read data leaves on the falling edge. The kit's typical view
gives 0.38 to 0.53 ns from the falling edge to dout; with the 10% derate of
a typical-only view this is at most 0.58 ns. The capture register then has
the half cycle below for its wire, less its setup time.

=============================================== ============
Item                                            ns
=============================================== ============
Half period of ``clk_px``                       6.25
Falling edge to dout, derated                   -0.58
Setup uncertainty                               -0.40
Capture register setup at ss, about             -0.15
Left for the wire from pin to register          5.1
=============================================== ============

Every dout bit is therefore captured by a register placed beside its pin
with no logic between. The dout1 pins face the 40 um strip between each
macro and the core edge, where their capture registers sit. These figures
rest on the typical-only SRAM view and are estimates.

Every dout bit is held within its capture register's region along the
macro edge, the strip for dout1, through every later legalization, and so
is any buffer that repair puts on a dout net.

The SRAM views are characterized up to 0.04 ns of input transition, and the
address and mask pins carry that figure as their limit, which no kit cell
meets at ss. The run-time Liberty copy sets every SRAM input's limit to
0.5 ns, the views' own default, and repair drives the address, mask, data
and control pins within it. Sign-off holds the address and mask pins,
listed under ``[[timing.macro_pin]]``, to the SDC's design-wide 1.0 ns,
because OpenSTA takes no ``set_max_transition`` on a pin. The project's
check ``sram-pin-slew`` holds every SRAM input to 0.5 ns at each corner on
the extracted layout. The SRAM input timing beyond 0.04 ns is extrapolated from the tables and is an
estimate.

6 Floorplan
===========

6.1 Outline
-----------

The core area is the cell and macro area of the synthesized netlist over
0.46, with the width twice the height. The eight macros come to
1.995 mm2. The floorplan script computes the outline from the netlist of
each run, so it follows the design until RTL freeze, when the outline joins
the locked limits.

6.2 Macros
----------

The macros stand in two rows, each 40 um in from the north or south core
edge, with the logic band between. Each macro's port 0 faces the band, and
so do most of its port 1 address pins. Every macro has a channel of at
least 60 um on its west and east sides, row ends included, because its
port 0 controls sit on its west side and its port 1 address pins on its east
side. The placement is given below, from west to east.

====== ============= =====================================================
Row    Orientation   Macros
====== ============= =====================================================
North  R0            ``u_table_scan_0``, ``u_table_scan_1``, gap,
                     ``u_blob_rec_0``, ``u_blob_rec_1``
South  MX            ``u_table_ref_0``, ``u_table_ref_1``, gap,
                     ``u_line_buffer``, ``u_blob_rec_2``
====== ============= =====================================================

Each macro's top edge is moved onto a fixed offset of 0.5 um above a
multiple of 6.9 um, the global routing cell. At 1.1 um the south row's pin
edge overflowed 88 times in global routing, and at 0.5 um it did not. The
north row's top edge, which carries the dout1 pins, stood at 1.1 um until
the third pass, whose 24 global-route overflows all lay in the routing
cells along it. The channels
carry no rows and a placement blockage, so only wires pass beside a macro.

The data flows along the band from west to east. The ingress sits at the
west end, the two interpolators under their tables, the CIEDE2000
pipeline in the middle where the gap frees the full height, and then
tolerance, runs and the labeler between the labeler macros. The record
FIFO, the transmitter and the score register sit at the east end.

6.3 Pins
--------

Inputs are on the west edge and outputs on the east, as listed below.

======================================================== ===================
Ports                                                    Edge
======================================================== ===================
``px_in_valid``, ``px_in_data``                          West
``score_out_*``, ``rec_*``                               East
Clocks, resets, ``scan_en``, ``test_mode``, ``scan_*``   South, in the gap
                                                         between the south
                                                         macro groups
======================================================== ===================

7 Power grid
============

The grid has met1 rails on every row, met4 straps at 27.14 um pitch in the
cell area, and met5 horizontal straps 3.2 um wide at the chip's pitch of
180 um for each net, which are the block's supply pins. The met5 strap
offset is chosen by script to keep every strap clear of the macro edges,
so that each strap keeps its vias. met5 joins each macro's met4 ring.
Signals may use li1 to met4. The router takes met1 to met4 only, and li1
carries just the cells' own wiring and their pin shapes.

The static IR-drop limit is 3% of the supply on each rail, with 8 mW added
for each SRAM macro, 64 mW in all. Sign-off measures the block's own drop
against it with ideal supplies on the met5 straps. Of that limit the block
takes 0.5% per rail and the chip's grid the rest, as the integration notes
give in section 4.2.

8 Timing budgets
================

The budgets below hold at ss 1.60 V 100 C for setup and at ss and ff for
hold, with 5% OCV on cells and nets and extracted parasitics.

================================== ========================================
Item                               Value
================================== ========================================
Setup and hold uncertainty         0.4 ns, 0.05 ns, every clock and mode
``px_in_*`` input delay            5.6 ns max, 0 ns min, on ``clk_px``
``score_out_*`` output delay       5.0 ns max, 0 ns min, on ``clk_px``
``rec_*`` input and output delay   10 ns max, 0 ns min, on ``clk_rec``
Port driver and load               ``sky130_fd_sc_hd__buf_2``, 20 fF
Core-net transition                1.0 ns
SRAM derate                        10%, typical view only
================================== ========================================

The west inputs leave 12.5 - 5.6 - 0.4 = 6.5 ns, less OCV, from the pin to
the input register, and the ingress forms what it can in that time (pixel
front end chapter, section 2.3). The score outputs leave 7.1 ns from the
output register, which sits at the east edge for that reason. The record
port leaves 9.6 ns of its 20 ns period.

9 Test
======

Every register is a scan flip-flop, stitched by location into eight chains:
seven balanced chains on ``clk_px`` and one on ``clk_rec``, so no chain
crosses a domain and no lockup latch is needed. No chain ends on the first
stage of a synchronizer. In shift mode the scan ports have 20 ns of input
and output delay on their chain's clock, and both clocks run at 20 MHz.

10 Verification
===============

The reference model in ``model/`` is bit-accurate from stream words to
scores and records. The delta E part is checked against a floating-point
CIEDE2000 and a few typed-in pairs of the supplementary test data of
Sharma, Wu and Dalal, "The CIEDE2000 Color-Difference Formula:
Implementation Notes, Supplementary Test Data, and Mathematical
Observations" (Table 1). Every unit has its own self-checking unit test
against the model under ``tests/unit``.

The top-level testbench ``tb/dsu_tb.sv`` was written from this
specification and the interface specification, independently of the RTL.
It checks every score word at its latency, every record beat and its
framing, against case files that the model writes (``tests/cases``). Its
runs are listed below.

================ ===========================================================
Run              Covers
================ ===========================================================
``workload``     Sustained rows at one pixel a clock; throughput and
                 latency figures, activity for power
``labels``       Label reuse (review findings 1 and 2)
``forwarding``   Record read-modify-write forwarding (finding 3)
``capacity``     Label capacity and drain (finding 4)
``backpressure`` Records under back-pressure, y_max of waiting blobs,
                 unlabeled sheet (finding 5)
``resets``       Each reset alone in mid-traffic and the first cycle after
                 (finding 6)
``config``       Shadow copies and configuration timing (finding 7)
``limits``       Large blob, severity sum encoding, long run overlaps, runs
                 over the row limit (finding 8)
``stream``       Word outcomes, dropped words, thresholds
``colours``      Random colours and scan offsets, greys with undefined hue,
                 random table nodes up to delta E saturation
``flush``        Back-to-back sheets, each ending with 256 labels in use, so
                 the next sheet's first runs reach the labeler during the
                 flush, also with records held back by ``rec_tready``
================ ===========================================================

11 RTL freeze
=============

The RTL is frozen at commit 0ebaf14, with ``DE_FRAC_BITS`` at 8. Its
synthesized netlist and the outline that it gives at 46% starting
utilization are listed below, from the synthesis and floorplan of
``make signoff`` (``runs/first_pass.rst``).

================================== ========================================
Item                               Value
================================== ========================================
Cells, macros aside                98,499, of which 16,584 flip-flops
Synthesized area                   2,938,091 um2, of which 1,994,837 um2 in
                                   the eight macros
Core                               3,574.20 x 1,784.32 um at (10.12, 10.88)
Utilization                        46.1%
Planned size                       about 99,000 cells at ``DE_FRAC_BITS`` 8
Size limit                         198,000 synthesized cells, twice the
                                   planned size
Die area limit                     6,500,000 um2, which the outline at
                                   freeze (about 6,489,000 um2) meets
================================== ========================================

The outline is kept as frozen. No timing, routing or clock miss is
mended by a larger die or a lower utilization.

From the freeze on, every RTL change names the report, review finding or
failing test that calls for it, in its commit and in the run record that
follows it.

The first change after the freeze moves the labeler's group select into
the first lookup stage (commit e0afd72). It is called for by the first
full pass run record, in which the path from the lookup group register to
the compare label is the worst ``clk_px`` path at every stage.

The next change takes the decode of the registered label out of the
labeler's end-of-sheet flush loop. The flush set is registered with the
label found already cleared, by a prefix search over sixteen groups of
sixteen labels. It is called for by the record of the first whole
``make signoff`` (``runs/full_signoff.rst``), in which all 25 failing setup
endpoints at ss (worst -0.693 ns) lie on that loop, from ``flush_label``
back to ``flush_label`` and to the compare label. The labeler's behaviour
at its ports does not change, and the flush still takes U + 1 cycles for U
labels in use (labeler chapter, section 6.4). A Yosys induction proof
(``equiv_make``, ``equiv_simple``, ``equiv_induct``) of the labeler before
the change against the labeler after it proves every matched signal
equivalent, with the new flush set matched to the old set less its
checked label.
