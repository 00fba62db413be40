.. ===========================================================================
.. integration.rst
.. DSU integration datasheet
.. ===========================================================================

==========================
DSU integration datasheet
==========================

1 Design
========

The DSU is one flat sky130hd block, ``dsu``, with eight kit SRAM macros
inside. It takes the pixel stream on its west edge, returns scores and blob
records on its east edge, and has its clocks, resets and test pins on its
south edge. It runs on two asynchronous clocks, ``clk_px`` at 80 MHz and
``clk_rec`` at 50 MHz, from one supply pair, VDD and VSS, on met5 straps.
Signals inside the block use li1 to met4, with routed wires on met1 to
met4 only.

Every figure in this sheet comes from the database of the release run, one
``make signoff`` from a clean checkout of commit b60c75b, eco variant,
called the sign-off run below. The views and their read-back come from
``make handoff`` on that database. The block will be rebuilt, and the
tables marked as generated are then printed afresh by
``scripts/handoff/tables.py`` from the new views.

The sign-off run did not sign the block off. Setup misses by 0.758 ns at
ss on 39 endpoints, one DRC marker (mcon spacing) is open, and slew,
capacitance and clock items stay open. Each miss is on the pending list
with its figure, and the README summarizes them.

2 Hand-off views
================

``make handoff`` builds the views below into ``build/handoff`` from the
files of the last run, without running any flow stage. It reads every view
back with the tool that consumes it, and fails if a view is missing or does
not read cleanly. ``MANIFEST.json`` lists each view with its sha256, the
commit and the run it came from (variant, date and sha256 of the database).

=========================== ==================================================
View                        Contents
=========================== ==================================================
``dsu.gds``                 Final layout, with filler and tap cells and the
                            kit's SRAM layouts, as sign-off's DRC and LVS
                            judged it. It holds no metal density fill.
``dsu.lef``                 Abstract: outline, signal pins, VDD and VSS
                            straps as pins, obstructions on li1 to met4
``dsu_<corner>.lib``        Timing model at ss, tt and ff, one corner per
                            session, written from the extracted block
``dsu.v``, ``dsu.pg.v``     Final netlist without and with supply pins, scan
                            stitched, antenna diodes included
``dsu_<corner>.spef``       Sign-off's extraction at ss (maximum RC), tt
                            (nominal) and ff (minimum)
``dsu_func.sdc``,           Each mode's constraints as one stand-alone file
``dsu_shift.sdc``
=========================== ==================================================

The read-back of each view is listed below.

=========================== ==================================================
View                        Read back
=========================== ==================================================
GDS                         KLayout: one top cell ``dsu`` of the database's
                            outline, eight SRAMs with their layouts
LEF                         OpenROAD with the kit's technology LEF: outline,
                            every pin against the database and the netlist's
                            132 port bits, obstruction layers
Liberty                     OpenSTA around a wrapper that holds ``dsu`` as a
                            black box: every port bit has its pin, both clocks
                            have their insertion arcs
Netlist, SPEF, SDC          OpenSTA with the kit cells at the SPEF's corner:
                            func at ss, tt and ff, shift at ss and ff. Every
                            loaded net is annotated, and no warning, error or
                            unconstrained endpoint is reported
Powered netlist             OpenSTA: links with VDD and VSS ports and the same
                            115,559 instances as ``dsu.v``
=========================== ==================================================

The stand-alone SDCs were written by ``write_sdc`` from a session that read
``constraints/dsu_<mode>.sdc`` with the extracted tree at ss. They source
nothing and hold no variable. The port budgets stand as numbers against a
reference register, the one nearest the mean register clock arrival
(``u_labeler/waiting_entry[37][6]$_DFFE_PP_/CLK`` for ``clk_px``,
``u_rec_tx/beat_data[85]$_DFFE_PP_/CLK`` for ``clk_rec``).

3 Outline and pins
==================

The block is a rectangle of 3,592.550 x 1,806.275 um with its origin at the
lower left corner. Every signal pin sits on the die edge and reaches 1 um
into the block, 0.14 um wide on met2 and 0.30 um tall on met3. The pins are
listed below from the sign-off run's database, with the centre of the first
and last bit of each bus.

.. Generated by scripts/handoff/tables.py pins, outline 3590.535 x 1805.265 um

