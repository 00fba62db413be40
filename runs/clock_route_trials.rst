.. ===========================================================================
.. clock_route_trials.rst
.. Run record: trial global route and clock tree variants
.. ===========================================================================

==========================================
Trial global route and clock tree variants
==========================================

1 Runs
======

These trials ran on the F8 placement (RTL of commit 0ebaf14, the placement
of ``runs/placed_timing.rst``) before the first full pass. Each was judged
at global route or right after the tree, and the settings they chose went
into the flow at commit 405b9a3. Timing and arrivals are at ss 1.60 V
100 C on placement parasitics, read with ``estimate_parasitics -placement``
in one openroad session.

2 Global route at the south macro row
=====================================

A plain ``global_route`` of the first clock-tree database took 36 s and
left 88 overflows (met2 6, met3 26, met4 56). Every overflowing cell lay in
the one 6.9 um routing cell row from y = 469.2 to 476.1 um, along the top
edge of ``u_table_ref_0`` and ``u_table_ref_1``. In the south row that edge
carries the macro pins, and it stood 1.1 um above the 6.9 um grid.

.. code-block:: text

   met2            742169        216085           29.12%             0 /  1 /  6
   met3            791808        152961           19.32%             2 /  0 / 26
   met4            499254         68247           13.67%             0 /  4 / 56
   Total          2711391        605683           22.34%             2 /  5 / 88

The four south macros were then moved by small steps and routed again with
the same settings.

=================== ==================== ====================================
Move                Top edge above grid  Overflowing routing cells
=================== ==================== ====================================
none                1.1 um               9, all on the pin edge
0.3 um down         0.8 um               6, all on the pin edge
0.6 um down         0.5 um               3, in the logic near x = 2,700 to
                                         3,270 um, none at a macro
0.5 um up           1.6 um               8, all on the pin edge
=================== ==================== ====================================

The floorplan now sets the south row's top edge 0.5 um above the grid and
keeps the north row at 1.1 um, and the floorplan check holds each row to
its own range. The same trial set the capacity adjustments that
``flow/lib/route_pre_global.tcl`` now applies (met1 0.45, met2 0.35, met3
and met4 0.1).

3 Wire RC of the estimate
=========================

``set_wire_rc -layers`` without ``-corner`` averages the technology LEF's
layer values and ignores the per-corner values that ``set_layer_rc`` had
set from the kit's extraction rules. The kit set-up now writes one
``set_wire_rc -corner`` per corner. Timed with the corrected estimate, the
first clock tree reads much slower at ss, as the table shows for the
``clk_px`` registers.

========================== ============= ============= ==========
Estimate                   Mean (ns)     Range (ns)    Skew (ns)
========================== ============= ============= ==========
Technology LEF RC          3.997         3.630-4.229   0.599
Maximum rules, per corner  5.476         4.862-6.116   1.254
========================== ============= ============= ==========

The placed-timing figures of ``runs/placed_timing.rst`` rest on the
technology LEF's RC as well, so they are optimistic.

4 Clock tree variants
=====================

Seven trees were built on the same placement with the corrected estimate,
each with the SRAM clock pins taken off before the tree and joined to the
nearest register-tree leaf after it (``flow/lib/clock_pre.tcl`` and
``clock_post.tcl``). The table gives the ``clk_px`` register arrivals.

===== ================================================= ======== ============= ==========
Tree  Arguments beyond the flow's defaults              Mean     Range (ns)    Skew (ns)
===== ================================================= ======== ============= ==========
A     none                                              5.665    5.197-5.933   0.736
B     ``-balance_levels``                               5.665    5.197-5.933   0.736
C     B, clusters of 12 within 50 um                    5.689    5.184-6.185   1.001
D     B, buffers every 100 um                           8.527    8.078-8.760   0.682
E     A, 0.25 ns clock transition in the SDC            5.665    5.197-5.933   0.736
F     ``clkbuf_16`` as root and tree buffer             5.665    5.197-5.928   0.731
G     clusters of 30 within 100 um (691 buffers)        5.655    5.165-5.928   0.763
===== ================================================= ======== ============= ==========

No variant came near 0.30 ns of skew or 4.0 ns of insertion delay, so the
flow keeps the defaults (A). The tree builder ignored the SDC transition
(E). The 16 SRAM clock pins joined leaf nets whose buffers stand 62 to
278 um away, and their arrivals fall inside the register range (the latest,
``u_line_buffer`` ``clk1``, at 5.933 ns). Of the register sinks, 1,390 hang
straight on the H-tree's last level, one buffer short of the 16,054 on
cluster nets, and the earliest sink is one of them.

5 Worst path after the tree
===========================

After tree A and the hook's repair, ``clk_px`` had WNS -0.94 ns and TNS
-19.86 ns, every failing endpoint in the labeler. The worst path runs from
``lookup_odd_group[0]`` to ``loser[6]``.

.. code-block:: text

                            5.760    5.760   clock network delay (propagated)
     2    0.017    0.248    1.471    7.231 v u_labeler/lookup_odd_group[0]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_4)
     1    0.013    0.207    1.088    8.886 v u_labeler/_25634_/X (sky130_fd_sc_hd__mux4_2)
     3    0.009    0.171    1.176   13.695 v u_labeler/_25717_/X (sky130_fd_sc_hd__or4_4)
                                    17.567   data arrival time
                            5.081   17.581   clock network delay (propagated)
                            0.325   17.507   clock reconvergence pessimism
                           -0.878   16.629   library setup time
                                    -0.938   slack (VIOLATED)

The capture clock arrives 0.68 ns before the launch clock, of which
0.325 ns comes back as reconvergence pessimism. The scan flop with enable
(``sedfxtp_4``) costs 1.47 ns from clock to output and 0.88 ns of setup,
and the logic between them is about 20 cells deep. The path is the known
risk of the merge cycle. Whether useful skew on these registers would
help was not checked, since their own fan-out was not timed.

6 Not checked
=============

The trials did not run detailed routing, and the clock variants were not
repaired or timed beyond A. The macro moves of section 2 were made on a
copy of the clock-tree database, only to judge global routing.
