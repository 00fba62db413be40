.. ===========================================================================
.. integration.rst
.. Notes for the chip integration of the DSU
.. ===========================================================================

==========================
DSU integration notes
==========================

1 Hand-off views
================

The block is handed over as the views below, all built by ``make`` from
the repository and the installed tools.

=============== ==========================================================
View            Contents
=============== ==========================================================
GDS             Final layout, with the kit's SRAM macros by reference
LEF             Abstract of the block, pins on met2 and met3, supplies on
                met5
Liberty         Timing views of the block at ss, tt and ff, each written in
                a session with that corner alone
Netlist         Final Verilog netlist with scan stitched
SPEF            Extracted parasitics at the minimum, nominal and maximum RC
SDC             ``constraints/dsu_common.sdc`` with ``dsu_func.sdc`` and
                ``dsu_shift.sdc``
=============== ==========================================================

2 Clocks
========

``clk_px`` and ``clk_rec`` are unrelated clocks and must be kept
asynchronous at the top: no path other than the record FIFO's synchronized
pointers and handshake crosses between them inside the block. The macro
clock pins hang on the ``clk_px`` register tree, so macro and register
latencies match inside the block. Port budgets count from the mean clock
arrival at the block's registers.

3 Supplies
==========

The block has one supply pair, VDD and VSS, on met5 straps 3.2 um wide at
180 um pitch for each net, which the chip grid must meet. The SRAM macros'
``vccd1`` and ``vssd1`` are on the same nets. The block's share of the
static IR-drop limit is the whole 3% of each rail, with 8 mW for each SRAM
macro; a chip level above it must budget its own drop on top.

4 Reset and start-up
====================

Both resets must be asserted together at power-up, with both clocks
running, because the record FIFO's clear sequencer starts from them. After
``rst_px_n`` is released, the block accepts configuration writes at once,
so the colour tables and tolerances can be loaded before the first start of
sheet. The colour tables are not cleared by a reset and hold unknown data
at power-up, so they must be written before the first sheet. The outcome of
each reset alone is given in the DSU interface specification, section 10.

5 Test
======

``scan_en`` and ``test_mode`` must be held low in functional operation.
In test, ``test_mode`` high hands each domain's reset to its port, and
``scan_en`` high shifts the eight chains (seven on ``clk_px``, one on
``clk_rec``) at 20 MHz.