======================== ====== ===== ===== ====================================
Port                     Dir    Side  Layer Pin centre, um
======================== ====== ===== ===== ====================================
``px_in_valid``          input  west  met3  y 496.74
``px_in_data[55:0]``     input  west  met3  y 511.70 (bit 0) to 1309.34 (bit 55)
``score_out_valid``      output east  met3  y 497.42
``score_out_data[15:0]`` output east  met3  y 513.06 (bit 0) to 746.98 (bit 15)
``rec_tvalid``           output east  met3  y 762.62
``rec_tready``           input  east  met3  y 778.26
``rec_tlast``            output east  met3  y 793.90
``rec_tuser``            output east  met3  y 809.54
``rec_tdata[31:0]``      output east  met3  y 825.18 (bit 0) to 1308.66 (bit 31)
``scan_in[7:0]``         input  south met2  x 1572.51 (bit 0) to 1788.71 (bit 7)
``rst_px_n``             input  south met2  x 1819.53
``test_mode``            input  south met2  x 1850.35
``clk_px``               input  south met2  x 1881.17
``scan_en``              input  south met2  x 1912.45
``clk_rec``              input  south met2  x 1943.27
``rst_rec_n``            input  south met2  x 1974.09
``scan_out[7:0]``        output south met2  x 2004.91 (bit 0) to 2221.11 (bit 7)
======================== ====== ===== ===== ====================================

The LEF obstructs li1 to met4 over the whole outline, and met5 between the
straps is free. Each signal pin carries the gate area of the cells that it
drives and the diffusion area of its driver and antenna diode, from the kit
cell LEF, since OpenROAD's abstract has none and the chip's antenna check
would otherwise pass nets that break the rule in the GDS.

4 Supplies
==========

4.1 Straps
----------

The block has one supply pair, VDD and VSS. The SRAM macros' ``vccd1`` and
``vssd1`` are on the same nets. The block's supply pins are its horizontal
met5 straps, which the chip's met5 grid continues at the same pitch. They
are listed below from the sign-off run's database. The short pieces lie
along the north and south core edges.

.. Generated by scripts/handoff/tables.py straps, outline 3590.535 x 1805.265 um

=== ===== ========= ====== ================= ========= ================ ============
Net Layer Width, um Straps Centre y, um      Pitch, um x, um            Short pieces
=== ===== ========= ====== ================= ========= ================ ============
VDD met5  3.20      10     119.78 to 1739.78 180.00    10.12 to 3580.18 8
VSS met5  3.20      10     29.78 to 1649.78  180.00    10.12 to 3580.18 4
=== ===== ========= ====== ================= ========= ================ ============

4.2 Static IR drop
------------------

The specification's limit is 3% of the supply on each rail, assuming 8 mW
for each SRAM macro, for the whole path from the chip's supply to the
cells. The drops of the chip grid and the block grid add, so the limit is
shared between them as given below.

============================== ============ ============ ======================
Item                           VDD          VSS          Source
============================== ============ ============ ======================
Limit at the cells             3%           3%           Specification
Block's own drop, measured     0.185%       0.246%       Sign-off run, ir check
Block's share                  0.5%         0.5%         Twice the worse
                                                         rail's measured drop,
                                                         rounded up
Chip grid, bumps to the straps 2.5%         2.5%         Remainder
============================== ============ ============ ======================

The block's drop was computed statically at tt with ideal supplies on all
18 VDD and 14 VSS strap shapes, at 228.6 mW of workload power. It is an
estimate, because the SRAMs' power rests on their
typical-only view and the 8 mW assumption. The chip must hold its own drop
to the straps within the remainder in the table.

5 Clocks
========

``clk_px`` and ``clk_rec`` are unrelated and must be kept asynchronous at
the top. ``clk_rec`` may run at any frequency up to 50 MHz, at any phase to
``clk_px``. The record drain figures of the interface specification,
sections 7.3 and 9, are at 50 MHz. No path other than the record FIFO's synchronized pointers and
handshake crosses between them inside the block. The macro clock pins hang
on the ``clk_px`` register tree, so macro and register latencies match
inside the block.

The insertion delay from each clock port to the clock pins inside, as the
Liberty models give it (shortest to longest, rising edge), is listed below
from the sign-off run's extracted database.

.. Generated by scripts/handoff/tables.py clocks, from the Liberty models

