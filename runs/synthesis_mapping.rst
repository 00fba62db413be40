.. ===========================================================================
.. synthesis_mapping.rst
.. Run record: first synthesis, cells by unit and mapping
.. ===========================================================================

======================================
First synthesis and logic mapping
======================================

1 Runs
======

The first synthesis of the whole RTL used the flow's sized ABC script for
every module, which the flow notes of this machine credit with the fastest
adders on sky130hd. It gave 141,000 cells at DE_FRAC_BITS 8, over the
size check's ceiling of 114,000 (1.5 times the locked 76,000), and 1.8
times the cells of ABC's own delay-driven script on the same logic. The
delta E unit alone, timed at ss with 5% OCV and 0.4 ns uncertainty before
placement, gave the figures below (runs ``area`` and ``d8c`` of the unit's
quick synthesis, DE_FRAC_BITS 8).

================================ ========== ============ ===================
Mapping of ``dsu_de2000``        Cells      Worst slack  Failing endpoints
================================ ========== ============ ===================
Sized script, 12.5 ns target     71,645     +3.60 ns     0
ABC default, 10 ns, no load      40,831     -5.99 ns     CORDIC and others
ABC default, 8 ns, port load     42,753     -0.71 ns     52, all in CORDIC
================================ ========== ============ ===================

The misses of the smaller mapping were all in the CORDIC rotation stages,
so the synthesis script now maps ``dsu_cordic`` with the sized script and
every other module with ABC's default script at an 8 ns target with the
port driver and load (flow setting ``SYNTH_SIZED_MODULES``).

2 Cells by unit
===============

The whole block with that mapping gives the counts below (flow variants
``mixed8``, ``mixed10`` and ``mixed12``, RTL of commit d5d1dc3). The plan's
estimates are at DE_FRAC_BITS 10.

======================= ========= ========= ========= ==========
Unit                    F = 8     F = 10    F = 12    Plan
======================= ========= ========= ========= ==========
``dsu_de2000``          48,956    59,532    70,252    16,000
``dsu_labeler``         33,371    33,512    33,443    12,000
``dsu_tetra`` (two)     7,796     7,796     7,796     5,000
``dsu_blob_store``      3,340     3,340     3,340
``dsu_rec_fifo``        2,210     2,210     2,210
Other units             2,826     2,826     2,826
Total                   98,499    109,216   119,867   40,000
Flip-flops              16,584    16,951    17,311    11,200
Area with macros, mm2   2.938     3.007     3.081
======================= ========= ========= ========= ==========

Every setting is above the planned 38,000, so DE_FRAC_BITS = 8 is the one
that comes nearest, with 98,499 cells against 109,216 at the planned 10.
F = 12 is over the size ceiling.

The two large departures from the plan are the delta E pipeline, whose
twelve table units and multipliers come to three times the estimate, and
the labeler, whose two label maps with their 512 comparators take about
13,000 cells and whose ordered queue of waiting labels (which keeps the
record order under back-pressure) was not in the plan. Both are open
items of the trial netlist.

3 Not run
=========

Placed timing of this mapping was not yet measured when this record was
written. The sized-script counts of the whole block (141,000 at F = 8,
167,000 at F = 10, 187,000 at F = 12) came from earlier RTL and are given
only to show the ratio.