=========== =================== ================== ===================
Clock       ss 1.60 V 100 C, ns tt 1.80 V 25 C, ns ff 1.95 V -40 C, ns
=========== =================== ================== ===================
``clk_px``  3.28 to 3.91        1.87 to 2.23       1.25 to 1.50
``clk_rec`` 1.51 to 1.54        0.87 to 0.89       0.58 to 0.60
=========== =================== ================== ===================

The port budgets count from the mean clock arrival at the block's
registers, which the sign-off run measured at 3.931 ns (ss) and 1.498 ns
(ff) on ``clk_px``, and 1.894 ns (ss) and 0.728 ns (ff) on ``clk_rec``,
with a ``buf_2`` driving each clock port. The chip's tree must therefore
clock its registers that talk to the block at about that time after the
block's clock port, or the chip-level paths take the difference out of
their budgets (Flow set-up, synthesis and constraints, section 4.2).

The models hold the func mode. They were written without the SDC's port
drivers and loads, since ``write_timing_model`` would count them into every
arc and the pin capacitance. They keep the SDC's derates (5% on cells and
nets, 10% on the SRAMs), so the chip must not derate the ``dsu`` instance
again. ``scan_en`` and ``test_mode`` have no arcs, because func mode holds
them low, and the resets have setup arcs only, from their 10 ns bound.

6 Reset and start-up
====================

Both resets must be asserted together at power-up, with both clocks
running, because the record FIFO's clear sequencer starts from them. After
``rst_px_n`` is released, the block accepts configuration writes at once,
so the colour tables and tolerances can be loaded before the first start of
sheet. The colour tables are not cleared by a reset and hold unknown data
at power-up, so they must be written before the first sheet. The release
timing and the outcome of each reset alone are given in the DSU interface
specification, section 10. Each reset input is bounded to 10 ns from its
port to its synchronizer, with hold not checked.

7 Record stream
===============

Blob and summary records leave on the AXI4-Stream port ``rec_*`` in three
32-bit beats on ``clk_rec``. The formats, the handshake and the record order
are given in the DSU interface specification, section 7 (Record stream),
and section 9 (Labels and record order).

8 Test
======

``scan_en`` and ``test_mode`` must be held low in functional operation. In
scan shift, ``scan_en`` and ``test_mode`` are held high, both resets are
held released (high) and both clocks run at 20 MHz. ``test_mode`` high
hands each domain's reset to its port, past the synchronizers. The chains
are listed below from the sign-off run's netlist. No chain crosses a clock
domain, so no lockup latch is needed, and none inverts.

.. Generated by scripts/handoff/tables.py chains, from the hand-off netlist

===== ============== =============== =========== ===== ========
Chain Input          Output          Clock       Flops Inverted
===== ============== =============== =========== ===== ========
0     ``scan_in[0]`` ``scan_out[0]`` ``clk_px``  2,325 no
1     ``scan_in[1]`` ``scan_out[1]`` ``clk_px``  2,325 no
2     ``scan_in[2]`` ``scan_out[2]`` ``clk_px``  2,324 no
3     ``scan_in[3]`` ``scan_out[3]`` ``clk_px``  2,324 no
4     ``scan_in[4]`` ``scan_out[4]`` ``clk_px``  2,324 no
5     ``scan_in[5]`` ``scan_out[5]`` ``clk_px``  2,324 no
6     ``scan_in[6]`` ``scan_out[6]`` ``clk_px``  2,324 no
7     ``scan_in[7]`` ``scan_out[7]`` ``clk_rec`` 129   no
===== ============== =============== =========== ===== ========

The shift-mode port budgets (20 ns in and out on each chain's clock) are in
``dsu_shift.sdc``. The Liberty models carry the func-mode arcs of the scan
ports only.

9 Figures that rest on the SRAMs' typical view
===============================================

The kit ships the SRAM macros with a typical-corner view only. The figures
below use it at every corner and are estimates.

================================== ============================================
Figure                             Use of the typical view
================================== ============================================
SRAM read paths at ss and ff       Falling edge to ``dout`` from the typical
                                   tables, derated by 10%
Clock insertion at ss and ff       Macro clock pin loads at typical
Static IR drop and power           Macro power from the typical Liberty and the
                                   8 mW assumption
================================== ============================================
